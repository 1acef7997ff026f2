Run 06: closure to the release bar
==================================

Run 06 is a clean clone of commit ``8e11134`` built into an empty folder with ``make gds views`` (3.5 minutes), then ``make record`` and the own checks. The verdict is ``SIGNOFF PASS smd_slice: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable), and the run wrote runs/signoff.csv. Every own check passed: floorplan, scan, scan shift, four-state reset, SLVT share and recursion slack. The views readback passed only after its rule was changed (below). The changes since run 05 follow.

Codeword tracks and pins
------------------------

In run 05 the codeword pins sat on any M6 track over the SRAM row, and about a sixth of those tracks pass the M6 landing of an M5 to M8 via stack. Seven net halves left M6 around such stacks and the first routing pass left seven V5 cut-spacing markers on codeword jogs. The floorplan now finds the 1,048 tracks that no grid shape comes near, and puts both pins of each bit on one of them, in bit order with the valid on top. The bus drivers, the stage 2 registers and the repeaters are fixed in the cell row of their track before the tree and the hold buffers fill the columns. The flow gate's codeword rule also skipped any run that began inside a column, and now clips runs to the window between the columns.

A route pass that leaves markers now takes up every net within 0.3 um of them for another pass. In run 06 the first pass left two same-net V5 spacing markers on codeword jogs over the SRAM row, which rerouting the two marked nets alone brought back in the same place, and the pass around them cleared.

Clock tree and scan order
-------------------------

In run 05, timing repair on global routes moved 71 tree cells off sagging rails. One clock gate moved 21 um, which left its buffer 43 um from its registers, and one leaf buffer moved 20 um, which made its registers the latest in the block. The tree's leaves held up to 64 sinks, across the SRAM row. Leaves now hold at most 16 sinks within 30 um, a leaf left over 12 ps early gets one more BUFx12, and the tree cells, the clock gates and their first registers are fixed once the tree stands. The scan chains are stitched again after the tree, leaf by leaf, so that 11,166 of the 12,350 links share a leaf buffer and need no delay cell. The tree builder's own options moved into tools/clock_tree.tcl, and ``repair_design -case_ports`` became OpenROAD's own ``unset_case_analysis`` and ``set_case_analysis`` around ``repair_design``.

Delay cells by the end point of their chain, on the trial build of the same clock scripts (4,563 cells; run 06 has 4,559):

======================= ======= ============
class                   run 05  closure build
======================= ======= ============
scan links              5,899   148
``scan_in`` to SI       26      7
input ports             2,333   2,021
functional paths        1,075   1,185
output ports            392     1,007
SRAM inputs             167     195
total                   9,892   4,563
======================= ======= ============

The input ports' cells follow from the port budgets. For ``pass_west_data[100]`` at FF the reference register is clocked at 172.7 ps (early) and the capture register at 199.1 ps (late). With 8 ps of hold uncertainty and 5 ps of hold time the data needs 39.4 ps from the port to D, of which the port buffer gives 14 ps, so each of the 512 bits takes about 25 ps of delay cells.

Scan enable slew
----------------

A trial build on commit ``c36039a`` failed sign-off's electrical check: one BUFx2 that timing repair had put on the scan enable tree drove 17 SE pins over 78 um, with a slew of 398 ps against 320. Case analysis holds ``scan_enable`` constant, so the route stage's ``repair_design`` passed over it. It now runs with the case lifted, and run 06 has no slew over its limit.

Spare cells and recursion margin
--------------------------------

47 clusters of 14 spare cells (658 cells) stand on a 23 x 26 um tile grid, outside the SRAMs, the columns and the repeater gap. The route and ECO stages repair the shell recursion against a clock made 15 ps less certain at its end registers (flow/margins.tcl), so they work to its margin. On the trial build that took the routed recursion slack from +5.9 to +19.6 ps.

Figures
-------

=================================== ==================== ====================
figure                              run 05               run 06
=================================== ==================== ====================
setup slack at SS                   +23.2 ps             +19.9 ps
hold slack at FF                    +5.0 ps              +7.1 ps
recursion slack at SS (own check)   +19.9 ps             +19.9 ps
recursion slack, sign-off SPEF      n/a                  +24.0 ps
register skew / latency at SS       51.6 / 325 ps        35.7 / 324 ps
port skew at SS                     23.7 ps              16.0 ps
clock slew at TT                    41.1 ps              29.3 ps
delay cells                         9,892                4,559
codeword halves off M6 over 1 um    7                    0
first routing pass markers          7                    2
codeword pairs at equal heights     169 of 512           512 of 512, and valid
spare cells                         none                 658
placed cells (sign-off count)       64,295               59,208
cell area                           9,785 um2            9,521 um2
SLVT share                          17.1%                21.1%
power at TT (SRAMs)                 95.0 (63.0) mW       96.0 (63.0) mW
IR drop VDD / VSS                   1.77% / 1.73%        2.07% / 1.91%
DRC markers judged                  0                    0
=================================== ==================== ====================

``report.json`` lines of run 06::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk 0.016012 ns (at most 0.03545), 0 of 1706 port registers over
            slew/func/TT 29.343 ps (at most 60), 0 of 12603 pins over
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.0656 % (at most 3), 14.5 mV
            drop/VSS 1.9096 % (at most 3), 13.4 mV
    SIGNOFF PASS smd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power and drop rest on the SRAM views' 3.9 mW per macro, from typical-only views, and are estimates. The deck ran on 77 of the die's 384 windows.

Views readback
--------------

``make check-views`` first compared every port two ways within 1 ps. On run 06 the worst figures agreed within 0.32 ps at both corners, and one port failed: the SS model gives ``dsp_symbol_ready`` a hold time of 232.76 ps against 230.51 ps in flat timing, 2.25 ps more pessimistic, because the layout tool that writes the models times a few arcs differently from OpenSTA. The check now fails on a worst figure more than 1 ps off, on any port where a model is optimistic by more than 1 ps or pessimistic by more than 5 ps, and prints the ports between. It was seen to fail on models with one setup constraint lowered by 3 ps and raised by 6 ps. Models that OpenSTA writes itself failed 4,957 comparisons, by up to 36 ps.

Left open
---------

The first routing pass is not always clean over the SRAM row: run 06's left two markers on codeword jogs, which the route stage's own second round clears. Hold slack at FF is 7.1 ps. The spare cells have not been used in a trial ECO, and design review rows C3 and C4 stay uncovered.

Found after the run
-------------------

The east codeword pins of run 06 were 69 nm deep and centred half a depth inside the edge, which rounding put 1 nm past the die (x 233.211 to 233.281 um), so an abutted slice's west pins would have overlapped them. Neither sign-off, whose routing check flags only shapes wholly outside the die, nor the floorplan check saw it. The pins are now 70 nm deep, and the floorplan check fails any pin shape beyond the die, which it does on all 513 east pins of run 06. The moved pins changed the placement, and the tree then left symbol lane 0's codebook clocked 32 ps ahead of its registers, which stopped the clock tree stage's own balance check. An SRAM clock pin more than 12 ps early now gets one BUFx12 ahead of it. Both changes are in run 07.
