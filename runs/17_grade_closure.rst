Run 17: closing at 666 ps
=========================

Run 17 is the development of release 2.0 on a working checkout, every layout at ``PERIOD_PS=666`` from synthesis on. Slack is the flow's own at SS after the eco stage, with extracted parasitics, and the recursion figures are the decision half and everything into the operand registers (read half and dispatch path). Power is sign-off's at TT over the sustained traffic of each grade's workload run (``--only power``), and the goal figure is ``power_full_rate_mw``: 72.0 mW at most at 709 ps and 76.6 mW at 666 ps.

Layouts
-------

==== ================================================ ======= ===== ============= ======== ==========================
step change                                           WNS     hold  recursion     overflow power goal, 709 / 666 ps
==== ================================================ ======= ===== ============= ======== ==========================
a    release 1.4's RTL, synthesized at 666 ps         -1.8    +6.3  +15.9         69       not run
b    a with the scan order of the new chain rule      -27.2   +6.2  -18.1         65       not run
c    recursion retimed, eighth demap stage            -7.4    +6.9  +34.3 / +14.5 61       not run
d    c, port clock gates of 16 flip-flops,            +11.3   +6.3  +46.6 / +19.9 1        73.2 / 78.0 mW
     routability-driven placement
e    d with one clock branch for each demap lane      +8.9    +4.9  +29.4 / +24.3 2        72.9 / 77.6 mW
f    e, ports select data instead of gates            +10.0   +6.6  +48.3 / +27.5 0        not run
g    f, seven demap stages with one compare level     -10.5   +6.3  +36.4 / +15.3 1        70.7 / 75.2 mW (no
                                                                                           lane branch)
h    g, pass-through stage 1 in gates of 16           +17.0   +4.5  +63.0 / +36.3 0        not run
i    h with the three ready ports on gate enables     +10.1   +6.9  +17.2 / +30.9 0        not run
     again, as in release 1.4
j    i, SLVT cells with room back to LVT (eco stage)  +8.9    +6.9  +17.2 / +30.6 0        run 18
==== ================================================ ======= ===== ============= ======== ==========================

Steps a and b differ only in which chains are one flip-flop shorter (flow/scan.tcl), yet b missed by 27 ps: at global routing the recursion's decision half missed its 15 ps margin, repair stopped on it, and the paths around it were left short. At 666 ps the old recursion had no room, so small changes upstream moved the whole result. With the subtractions in the read cycle (c), the decision half kept over 29 ps in every later layout.

Power
-----

Layout e, the first to meet timing with the eighth demap stage, drew 120.1 mW at 709 ps, 62.4 mW of it in the SRAMs, so the goal figure was 120.1 - 62.4 + 15.2 = 72.9 mW, over the 72.0 mW bound, and 77.6 mW over 76.6 mW at 666 ps. Against release 1.4 (114.97 mW, the same bench and window) the lanes drew 3.05 mW more, the clock 1.08 mW more and the buffers 0.6 mW more. By register group the new stage's 1,024 minima took 2.80 mW (1.43 and 1.37 mW for ``over_zero_q`` and ``over_one_q``), more a flip-flop than the older stages since the minima change in nearly every cycle. Leakage is 0.2 mW at TT outside the SRAMs, so trading threshold voltage would not recover it, and a power recovery pass of the layout tool with a 20 ps margin changed nothing.

The lanes therefore went back to seven stages (g): the first minimum stage takes each of its twelve minima over four candidates from all six comparisons and a one-hot select (smallest value, lowest index on ties), one compare level where release 1.4 had two. Stage 4 no longer appears among the worst paths. The goal figure fell to 70.7 and 75.2 mW, on layout g without the lane branch (flow variable ``NO_LANE_BRANCH``, since removed), the receive latency stayed at 9 cycles (``make check-rx-latency``), and the LLRs are bit-exact in every bench run.

Ports and clock gates
---------------------

At 666 ps three inputs missed at clock gates: ``dsp_symbol_ready`` into tx_symbol_out's skid gates (-10.1 ps), and in some layouts ``fec_rx_ready`` into rx_bits_out's gate and ``pass_west_valid`` into the pass-through's stage-1 gates (-10.5 ps in g). A gate is clocked ahead of its registers by the delay of the tree below it, 143 to 165 ps for gates of 48 to 64 flip-flops, and its setup at SS is 64 ps, so of the 325 or 255 ps that the port leaves inside the block about 60 to 100 ps remain. Gates of 16 flip-flops, with one buffer below them, come about 60 ps later (d). But with those gates the views readback failed: the timing models put the hold time of the three ports 6 to 9 ps above the block's own timing, over the check's bound of 5 ps. With the ports selecting the registers' data and the gates opening on port-free enables (f), ``fec_llr_ready`` and ``fec_rx_ready`` came within 5 ps, while ``dsp_symbol_ready`` stayed 10 ps pessimistic at SS, through a one-hot select that takes the port in both polarities. A layout with the three units as in release 1.4 (i) met timing at 666 ps, and the views readback then failed only in mode shift at SS, ``dsp_symbol_ready``'s hold 6.98 ps pessimistic, the miss that release 1.2 had on the same port; it stays listed in signoff/pending. The pass-through, whose valid must stop stage 1 in the same cycle, keeps its gates at 16 flip-flops (h), and its readback figures stay within 1 ps.

Threshold voltage
-----------------

Layout i had 25.4% of its 59,549 logic cells in SLVT, over the specification's 25% (``make check-slvt``), since repair at 666 ps takes SLVT wherever it gains a little. The eco stage now moves SLVT cells whose outputs keep over 40 ps of setup slack at SS back to the LVT cell of the same footprint, the cells with the most room first, in rounds of 500 with the slack timed again in between, until 20% is left (j): 3,187 cells, with no wire changed. The worst setup slack at 666 ps fell from +10.1 to +8.9 ps and the recursion's figures by under 0.4 ps.

Lane clock
----------

In release 1.4 the lanes' worst paths had their capture clock 42 to 58 ps before their launch clock, because the lane's stage gates took their clocks from branches that part near the root, so the 5% derates count over nearly the whole insertion delay (run 16). The clock tree stage now puts each lane's gates behind one BUFx12 (flow/cts.tcl). On the 400 worst lane paths of layout e the removed pessimism rose from 14.7 to 22.3 ps on average and the launch-to-capture gap fell from 46.7 to 43.7 ps. The branch lengthens every clock path by a buffer level (mean register arrival at SS 338.6 against 308.5 ps without it), which in these layouts cost no power (e against d) and no measurable slack beyond run to run noise.

Global routing
--------------

The first layouts at 666 ps overflowed the reserved capacity by one or two tracks on 50 to 61 gcell edges in the north band's middle, where label_in, rx_bits_out and llr_out meet, and later by one track at engine channel 2's mouth; every such edge still had free tracks, and detailed routing left no marker. A routability-driven second placement (d) brought the count to 0 to 2. A whole global route after the incremental one that follows repair raised it from 2 to 7 and was not kept.
