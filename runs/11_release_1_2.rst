Run 11: release 1.2
===================

Run 11 is a clean clone of commit ``0599e15`` built into an empty folder with ``make signoff``: synthesis of the folded RTL, the flow to GDS, the views, then the sign-off command with signoff/smd_slice.toml at the release bar (``--release``), the own checks and the views readback. The sign-off command gave, in 1,682 s for the whole target::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 8 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=59.664 period_ns=0.709 setup_slack_ns=0.02236 hold_slack_ns=0.005861 ...
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock`` (the locked limits with the power goal, and the locked testbench), ``rebuilt`` (the committed LEF abstract, release 1.1's file, and the four timing models) and ``record`` (against the rows of the working checkout's ``make record``) among the checks passed. Every own check passed but the views readback, which fails on two ports and is listed in signoff/pending (below), so ``make signoff`` ended with an error after the sign-off command had passed. The final DEF equals that of the working checkout's build byte for byte.

The same commit's build in a working checkout gave the same final DEF (sha256 ``d831a5ad...``, recorded in eco/start.sha256) and ran ``make record`` first, which renewed runs/signoff.csv that the release run's ``record`` check compares against::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.2 has release 1.1's function in its RTL and is built from it anew, with the measures of run 10: each SRAM clocked through a clock gate of its own, the clock tree's buffers sized to their loads, INVx4 and BUFx4 on the codeword bus. The floorplan places every signal pin but the codeword pins and ``clk`` from the committed LEF abstract of release 1.1, shape for shape, so that the abstract stays the same file. The first build of the folded RTL placed 1,077 pin shapes elsewhere, since the pin placer follows the netlist; ``rebuilt`` would have failed on it.

Before and after
----------------

Run 09 is release 1.1, the functional ECO on release 1.0's layout. Power is at TT under the bench workload, and the groups are those of ``make power-groups`` (runs/10_power_recovery.rst says what each holds).

================================== ================== ==================
figure                             run 09 (1.1)       run 11 (1.2)
================================== ================== ==================
power, sign-off                    96.04 mW           59.66 mW
  clock tree buffers               3.864              2.472
  clock nets                       3.463              3.266
  clock gates                      0.207              0.225
  registers                        12.270             12.099
  combinational logic              6.092              5.950
  delay cells                      0.934              1.070
  repair buffers                   1.401              1.309
  port buffers                     0.724              0.576
  codeword repeaters and drivers   4.068              3.663
  SRAMs                            63.018             29.033
power, SRAMs at stated figures     48.22 mW           45.83 mW
leakage at TT / SS / FF            2.28 / 3.39 / 2.17 2.26 / 3.24 / 2.16
delay cells                        4,054              4,137
  input ports                      1,492              2,191
  functional paths                 1,534              947
  output ports                     449                431
  SRAM inputs                      402                365
  scan links, scan_in to SI        163, 14            192, 11
clock tree cells                   1,570 BUFx12       1,899: 288 BUFx12,
                                                      28 BUFx8, 606 BUFx6f,
                                                      977 BUFx4
  leaves, upper levels             1,274, 296         1,479, 420
mean clock arrival at SS (FF)      315.8 (184.9) ps   288.8 (166.1) ps
register skew at SS                42.0 ps            56.5 ps
port registers from the mean       16.6 ps            20.8 ps
clock slew at TT                   27.0 ps            51.6 ps
SLVT share                         22.8%              19.2%
setup slack at SS, func            +25.0 ps           +22.4 ps
hold slack at FF                   +6.8 ps            +5.9 ps
recursion, own check               +35.6 ps           +27.0 ps
recursion, report by engine        +38.1 ps           +29.5 ps
IR drop VDD / VSS                  2.12% / 2.08%      1.62% / 1.90%
cell area                          9,575 um2          9,382 um2
wire length                        610,486 um         593,028 um
placed cells (sign-off)            59,330             59,161
================================== ================== ==================

The clock figures are sign-off's. The leakage at SS and FF is OpenSTA's with its default state probabilities, below the Liberty state averages (run 10), and the SRAMs count at their typical leakage at every corner. The recursion by engine and context, on the views' parasitics:

====== ======= ======= ======= ================================================
engine context A B     A and B worst end point (A and B)
====== ======= ======= ======= ================================================
0      59.1    60.2    29.5    ``g_shell[0].u_shell_engine.u_table.u_macro/addr_in[3]``
1      75.5    97.6    43.3    ``g_shell[1].u_shell_engine.u_table.u_macro/addr_in[0]``
2      56.5    59.6    30.8    ``g_shell[2].u_shell_engine.u_table.u_macro/addr_in[2]``
3      68.2    65.7    66.1    ``g_shell[3].u_shell_engine.u_table.u_macro/addr_in[3]``
====== ======= ======= ======= ================================================

The shared ends (A and B) are the count table's address and enable pins and, new in release 1.2, the enable of its clock gate.

What did not improve
--------------------

The register skew grew from 42.0 to 56.5 ps and the clock slew from 27.0 to 51.6 ps, within sign-off's 60 ps, with the smaller leaf buffers. The delay cells on the input ports grew from 1,492 to 2,191: the west port registers, which take the codeword bus, are clocked 5 ps after the mean at FF and spread over 11 ps (the flow's clock group report), and every bit that arrives at the mean edge needs its hold time from delay cells. The recursion's worst slack fell from 35.6 to 27.0 ps, above its 15 ps, and hold at FF from 6.8 to 5.9 ps. None of these was a target of the re-spin, and each stays within its limit.

The views readback fails on two ports (integration notes, section Views), which signoff/pending lists: the SS model's hold time of ``dsp_symbol_ready`` is 7.64 ps pessimistic against OpenSTA's flat timing and the setup time of ``fec_rx_ready`` 1.73 ps optimistic. Two ways were tried: the layout tool's model writer (these figures), and OpenSTA's own, whose models missed by up to 26 ps on 763 ports. Both ports' figures come from a gate that the two tools time differently, an OA331x1 with its inputs tied in two pairs (21.2 against 29.8 ps on the rising arc at SS) and a chain of FAx1 carry outputs.

The SRAM clock gates save their 34 mW in the bench workload's cycles without an access. At the sustained full rate they save about 1 mW (design review, row P3), and no power run was made with the activity of the sustained part alone.

CI (``.ci/run``) on a clean clone of the same commit, with an empty HOME, passed with ``8 passed, 0 failed`` in 407 s.

Not run here
------------

The DRC deck ran on 77 of the die's 384 windows, as in every run. No top level was routed to the abstract.
