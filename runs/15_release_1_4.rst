Run 15: release 1.4
===================

Run 15 is a clean clone of commit ``e784e58`` built into an empty folder with ``make signoff``: the layout from rtl/ to GDS, the views, then the sign-off command with signoff/smd_slice.toml at the release bar (``--release``), the own checks, the views readback and the power window check. The whole target took 1,722 s and ended with 0::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 9 s
    PASS  power        3 of 3 items passed, 490 s
            note: activity is counted from 3943.1 to 6758.54 ns of the run's 6823.77
    PASS  ir           2 of 2 items passed, 540 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=114.97 period_ns=0.709 setup_slack_ns=0.01014 hold_slack_ns=0.006459 ...
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` held the new limits, whose power goal is ``power_full_rate_mw`` (68.08 mW against at most 72.0), and the locked testbench of release 1.3. ``rebuilt`` held the built LEF abstract equal to views/smd_slice.lef, release 1.1's file, and the four timing models to those committed from the working checkout's build of this layout. ``record`` compared the figures with runs/signoff.csv, which ``make record`` wrote on run 14's layout. Every own check passed: floorplan, scan (12,604 flip-flops in 16 chains of 787 to 788, four inverting), scan shift, the four-state reset checks on the RTL and the synthesized netlist, SLVT (17.1%), recursion (17.6 ps), the views readback (every figure within 0.44 ps, margins -0.18 to 0.79 ps) and the power window. The final DEF equals that of the working checkout's build of the same commit byte for byte, and its sha256 is the one in eco/start.sha256. It is run 14's second layout with one codeword half routed again by the eco stage (runs/14_full_rate_grid.rst). A first release build, of commit ``c172d0f`` before that change, had also passed at the release bar and every own check (1,873 s), and CI's flow gate failed on that half. A clean clone of ``e784e58`` passed ``.ci/run`` with an empty HOME ("9 passed, 0 failed", 380 s).

Power and drop over the whole workload run come from ``signoff run signoff/smd_slice_whole_run.toml --only power,ir`` on run 14's build of the same layout (59.41 mW, VDD 1.45%, VSS 1.30%), since the release configuration judges the full-rate window alone.

Before and after
----------------

Run 13 is release 1.3. Its full-rate figures are those of sign-off with the same window on run 13's build (``--only power,ir``), and its whole-run figures are those of its release run. Slack is sign-off's, the recursion the own check and the recursion report of the views. The grid's share of signal track length is flow/grid_tracks.tcl's on each final DEF.

======================================== ================== ==================
figure                                   run 13 (1.3)       run 15 (1.4)
======================================== ================== ==================
static drop at full rate, VDD            2.44% (17.1 mV)    1.91% (13.4 mV)
static drop at full rate, VSS            3.30% (23.1 mV)    2.06% (14.4 mV)
static drop, whole run, VDD / VSS        1.62% / 1.90%      1.45% / 1.30%
power at full rate (sign-off)            115.44 mW          114.97 mW
SRAMs at full rate (views)               62.12 mW           62.09 mW
power goal, SRAMs at stated figures      68.52 mW           68.08 mW
power over the whole run                 59.76 mW           59.41 mW
grid's track length, M1                  3.46%              3.46%
grid's track length, M2                  7.40%              7.40%
grid's track length, M3                  0.13%              0.17%
grid's track length, M4                  0.73%              0.81%
grid's track length, M5                  8.75%              9.96%
grid's track length, M6                  2.45%              3.26%
grid's track length, M7                  0.32%              0.35%
global route overflow                    0                  0
setup slack, SS, func                    +22.4 ps           +10.1 ps
setup slack, SS, shift                   +9.31 ns           +9.30 ns
hold slack, FF                           +5.8 ps            +6.5 ps
recursion, own check / report            27.0 / 29.5 ps     17.6 / 20.1 ps
clock slew (TT)                          51.6 ps            32.3 ps
register skew (SS)                       56.5 ps            37.9 ps
port registers from the mean             20.85 ps           17.67 ps
SLVT share of logic cells                19.2%              17.1%
wire length, signal                      593,198 um         595,385 um
placed cells (sign-off)                  59,161             58,568
standard-cell area                       9,382 um2          9,297 um2
======================================== ================== ==================

The drop maps, VDD left and VSS right, the worst drop of each 1 um bin from black (none) over blue and green to red at the 21 mV limit, the SRAMs in grey (``make ir-report``): release 1.3 at full rate

.. image:: drop_1_3.png

and release 1.4 at full rate

.. image:: drop_1_4.png

The drop at the rail ends in the engine channels is gone, and the worst VSS drop is now in the north band, the worst VDD drop at a clock leaf buffer in the lane columns (runs/14_full_rate_grid.rst). The new layout has a smaller clock slew and skew, but less setup slack and recursion slack than release 1.3: the worst path moved into ``demap_lane`` 2, away from the new straps, and the A/B build of run 14 put the loss on the changed placement. Both stay above their bars.

Not run: the metal-only ECO stage on this layout with a change that is kept (it has none); sign-off of the whole run's window at the release bar (its figures are from ``--only power,ir``).
