Run 16: release 1.4 at 666 ps
=============================

Run 16 times release 1.4's routed layout (commit ``e784e58``, rebuilt into an empty folder, its DEF equal to run 15's by hash) at 666 ps, on its own extracted parasitics, with the project's constraints at ``PERIOD_PS=666`` and the recursion check of release 2.0 (checks/recursion_slack.tcl). Figures are OpenSTA's at SS in openroad, as the flow's reports give them.

End points
----------

======================= ========================= ========= ============== ============
unit                    path class                below 0   below 15 ps    worst (ps)
======================= ========================= ========= ============== ============
demap_lane (4)          register to register      1,032     1,195          -36.3
shell_engine (4)        register to SRAM address  11        15             -25.4
inverse_engine (4)      register to register      5         10             -24.2
label_in                ``fec_rx_ready`` to reg.  1         1              -11.1
tx_symbol_out           ``dsp_symbol_ready`` to   3         4              -9.3
                        skid clock gates
shell_engine (4)        register to register      2         11             -7.2
inverse_engine (4)      register to clock gate    2         4              -5.2
tx_frame_in             register to register      1         2              -4.4
llr_out                 ``fec_llr_ready`` to gate 0         1              +3.5
pass_through            ``pass_west_valid`` to    0         12             +10.2
                        gates and stage 1
all                                               1,057     1,258          -36.3
======================= ========================= ========= ============== ============

The total negative slack is -14.7 ns. Hold at FF does not depend on the period and stays at +6.5 ps (run 15).

Shell recursion
---------------

The decision half is the only path of the recursion that misses. Its worst path in engine 3, from ``operand_index[5]`` to the table's ``addr_in[3]``:

==================================================== ========
stage                                                ps
==================================================== ========
launch clock at the operand register                 319.1
clock to output                                      66.2
27-bit subtraction, borrow out                       289.6
ring select and next weight                          80.3
next address, with one hold buffer of 26.6 ps        148.8
capture clock at the table's clock pin               276.1
SRAM setup                                           50.0
slack                                                -25.4
==================================================== ========

The read half runs from the table's clock pin (317.0 ps) through ``rd_out`` (239.8 ps, typical view with 10% derate) and the count select into the operand registers at 708.7 ps, with +102.1 to +133.1 ps of slack by engine. The dispatch path has +46.8 ps or more. So the subtraction, about 290 ps, sits in the half that has no time left, while the other half has over 100 ps: it moves into the read cycle. The capture clock at the table is 43 ps earlier than the launching register's, since the SRAM's gate and buffer sit apart from the engine's registers. At 709 ps the same check gives read 145.1, decision 17.6 and dispatch 84.2 ps.

Demap lanes
-----------

By stage, the worst slack was:

===== ======================================================= ==========
stage logic                                                   slack (ps)
===== ======================================================= ==========
1     level pair and distances                                +51.3
2     squares, pair sums, rings                               -28.5
3     candidate sums with the ring prior                      -27.1
4     two levels of 16-bit minimum trees                      -36.3
5     third minimum level                                     -10.9
6     17-bit LLR difference                                   -20.4
7     shift and saturation                                    +32.1
===== ======================================================= ==========

Stage 4's worst path, ``metric_q[209]`` to ``over_one_two_q[55]`` in lane 2, is a chain of two compare-and-select levels of AO32, OA331 and OA332 cells, 549.8 ps from the register's output to the capture pin, with 78.9 ps of clock to output. Its capture clock came 41.7 ps before its launch clock (275.1 against 316.8 ps), with 7.1 ps of reconvergence pessimism removed. Over the 1,070 worst lane paths the capture clock came 43.6 ps before the launch clock on average, with 14.8 ps removed as common path. The stage gates of a lane take their clocks from branches that part near the root, so both paths carry the 5% derates over almost the whole insertion delay of about 340 ps. Stage 3's worst path starts at the prior registers of config_ctrl, which reach the four lanes across the die through three buffers (65 ps).

Every stage but 1 and 7 was short, so one more stage is not enough alone. A synthesis at 666 ps of the same RTL gave the other stages enough, since the netlist of release 1.4 was mapped for 709 ps: the same flow at 666 ps on release 1.4's RTL routed at -1.8 ps, all of it on ``pass_west_valid`` into a stage-1 clock gate, with the lanes at +8.8 ps or more. That margin did not hold: a second build of the same RTL with only the scan order changed routed at -27.2 ps, with the recursion's decision half at -18.1 ps, where repair at global routing had stopped on it. Stage 4 takes its minima from one level of comparisons, and the lanes' clock is given a branch of its own (run 17).

Short units
-----------

- inverse_engine, -24.2 ps: the index accumulation from ``field`` to ``index[26]``, an adder mapped for 709 ps; synthesis at 666 ps closes it.
- label_in, -11.1 ps, and tx_symbol_out, -9.3 ps: a port's ready reaches a register or clock gate. tx_symbol_out's skid gates are clocked 165 ps ahead of the mean clock arrival, since each drives 48 flip-flops through two levels of buffers, and the gate's setup is 64 ps, so the port's 325 ps inside the block shrink to about 95 ps. rx_bits_out (+1.4 ps in the first layout of release 2.0) and llr_out (+3.5 ps here) have the same structure.
- tx_frame_in, -4.4 ps: from the frame store's head pointer into ``fec_tx_ready``'s register; synthesis at 666 ps closes it.
- pass_through: +10.2 ps here, and -1.8 ps in the first layout at 666 ps, where repair strung three buffers on ``pass_west_valid``.
