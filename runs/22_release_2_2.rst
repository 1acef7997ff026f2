Run 22: release 2.2
===================

Release 2.2 is release 2.1 with a ``fec_tx`` frame of a reserved kind kept out of the transmit frame store (run 21), the SRAM models of the specification, the testbench's tenth run ``reserved``, and the ECO stage's repair of pins over their slew or capacitance limit. The layout was rebuilt from the RTL with release 2.1's floorplan, pins and grid.

Release run
-----------

Run 22 is a clean clone of commit ``0398856`` built into an empty folder with ``make signoff``: the layout from rtl/ to GDS at 666 ps, the views, then the sign-off command at the release bar with signoff/smd_slice.toml (709 ps) and signoff/smd_slice_1g5.toml (666 ps), the own checks at both grades, the views readback and the abutment check at both grades, and the power window check. The final DEF's sha256 is the one in eco/start.sha256 (``b1d5f69c...``). From its log::

    signoff run signoff/smd_slice.toml -D flow=build/flow --release --out build/signoff/smd_slice
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  clocks       10 of 10 items passed, 1208 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/smd_slice_1g5.toml -D flow=build/flow --release --out build/signoff/smd_slice_1g5
    SIGNOFF PASS smd_slice_1g5: 30 passed; not applicable: frozen, antenna, levels, faults
    recursion slack check: PASS (worst setup slack at SS read 18.1 ps, decision 20.5 ps, dispatch 33.4 ps, clk at 666 ps, ...)
    FAIL: func SS input hold of dsp_symbol_ready: model 246.45 ps, block 239.46 ps
    FAIL: shift SS worst input setup: model -20.17 ps, block -24.71 ps
    FAIL: shift SS input hold of fec_rx_ready: model 238.43 ps, block 231.70 ps
    views_readback_smd_slice: FAIL
    views_readback_smd_slice_1g5: FAIL
    abutment_layout: ... check: PASS
    abutment_timing: ... check: PASS
    power_window: ... check: PASS
    exit 2 after 3980 s

``lock`` held both limits files, the locked testbench and the new SRAM models, ``rebuilt`` the LEF abstract and the six timing models committed from the working checkout's build, and ``record`` the figures of both grades against runs/signoff.csv, which sign-off's ``--record`` on the placement, routing, power, slack, electrical, constraint and goal checks wrote on that build. The target took 3,980 s and ended with an error after both sign-offs passed, because the views readback fails as signoff/pending lists (``dsp_symbol_ready`` and ``fec_rx_ready``, section Views of the integration notes). The other own checks passed: floorplan (63.2% at floorplan), scan (12,605 flip-flops in 16 chains of 787 to 788, three inverting), scan shift, the four-state reset checks on the RTL and the synthesized netlist, the receive latency (9 cycles), SLVT (19.7% of 61,075 logic cells), the recursion at both grades, the abutment check (hold bound 52.4 ps) and the power windows of both grades.

========================================= ================ ================ ================ ================
figure (sign-off)                         release 2.1,     release 2.2,     release 2.1,     release 2.2,
                                          709 ps           709 ps           666 ps           666 ps
========================================= ================ ================ ================ ================
setup slack at SS, mode func              +51.2 ps         +54.0 ps         +8.2 ps          +11.0 ps
hold slack                                +6.0 ps          +4.2 ps          +6.0 ps          +4.2 ps
recursion read / decision / dispatch      66.9/97.4/83.0   61.1/63.5/76.4   23.9/54.4/40.0   18.1/20.5/33.4
power, SRAMs at their views' energy       117.03 mW        117.59 mW        124.44 mW        125.03 mW
power goal                                70.00 mW         70.60 mW         74.50 mW         75.14 mW
static drop, VDD / VSS                    1.94% / 2.08%    2.14% / 1.95%    2.07% / 2.22%    2.27% / 2.08%
register skew at SS                       47.8 ps          58.7 ps          same             same
port registers from the mean              24.63 ps         17.07 ps         same             same
clock slew at TT                          33.2 ps          42.6 ps          same             same
cell area                                 9,507.4 um2      9,649.8 um2      same             same
wire length                               600,588 um       619,618 um       same             same
========================================= ================ ================ ================ ================

The worst VDD drop now lies at the clock tree's root buffer in the middle of the south edge. The hold delay cells grew from 3,432 to 5,268 with the new layout, and the repair buffers from 3,763 to 4,004. Whole-run power on the same DEF (``--only power,ir`` with the whole-run configurations, on the working checkout's build) is 60.7 mW with a drop of 1.81% / 1.40% at 709 ps and 64.5 mW with 1.93% / 1.49% at 666 ps.

Further draws
-------------

After the release, the sign-off command ran the DRC draws of ``--seed`` 1 to 4 on the release run's GDS (its build, at 709 ps, each with its own ``--out``) and the mutant draws of seeds 1 to 4 on the release RTL. Every DRC draw passed with no judged marker (750 to 779 s each). ``flow/drc_windows.py`` maps the windows of the five draws (runs/drc_windows_2_2.txt):

======== ======= ==================== ==============
draw     windows not in earlier draws in all so far
======== ======= ==================== ==============
default  77      77                   77
seed 1   77      51                   128
seed 2   77      34                   162
seed 3   77      31                   193
seed 4   77      17                   210
======== ======= ==================== ==============

210 of the 384 windows (54.7%) were checked. Of the 174 left, 6 are in the north band (of 24), 114 in the SRAM row (of 216) and 54 in the lane columns (of 144).

The mutant draws gave 30 of 30 and 19 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2), 28 of 30 and 20 of 20 (seed 3) and 30 of 30 and 20 of 20 (seed 4), each above the bars. Every survivor is one that the verification document lists with its reason (section Coverage and mutants).
