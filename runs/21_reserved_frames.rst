Run 21: reserved frames out of the dispatch order
=================================================

Release 2.1's tx_frame_in kept a ``fec_tx`` frame of a reserved kind (2 to 63) in a store entry, as it does a configuration packet, and dropped it only once it was the oldest entry. The dispatch pointer takes only data entries as candidates and moves past any other entry only when it is consumed at the head, so no frame behind a reserved frame went to an engine until every data frame ahead of it had left the store. On an empty path the reserved entry was still held in the cycle in which the next beat 0 was registered, so that frame missed the bypass and was dispatched one cycle late.

Cause and fix
-------------

A frame of a reserved kind now takes no entry. The frame assembly takes its beats and drops them, a register beside the open-frame state says whether the open frame has an entry, and a first beat of a reserved kind that discards an open data frame or packet frees that frame's entry (the tail steps back to it) and clears its context as a restart does. The drop term and the per-entry packet flags went, since every stored frame that is not data is now a configuration packet. Beats are still taken in every cycle, and ``fec_tx_ready`` still follows only the store's space.

The testbench's new run ``reserved`` sends 203 data frames behind reserved frames, each marked for a latency of exactly 36 cycles, with ``dsp_symbol_ready`` high and every beat taken at once (smd_slice verification document, section Runs). On release 2.1's RTL it fails::

    cycle 5341: dsp_symbol frame 1: transmit latency 37 cycles, not 36
    BENCH FAIL

With the error limit raised, the frames behind a reserved frame took 66 cycles, those of the spacing groups 96 and 126, and from cycle 6187 the store filled and ``fec_tx`` beats were no longer taken at once. On the mended RTL all ten runs pass, with every marked frame at 36 cycles. A scratch copy of the cases (not kept) added a data frame that replaces an open reserved frame, and a restart of a data frame followed by a reserved frame and data frames: every data frame but the restarted one left 36 cycles after its beat 3. The mutants of the default draw gave 30 of 30 and 20 of 20, the new run being the one that caught six of them, and the runs reach 100% of the lines (670) and of the branches (247).

Layout
------

The RTL change moved the layout, which the flow rebuilt from synthesis at 666 ps with no script changed but one. The store lost its 12 packet flags and gained one register, so the block has 12,605 flip-flops where release 2.1 had 12,616. 12,605 is 13 more than a multiple of 16, so 13 chains take 788 flip-flops and only three take 787, and the clock tree stage's choice of the shorter chains found no set of three within 25 um of every spare flip-flop. It stopped::

    scan: short chains 7, 10, 13 of 787 flops; farthest spare flop 31.9 um from one of them, 1 beyond 25 um
    Error: cts.tcl, 164 scan: 1 spare flip-flops have no flop of a short chain within 25.0 um

The stage now takes the choice with the fewest spares beyond the reach and names them, and the metal-only stage still refuses a spare flip-flop whose nearest link of a shortest chain lies beyond 25 um, so ``spare_04_sdfh`` cannot be used as the layout stands (design review G1, open).

The flow's own figures at 666 ps, on release 2.1's commit rebuilt in a second folder and on the new RTL:

===================================== ================ ================
figure (flow, SS at 666 ps, FF hold)  release 2.1      new RTL
===================================== ================ ================
setup WNS                             +7.7 ps          +10.1 ps
hold WNS                              +6.3 ps          +6.0 ps
recursion, table address              +54.3 ps         +20.4 ps
recursion, operand registers          +19.4 ps         +17.7 ps
hold delay cells                      3,432            5,268
clock tree cells                      1,957            2,085
timing repair cells                   3,763            4,004
flip-flops                            12,616           12,605
===================================== ================ ================

The recursion check on the new layout's extracted wires gives 61.1, 63.5 and 76.4 ps at 709 ps and 18.1, 20.5 and 33.4 ps at 666 ps (read half, decision half, dispatch path), each above the 15 ps that the specification keeps. The dispatch path, which the change touches, keeps 33.4 ps at 666 ps (40.0 ps in release 2.1). The read half has 5.8 ps less than in release 2.1 and the decision half 33.9 ps less. The rebuilt release 2.1 gave the DEF of eco/start.sha256 byte for byte.

The LEF abstract is release 2.1's byte for byte. The six timing models changed, and the views readback now misses on ``dsp_symbol_ready``'s input hold at SS (6.99 ps pessimistic, bound 5 ps) and in mode shift on ``fec_rx_ready`` (hold 6.73 ps at SS, and the worst input setup 4.54, 2.46 and 2.25 ps above the block's at SS, TT and FF, tolerance 1 ps), at both grades; ``fec_llr_ready``, release 2.1's miss, reads back within 1 ps. signoff/pending lists it.

ECO stage
---------

The first release build of this layout (commit ``06306e6``) failed sign-off's electrical check at both grades on one pin, which the flow's own electrical report had shown too::

    FAIL  electrical   3 of 13 items passed, 236 s
        fail slew/func/SS: 1 pins over; worst hold21695/Y 0.507 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst hold21695/Y 27.17 fF (at most 23.04)

The route stage's hold repair, which runs after its ``repair_design``, had put an HB1xp67 ahead of the write data bit 50 of two SRAMs 27 fF away. The ECO stage mended setup, hold and codeword strays only. It now also counts the pins over their slew or capacitance limit and runs ``repair_design`` on them before the timing repair, which made the cell a BUFx2; the layout's other figures stayed within 0.1 ps in the flow's reports. The release build was stopped before its 666 ps sign-off.

The same build also fails the flow's own gate, which CI runs: one codeword half (``_042539_``, bit 192, repeater to stage 2) runs 2.4 um off M6 between the columns, against a bar of 1 um. It leaves its track at x = 135 um and returns at x = 204 um, crossing on M4 four times between x = 140 and 153 um, where VIA67 landings of clock tree nets stand 64 nm from its track. The ECO stage routed it again on its own twice with the same result. Two trials that also routed again the other nets with M6 wires on its track, and then with via landings on it as well, left one half at 2.0 um and then two halves, so neither was kept, and signoff/pending lists the half.
