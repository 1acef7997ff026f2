Run 10: power by group and the recovery measures
=================================================

Release 1.1 signs off at 96.0 mW at TT under the bench workload (run 09). The specification's goal for release 1.2 is at most 93.0 mW at the same conditions. Run 10 breaks run 09's figure down by group, chooses the measures from that table, and tries them on two trial layouts of the folded RTL, trial A on the files of commit ``caecdf4`` and trial B on those of ``59e26a3``, each judged by the sign-off command's power and slack checks alone (``--only``). The release run is run 11.

Power of release 1.1 by group
-----------------------------

``make power-groups`` (flow/power_groups.py) splits the sign-off power check's per-instance table of run 09, which comes from the workload's activity on the final netlist and the extracted parasitics, and checks that the groups add up to it within 1 uW. An instance's switching power is that of the net it drives, so the clock nets are counted once, under clock nets, and the tree buffers and clock gates keep their internal and leakage power. Leakage at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) comes from flow/leakage.tcl on the same netlist. The SRAMs have typical views only, so their leakage is the typical figure at every corner and their power is an estimate.

============================== ======= ======== ========= ======= ====== ======= =======
group (run 09)                 cells   internal switching leakage total  leak SS leak FF
============================== ======= ======== ========= ======= ====== ======= =======
clock tree buffers             1,570   3.856    0         0.009   3.864  0.104   0.004
clock nets                     1,817   0        3.463     0       3.463  0       0
clock gates                    247     0.207    0         0       0.207  0.001   0
registers                      12,603  10.413   1.803     0.055   12.270 0.458   0.032
combinational logic            34,171  2.596    3.374     0.122   6.092  0.581   0.054
delay cells                    4,054   0.429    0.504     0.001   0.934  0.011   0.001
repair buffers                 3,802   0.260    1.110     0.031   1.401  0.133   0.013
port buffers                   1,200   0.343    0.380     0.001   0.724  0.009   0.001
codeword repeaters and drivers 1,024   0.723    3.343     0.002   4.068  0.020   0.001
tie and spare cells            659     0        0         0.001   0.001  0.007   0
SRAMs                          16      60.739   0.216     2.062   63.018 2.062   2.062
total                          135,909 79.566   14.192    2.284   96.042 3.386   2.168
============================== ======= ======== ========= ======= ====== ======= =======

Figures in mW. The clock nets' count is of nets (1,818 in all, the root net from the ``clk`` pin included, whose switching no instance carries). OpenSTA weights each conditional leakage state by the product of its pins' duties, so its cell leakage is below the Liberty state average (1.32 against 1.94 mW at SS), and the SS and FF columns are low by that much. FF leakage is below SS because the FF libraries are at 0 C.

What the table shows:

- The 16 SRAMs take 63.0 mW, 60.7 mW of it internal power on their clock pins: each view charges 1.345 pJ on every clock edge whether ``ce_in`` is high or not. Every SRAM clock pin toggles at the full 2.82e9 transitions per second, and ``ce_in`` is high in 44.0 to 44.3% of the cycles.
- The clock tree is 1,570 BUFx12, 1,274 of them leaves of at most 16 sinks. Their internal power is 3.86 mW, about as much as the clock nets' switching.
- The codeword bus takes 4.07 mW, 0.72 mW of it internal power in the INVx8 drivers and BUFx6f repeaters.
- Delay cells by the place of their chain: input ports 1,492, functional paths 1,534, output ports 449, SRAM inputs 402, scan links 163, ``scan_in`` to the first flip-flop 14. Together they take 0.93 mW.
- Of the 247 register clock gates, 9 stay open (enable duty 1.000) and clock 158 registers, 0.55 mW: the demappers' first stage and valid registers and two in llr_out. Their registers load every cycle in the workload. 305 registers on no clock gate take 0.59 mW. Neither is worth a gate of its own.
- Leakage is 2.3 mW at TT, 2.06 mW of it the SRAMs' typical views, so threshold swaps by slack can gain at most about 0.2 mW at TT.

Measures and expected gains
---------------------------

Each measure below was written down with its expected gain before its layout was run.

== ============================================================== ======== ===========================
   measure                                                        expected result
== ============================================================== ======== ===========================
M1 clock tree buffers sized to their loads, leaf trims BUFx4      -2.4 mW  -1.79 mW (trial A)
M2 codeword drivers INVx4 and repeaters BUFx4                     -0.35 mW -0.38 mW (trial A)
M3 fewer delay cells from the smaller skew at the port registers  -0.2 mW  +0.25 mW (trial A), not met
M4 repair's power recovery (``repair_timing -recover_power 100``) -0.3 mW  no cell changed, dropped
M5 delay cells HB3 and HB4 only                                   -0.4 mW  same count, dropped
M6 each SRAM clocked through a clock gate of its own              -34 mW   -34.0 mW (trial B)
== ============================================================== ======== ===========================

M1 and M2 first. The tree builder was given the list of four buffers, and a leaf of 16 clock pins took a BUFx4 or BUFx6f. The expected gain came from the internal energy per edge at TT (1.15 fJ for BUFx12, 0.39 for BUFx4, 0.53 for BUFx6f) and the smaller input pins on the upper nets. For the codeword bus it came from the drivers' internal energy and the smaller INVx4 pin on each stage 1 output. A trim buffer ahead of an early leaf is now a BUFx4, which adds 26 ps. The one ahead of an early SRAM clock pin stays a BUFx12: a BUFx4 on the wire to the macro's pin made three SRAMs 26 to 30 ps late against their units' registers, and the clock tree stage stopped on its 25 ps bound.

M3 was expected to follow from M1, since the tree's skew at the clock tree stage fell from 39.1 to 25.9 ps and the hold buffers of that stage from 2,496 to 1,880. The routed layout has more delay cells instead (4,553 in trial A, 4,660 in trial B). Most of the growth is on the input ports (1,492 to 2,991 and 2,437), which count from the mean clock arrival and so grow when the port registers are clocked late against the mean. This measure is not met, and the cells stay as repair put them.

M4 changed no cell. The layout tool's setup repair already sizes every cell on met paths for area before detailed routing, so there was nothing left to recover. M5 was tried at the clock tree stage. With HB1 and HB2 barred, repair used BUFx2 in their place (726 of 1,895), and with HB4 alone BUFx2 and BUFx4 (974 of 1,896), against 1,880 cells with all four. Neither cut the count.

Trial A (M1, M2), power check alone::

    PASS  power        3 of 3 items passed, 210 s
    figures: power_mw=93.81

That is 2.2 mW under run 09 but 0.8 mW over the goal. The only group left that could close the gap was the SRAMs' clock. M6 gates each macro's clock with the same read or write request that drives its ``ce_in``, inside the SRAM wrappers. It was expected to remove the clock energy of the 56% of cycles without an access, 0.56 x 60.7 = 34 mW, in the views' terms. A real macro's idle clock edge costs less than its view charges, so the gain in silicon would be smaller. That figure rests on the views and is an estimate. The gate's enable in the shell engines comes from the recursion (``decision_read``), so it joined the recursion's end points in the repair margin, the own check and the recursion report.

Trial B (M1, M2, M6), power and slack checks::

    PASS  slack        36 of 36 items passed, 136 s
    PASS  power        3 of 3 items passed, 216 s
    figures: power_mw=59.767 period_ns=0.709 setup_slack_ns=0.01772 hold_slack_ns=0.004561

The own recursion check gave +52.9 ps on trial B's parasitics. Trial B's abstract still had pins where the pin placer put them for the folded netlist, 1,077 pin shapes away from release 1.1's. Run 11 builds release 1.2 with trial B's measures and with release 1.1's pins taken from its abstract, which gave a new placement and the figures of run 11.

============================== ============ =========== ===========
group, mW                      run 09       trial A     trial B
============================== ============ =========== ===========
clock tree buffers             3.864        2.243       2.475
clock nets                     3.463        3.295       3.257
clock gates                    0.207        0.207       0.225
registers                      12.270       12.125      12.059
combinational logic            6.092        5.807       5.969
delay cells                    0.934        1.187       1.074
repair buffers                 1.401        1.526       1.382
port buffers                   0.724        0.756       0.653
codeword repeaters and drivers 4.068        3.684       3.636
SRAMs                          63.018       62.980      29.035
total                          96.042       93.810      59.767
============================== ============ =========== ===========

Trial B has 16 more clock gates (the SRAMs'), counted under clock gates. Its SRAM clock pins toggle only in the cycles with an access.

The fold
--------

The folded RTL alone, with release 1.1's flow, gave a different layout from release 1.0's: setup +5.2 ps at SS in the flow's timing (release 1.0 +27.2), recursion +19.9 ps (34.9) and 5,993 delay cells (3,949). The LLR change touches only the demapper's last stage, but a new synthesis places every cell again. Trial A and trial B start from the same synthesis.

Stage stamps
------------

A stage's stamp now holds the hash of its recipe as make expands it, beside its inputs' hashes. On a built copy of commit ``59e26a3`` in a folder of its own, the place rule was changed to run with ``NUM_CORES=4``. ``make gds`` ran placement again and nothing else, because its layout came out the same byte for byte, so the later stamps did not change::

    place: build/flow/logs/place.log

The clock tree rule was then changed to run without the tree builder's hook. ``make gds`` ran the clock tree stage and every stage after it, and no earlier one::

    cts: build/flow/logs/cts.log
    route: build/flow/logs/route.log
    eco: build/flow/logs/eco.log
    gds: build/flow/logs/gds.log

Not run here
------------

The trial layouts had no DRC, LVS, IR drop or full sign-off. Run 11 has them for trial B.
