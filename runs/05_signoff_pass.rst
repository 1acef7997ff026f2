Run 05: whole sign-off passes
=============================

``make record`` rebuilt the layout from commit ``a916c36`` (synthesis to GDS, about five minutes) and ran the sign-off command in full with ``--record``. The verdict is ``SIGNOFF PASS smd_slice: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not applicable), and the run wrote runs/signoff.csv. A clean clone of the same commit, built into an empty cache folder by ``.ci/run``, gave the same flow figures and ``8 passed, 0 failed``.

Two changes since run 03 closed its four failures.

Codeword slew
-------------

Sign-off's extraction writes each bit's 220 um M6 run as one resistor of about 2.6 kohm, and for the 61 failing bits it puts the coupling to the neighboring tracks (about 52 of 60 fF) at the far node. The Elmore delay of up to 155 ps gives about 400 ps of slew at stage 2. A double-width wire is not a legal M6 width, and wider or spaced wires need 1,024 to 2,052 tracks against about 1,000 that the grid leaves free over the SRAM row. Each bit therefore passes one BUFx6f in the 4 um gap between the two middle table pairs, which holds no SRAM pins (design review R4). A first trial with M6 keep-outs under the M8 straps left two V5 cut-spacing markers and was dropped.

Grid
----

The M6.W.2 markers were not on the M6 straps, which are 0.288 um wide, but on the M6 pads of the M5 to M8 via stacks, 1.54 um tall against 0.64 um. The V7.M7.EN.1 markers came from stacks with one more row of V7 cuts than of V6 cuts. The stacks now take at most seven rows, and all 1,722 have seven rows of both. The M8 and M9 straps now run every 5.4 um, alternating nets, at an offset that keeps each M8 strap off the M6 straps and off the SRAMs' top and bottom edges, since pdngen drops the stacks under such a strap. Both nets now have an M8 strap in the north band, M9 gives 21 VDD and 22 VSS pins, and each edge column has two more M5 pairs.

Figures
-------

=============================== =================== ===================
figure                          run 03              run 05
=============================== =================== ===================
setup slack at SS               +26.5 ps            +23.2 ps
hold slack at FF                +5.3 ps             +5.0 ps
IR drop VDD / VSS               5.26% / 6.17%       1.77% / 1.73%
DRC markers judged              130                 0
codeword slew over 320 ps       61 pins, 401 ps     none
clock skew / latency at SS      29.7 / 327 ps       51.6 / 325 ps
port skew                       12.0 ps             23.7 ps
power (SRAMs)                   94.4 (63.0) mW      95.0 (63.0) mW
placed cells                    63,896              64,295
utilization                     67.9%               68.0%
coverage, lines / branches      100% / 99.6%        100% / 99.6%
=============================== =================== ===================

The power and drop rest on the SRAM views' 3.9 mW per macro at full rate, from typical-only views, and are estimates. The deck ran on 77 of the die's 384 windows; a second draw of windows (``--seed 2``) on the same grid also found nothing.

Own checks
----------

``make check-all`` on the same routed database passed every check: floorplan (aspect 1.500, 62.8% at floorplan), scan (16 chains of 787 to 788 flip-flops), scan shift through every chain of the routed netlist (3,200 shifts), four-state reset on the RTL and the synthesized netlist (resets of 1 and 6 cycles), SLVT share 17.1% of 64,295 cells, and shell recursion slack +19.9 ps at SS with the flow's extracted parasitics (limit 15 ps).

Left open
---------

The flow gate lists seven codeword net halves that leave M6 for 1 to 5.8 um between the columns, around the grid's via stacks (signoff/pending). The first detailed routing pass leaves seven V5 cut-spacing markers on codeword jogs, which the second pass clears, so there is little routing margin over the SRAM row. Hold slack at FF is 5.0 ps.
