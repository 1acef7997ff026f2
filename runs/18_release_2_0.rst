Run 18: release 2.0
===================

Run 18 is a clean clone of commit ``9b7f4a2`` built into an empty folder with ``make signoff``: the layout from rtl/ to GDS at 666 ps, the views, then the sign-off command at the release bar (``--release``) with signoff/smd_slice.toml (709 ps) and then signoff/smd_slice_1g5.toml (666 ps), the own checks at both grades, the views readback at both grades and the power window check. The final DEF equals that of the working checkout's build byte for byte, and its sha256 is the one in eco/start.sha256.

The target took 3,833 s and ended with an error after both sign-offs passed, because one own check fails, as signoff/pending lists. From its log::

    signoff run signoff/smd_slice.toml -D flow=build/flow --release --out build/signoff/smd_slice
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  power        3 of 3 items passed, 460 s
            note: activity is counted from 3943.1 to 6758.54 ns of the run's 6823.77
    PASS  ir           2 of 2 items passed, 548 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=116.8 period_ns=0.709 setup_slack_ns=0.048816 hold_slack_ns=0.00667 ... power_full_rate_mw=69.763
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/smd_slice_1g5.toml -D flow=build/flow --release --out build/signoff/smd_slice_1g5
    PASS  power        3 of 3 items passed, 488 s
            note: activity is counted from 3703.96 to 6348.65 ns of the run's 6409.92
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=124.2 period_ns=0.666 setup_slack_ns=0.005815 hold_slack_ns=0.00667 ... power_full_rate_mw=74.255
    SIGNOFF PASS smd_slice_1g5: 30 passed; not applicable: frozen, antenna, levels, faults
    recursion slack check: PASS (worst setup slack at SS read 30.6 ps, decision 17.2 ps, dispatch 36.7 ps, clk at 666 ps, ...)
    FAIL: shift SS input hold of dsp_symbol_ready: model 262.49 ps, block 255.35 ps
    views_readback_smd_slice: FAIL
    views_readback_smd_slice_1g5: FAIL

``lock`` held both limits files and the locked testbench, ``rebuilt`` the LEF abstract (release 1.1's file) and the four timing models committed from the working checkout's build, and ``record`` the figures of both grades against runs/signoff.csv, which ``make record`` wrote on that build (run 17). The own checks passed: floorplan (63.1% at floorplan), scan (12,616 flip-flops in 16 chains of 788 to 789, eight inverting), scan shift, the four-state reset checks on the RTL and the synthesized netlist, the receive latency (9 cycles), SLVT (20.0%), the recursion at both grades (73.6, 60.2 and 79.7 ps at 709 ps; 30.6, 17.2 and 36.7 ps at 666 ps) and the power windows of both grades. The views readback passed mode func at both grades and failed mode shift at SS on one port, ``dsp_symbol_ready``'s input hold 7.14 ps pessimistic against the bound of 5 ps (smd_slice integration notes, section Views). After the sign-offs the own checks ran the eco stage once more, since the stage had copied the route SPEF with its old date; it wrote the same DEF, and the Makefile now dates the copy (commit ``3a1e336``).

Before and after
----------------

Run 15 is release 1.4, signed off at 709 ps; at 666 ps its figures are those of run 16 on a rebuild of its layout, with the project's scripts. Slack is sign-off's unless named; the recursion figures are the own check's, on the flow's parasitics, by path. End points under 15 ps are counted by OpenSTA in the flow's session on each layout's own parasitics.

========================================= ============== ============== ============== ==============
figure                                    1.4 at 709 ps  2.0 at 709 ps  1.4 at 666 ps  2.0 at 666 ps
========================================= ============== ============== ============== ==============
setup slack at SS, mode func (WNS)        +10.1 ps       +48.8 ps       -36.3 ps (own) +5.8 ps
total negative slack                      0              0              -14.7 ns       0
hold slack at FF                          +6.5 ps        +6.7 ps        +6.5 ps        +6.7 ps
recursion, read half                      +145.1 ps      +73.6 ps       +102.1 ps      +30.6 ps
recursion, decision half                  +17.6 ps       +60.2 ps       -25.4 ps       +17.2 ps
recursion, dispatch path                  +84.2 ps       +79.7 ps       +46.8 ps       +36.7 ps
end points under 15 ps (flow's session)   34             0              1,258          60
SLVT share of logic cells                 17.1%          20.0%          17.1%          20.0%
cells placed (sign-off) / registers       58,568 /       59,549 /       same layout    same layout
                                          12,604         12,616
standard-cell area                        9,297 um2      9,532 um2      same layout    same layout
wire length, signal                       595,385 um     601,275 um     same layout    same layout
global route overflow                     0              0              0              0
clock slew at TT                          32.3 ps        36.8 ps        32.3 ps        36.8 ps
register skew at SS                       37.9 ps        36.4 ps        37.9 ps        36.4 ps
power at full rate, SRAM views            114.97 mW      116.80 mW      not run        124.20 mW
power goal figure (bound)                 68.08 (72.0)   69.76 (72.0)   not run (76.6) 74.26 (76.6)
static drop, VDD                          1.91%          2.45%          not run        2.61%
static drop, VSS                          2.06%          2.29%          not run        2.44%
transmit latency                          36 cycles      36 cycles      36 cycles      36 cycles
receive latency                           9 cycles       9 cycles       9 cycles       9 cycles
========================================= ============== ============== ============== ==============

Release 1.4's figures at 666 ps come from its layout timed with constraints at 666 ps, not from a layout closed there, and its recursion at 709 ps from the same check on that rebuild (run 15's own check gave 17.6 ps for the decision half, the only path it timed then). Its receive latency of 9 cycles was measured on its RTL by a scratch bench while the demap change was made, and its power at 666 ps was not run.

Metal-only ECO start
--------------------

eco/start.sha256 holds this layout's DEF. The metal-only stage ran once on the working checkout's build with a scratch change that is not kept (run 17): the spare flip-flop of cluster 09, which in release 1.4 lay 102.5 um from the nearest link of a shortest chain, sampled the nearest lane register, took its clock from a leaf 9.0 um away and joined chain 7 at a link 2.0 um away, from 788 to 789 flip-flops, through the cluster's spare buffer. Seven nets were routed again with no DRC marker, no cell moved, and the new flip-flop's D pin kept 415.2 ps of setup slack at SS and 79.3 ps of hold at FF. The clusters are placed by the same rule as before, 48 of them where release 1.4 had 47.
