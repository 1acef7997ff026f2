Run 20: release 2.1
===================

Release 2.1 changes the grid's M9 pitch from 10.8 to 11.664 um, a twentieth of the slice's width, after the abutment check found release 2.0's straps out of pitch across the seam (run 19). It adds timing models at TT and the abutment check to the release checks. Nothing else in rtl/, constraints/ or the flow changed.

The grid change moved the whole layout. Timing repair moves cells off the supply rails that sag most, so a grid change upstream of placement gives a new placement, tree and routing, and the development build (NUM_CORES 4) and the working checkout's build (NUM_CORES 8) gave the same DEF byte for byte. Sign-off's slack on the development build, before any commit, was +51.2 ps at 709 ps and +8.2 ps at 666 ps, with hold +6.0 ps, which decided the re-spin. The LEF abstract differs from release 2.0's in its 43 M9 pin shapes (now 40) and nowhere else, and the views were renewed with it.

Release run
-----------

Run 20 is a clean clone of commit ``9f4d484`` built into an empty folder with ``make signoff``: the layout from rtl/ to GDS at 666 ps, the views, then the sign-off command at the release bar with signoff/smd_slice.toml (709 ps) and signoff/smd_slice_1g5.toml (666 ps), the own checks at both grades, the views readback and the abutment check at both grades, and the power window check. The final DEF's sha256 is the one in eco/start.sha256 (``5f6b73f2...``). From its log::

    signoff run signoff/smd_slice.toml -D flow=build/flow --release --out build/signoff/smd_slice
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 33 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  drc          3 of 3 items passed, 529 s
    PASS  ir           2 of 2 items passed, 591 s
    PASS  clocks       10 of 10 items passed, 1106 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=117.03 period_ns=0.709 setup_slack_ns=0.051229 hold_slack_ns=0.006028 ... power_full_rate_mw=69.997
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/smd_slice_1g5.toml -D flow=build/flow --release --out build/signoff/smd_slice_1g5
    PASS  ir           2 of 2 items passed, 537 s
    figures: ... power_mw=124.44 period_ns=0.666 setup_slack_ns=0.00823 hold_slack_ns=0.006028 ... power_full_rate_mw=74.504
    SIGNOFF PASS smd_slice_1g5: 30 passed; not applicable: frozen, antenna, levels, faults
    recursion slack check: PASS (worst setup slack at SS read 23.9 ps, decision 54.4 ps, dispatch 40.0 ps, clk at 666 ps, ...)
    FAIL: func TT input hold of fec_llr_ready: model 160.46 ps, block 153.03 ps
    FAIL: shift TT input hold of fec_llr_ready: model 160.46 ps, block 153.03 ps
    views_readback_smd_slice: FAIL
    views_readback_smd_slice_1g5: FAIL
    abutment_layout: ... check: PASS
    abutment_timing: ... check: PASS
    exit 2 after 3522 s

``lock`` held both limits files and the locked testbench, ``rebuilt`` the LEF abstract and the six timing models committed from the working checkout's build, and ``record`` the figures of both grades against runs/signoff.csv, which sign-off's ``--record`` on the placement, routing, power, slack, constraint and goal checks wrote on that build. The target took 3,522 s and ended with an error after both sign-offs passed, because the views readback fails as signoff/pending lists. The other own checks passed: floorplan (63.1% at floorplan), scan (12,616 flip-flops in 16 chains of 788 to 789, eight inverting), scan shift, the four-state reset checks on the RTL and the synthesized netlist, the receive latency (9 cycles), SLVT (20.0% of 59,107 logic cells), the recursion at both grades (66.9, 97.4 and 83.0 ps at 709 ps; 23.9, 54.4 and 40.0 ps at 666 ps), the abutment check and the power windows of both grades. Sign-off's drop at 666 ps is 2.07% on VDD and 2.22% on VSS, and at 709 ps 1.94% and 2.08%.

Abutment, views and draws
-------------------------

The abutment check passed on release 2.1: the 513 codeword pin pairs meet, the 40 M9 straps of each copy continue at 5.832 um across the seam, 56 supply ends meet the same net, 7,592 shape pairs within reach across the seam hold their spacing, and 568 rows continue on the site grid. Hold across the seam reaches zero at an offset of 61.92 ps flat and 61.93 ps by the models; with the bound given as 64.0 ps, release 2.0's figure, the check failed (hold -2.08 ps), and the integration notes and the Makefile now give 61.9 ps.

The views readback passes at SS and FF within its bounds and fails at TT on one port in both modes, ``fec_llr_ready``'s input hold, 7.43 ps pessimistic (4.77 ps at SS, 4.86 ps at FF). On release 2.0's layout the same check, at TT, had failed on ``dsp_symbol_ready`` in mode shift alone (5.22 ps), which now reads back within 1 ps. The miss moved with the layout, and signoff/pending lists it.

Sign-off's DRC runs the deck on 77 of the die's 384 windows of 9.72 um, in a draw weighted to where the wires are. ``--seed`` 1 to 4 on release 2.1's GDS, each with its own ``--out``, passed with no judged marker (563 to 682 s each), as did the default draw (701 s). ``flow/drc_windows.py`` maps each draw's window layouts to the grid (runs/drc_windows_2_1.txt):

======== ======= ==================== ==============
draw     windows not in earlier draws in all so far
======== ======= ==================== ==============
default  77      77                   77
seed 1   77      53                   130
seed 2   77      30                   160
seed 3   77      29                   189
seed 4   77      21                   210
======== ======= ==================== ==============

210 of the 384 windows (54.7%) were checked. Of the 174 left, 117 lie mostly over SRAMs, where the weight finds few wires (150 such windows in all), and 57 over logic (of 234); by band, 9 of the 24 windows of the north band, 114 of the 216 of the SRAM row and 51 of the 144 of the lane columns are unchecked. Release 2.0's GDS passed seeds 1 and 2 before the re-spin (run 19).

Power over the whole workload run, with the power window left open, on the same layout (``--only power,ir``):

=================================== ============= =============
figure, whole run                   709 ps        666 ps
=================================== ============= =============
power, SRAMs at their views' energy 60.6 mW       64.3 mW
SRAMs at their views' energy        29.2 mW       30.9 mW
static drop, VDD / VSS              1.31% / 1.31% 1.39% / 1.39%
=================================== ============= =============

Before and after
----------------

Run 18 is release 2.0. Slack is sign-off's unless named; the recursion figures are the own check's, on the flow's parasitics, by path.

========================================= ============== ============== ============== ==============
figure                                    2.0 at 709 ps  2.1 at 709 ps  2.0 at 666 ps  2.1 at 666 ps
========================================= ============== ============== ============== ==============
setup slack at SS, mode func              +48.8 ps       +51.2 ps       +5.8 ps        +8.2 ps
hold slack at FF                          +6.7 ps        +6.0 ps        +6.7 ps        +6.0 ps
recursion, read half                      +73.6 ps       +66.9 ps       +30.6 ps       +23.9 ps
recursion, decision half                  +60.2 ps       +97.4 ps       +17.2 ps       +54.4 ps
recursion, dispatch path                  +79.7 ps       +83.0 ps       +36.7 ps       +40.0 ps
SLVT share of logic cells                 20.0%          20.0%          same layout    same layout
cells placed (sign-off)                   59,549         59,107         same layout    same layout
standard-cell area                        9,532 um2      9,507 um2      same layout    same layout
hold delay cells                          4,364          3,432          same layout    same layout
wire length, signal                       601,275 um     600,588 um     same layout    same layout
global route overflow                     0              0              0              0
clock slew at TT                          36.8 ps        33.2 ps        36.8 ps        33.2 ps
register skew at SS                       36.4 ps        47.8 ps        36.4 ps        47.8 ps
port registers from the mean, SS          13.28 ps       24.63 ps       13.28 ps       24.63 ps
mean register arrival, SS                 338.0 ps       312.4 ps       338.0 ps       312.4 ps
power at full rate, SRAM views            116.80 mW      117.03 mW      124.20 mW      124.44 mW
power goal figure (bound)                 69.76 (72.0)   70.00 (72.0)   74.26 (76.6)   74.50 (76.6)
static drop, VDD                          2.45%          1.94%          2.61%          2.07%
static drop, VSS                          2.29%          2.08%          2.44%          2.22%
abutment hold bound                       64.0 ps        61.9 ps        64.0 ps        61.9 ps
views readback, worst pessimism           7.14 ps (SS,   7.43 ps (TT,   same           same
                                          shift)         both modes)
transmit / receive latency                36 / 9         36 / 9         36 / 9         36 / 9
========================================= ============== ============== ============== ==============

The drop fell by a quarter to half a point on both rails, with the same power. Both worst points now lie in demap lane 2 near the south edge; how the new placement lowered them was not analysed. The M9 pitch itself should change little, since M8 and M9 carried under 0.5 mV of the drop in run 14. Register skew and the port registers' spread from the mean grew with the new tree and stay within sign-off's bounds (the port spread within 35.45 ps at 709 ps and 33.3 ps at 666 ps). The read half lost 6.7 ps and keeps 23.9 ps at 666 ps. The decision half regained its margin because engine 1's table address carries no padding now (run 19), not because the route stage changed.

runs/port_moves_2_0_to_2_1.tsv lists the 6,536 port figures of mode func at SS and FF that moved by more than 2 ps; the integration notes give them by port group. The spare clusters follow the same rule (48 clusters, 672 cells), and every spare flip-flop lies within 8.9 um of a flip-flop of a 788-flop chain.

Not done
--------

No spare was used on release 2.1's layout, and the recursion's ECO room was measured on release 2.0's (run 19). The route stage still pads hold ends that meet the margin narrowly. No top was routed to the abstract.
