Run 09: release 1.1
===================

Run 09 is a clean clone of commit ``7326ec6`` built into an empty folder with ``make signoff``: the release 1.0 layout from the frozen RTL and scripts, the patched copy of the RTL, bench and model, the new synthesis, the functional ECO, its GDS and the views, then the sign-off command with signoff/smd_slice_eco.toml at the release bar (``--release``), the own checks and the views readback, 1,492 s in all. The verdict is ``SIGNOFF PASS smd_slice-eco: 31 passed; not applicable: antenna, levels, faults``, with ``frozen``, ``rebuilt`` (the committed LEF and models of release 1.1) and ``record`` (against run 08s rows) among the checks passed. signoff/pending is empty. Every own check passed. The ECO's DEF and the committed views equal those of run 08 byte for byte.

Release 1.0 was signed off again on the same commit with ``make signoff-1.0``, in a working checkout whose ``build/flow`` held the release 1.0 layout that the ECO started from (its DEF hash as recorded): ``SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults`` at the release bar, with its views equal to those under views/release_1.0 and its figures to run 07's record, and every own check passed, in 1,375 s. That run was not a clean clone.

Release 1.1 saturates the LLRs at -31 and +31 (smd_slice interface, section Demapping). Of the 12,603 registers, the 48 that hold bit 0 of an LLR get a new next state, since every other bit keeps its function: the three cases that gave -32 (100000) now give -31 (100001).

The start
---------

The ECO stage read the release 1.0 database that the frozen files rebuilt in ``build/flow`` and checked it first::

    functional eco: start build/flow/eco/smd_slice.def, sha256 aa9979145f2c3e69a1ec87582d8b1aa3c1645f1a3a5d7ac8eacf8e1da13ddbac, as recorded

That is the hash of run 07's final DEF, recorded in eco/release_1.0.sha256.

The patch
---------

The new RTL was synthesized as the release was, in 32 s. flow/eco_patch.py compared it with the start's netlist on 4,096 random patterns at every register, port and SRAM output (``scan_enable`` held low) and found the 48 LLR registers, no other. Their fan-in in the new netlist, cut at every net that Z3 proved equal to a start net or to its complement, holds 245 gates, and 8 cuts go through an inverter, so the patch has 253 cells, with 386 cuts and 507 proofs. The gates that drove only the old inputs of the 48 registers, 64 of them, were swept.

The patch against the spares within 25 um of the changed registers, the size of a spare tile (eight clusters stand there):

========= ===== ============== ===========
function  patch spares, 25 um  spares, all
========= ===== ============== ===========
AO32      94    0              0
AND4      31    0              0
OR4       31    0              0
AND5      17    0              0
OR5       16    0              0
AO21      15    0              0
OR2       5     0              0
AND3      4     0              0
OR3       3     0              0
AND2      1     0              0
AO331     1     0              0
INV       20    16             94
NAND2     12    16             94
NOR2      2     16             94
OA21      1     8              47
========= ===== ============== ===========

218 of the 253 cells have no spare of their function anywhere in the block, so the ECO could not be metal-only. The new cells went into free sites beside their logic, with every start cell locked: half within 3.1 um of the mean place of their nets' pins, 90% within 15.5 um, the farthest 27.7 um away where the demapper lanes had no free site nearer. For each of the 35 cells of a spare's function, the nearest unused spare stood 1.6 to 34.2 um from its logic (median 16.6 um), and the free site was nearer every time, so no spare was used.

Timing repair then sized the new cells and buffered the nets of the patch and its fan-in, with every start cell locked and held by dont_touch and every other net held: 23 buffers for slew and 349 for setup, no hold buffer. The worst setup slack at SS after the first route was 12.6 ps in the flow's own timing, above the 10 ps at which the stage repairs again on the extracted wires. The stage rerouted 1,188 nets whose pins changed, of which 389 had wires, and filled the rows again, which changed 857 fill cells.

Sign-off's figures of the ECO, against the start's DEF:

================ =====
figure           value
================ =====
cells_added      625
cells_removed    64
cells_resized    0
cells_moved      0
nets_rerouted    1,698
================ =====

The 625 cells are the 253 of the patch and 372 buffers. The size report counts them by their cells among the repair buffers (520) and the delay cells (105), so the block holds 69,057 placed cells with taps and SRAMs (68,496 in run 07). nets_rerouted counts also the neighbours that the router took up, the clock root's wires among them (smd_slice integration notes, section Changes in release 1.1). ``frozen`` passed on every item it keeps::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 64 changes

Proof of the change
-------------------

Sign-off's ``equiv`` (against the new synthesis) and ``rtl`` (against the patched RTL) passed on the ECO's netlist, and ``make eco-equivalence`` proved it equal to the patched RTL (``EQUIVALENT``, 24 s). The release 1.0 netlist was run once against the new RTL, with the same configuration and the start's DEF as ``files.def`` (``signoff run signoff/smd_slice_eco.toml -D eco=... --only equiv,rtl``). Both checks failed at the LLR registers alone::

    FAIL  equiv        5 of 6 items passed
            fail registers: 48 of 12603 registers' next states differ from the synthesised netlist: g_demap[0].u_demap_lane.llr_q[0], g_demap[0].u_demap_lane.llr_q[12], g_demap[0].u_demap_lane.llr_q[18], g_demap[0].u_demap_lane.llr_q[24], g_demap[0].u_demap_lane.llr_q[30] and 43 more
    FAIL  rtl          5 of 6 items passed
            fail registers: 48 of 12603 registers' next states differ from the RTL: g_demap[0].u_demap_lane.llr_q[0], ...

The 48 are ``llr_q[6 k]`` of the four lanes, bit 0 of each of their twelve LLRs. The rtl check left 229 other points undecided, as it does on every netlist of this design, and settled them by its random runs.

Timing
------

Recursion slack at SS by engine and context, from the ECO stage's reports on the start's parasitics and on the extracted ECO layout:

====== ======= ==== ============ =============
engine context ends release 1.0  release 1.1
====== ======= ==== ============ =============
0      A       101  64.8 ps      64.8 ps
0      B       101  69.5 ps      69.5 ps
0      A and B 9    53.3 ps      53.3 ps
1      A       101  55.6 ps      55.6 ps
1      B       101  57.7 ps      57.7 ps
1      A and B 9    34.9 ps      35.2 ps
2      A       101  63.7 ps      63.6 ps
2      B       101  65.1 ps      65.0 ps
2      A and B 9    50.1 ps      50.0 ps
3      A       101  57.6 ps      57.7 ps
3      B       101  60.3 ps      60.2 ps
3      A and B 9    51.1 ps      48.2 ps
====== ======= ==== ============ =============

No recursion cell changed. Engine 3's table address lost 2.9 ps, which the rerouted wires around the patch can explain; the path was not traced further. Worst slack into the 48 LLR registers, in the same reports:

========================== =========== ===========
check                      release 1.0 release 1.1
========================== =========== ===========
setup at SS                +98.6 ps    +12.6 ps
hold at FF                 +23.2 ps    +30.3 ps
========================== =========== ===========

Sign-off's worst setup path at SS is now one into the patched registers, ``u_config_ctrl.cfg_llr_shift[3]`` to ``g_demap[2].u_demap_lane.llr_q[6]``, at +25.0 ps, where release 1.0's worst was +29.0 ps elsewhere. The table above is the flow's own timing, which is more pessimistic than sign-off's on these paths; sign-off reports only the worst path of each check.

Figures
-------

=================================== ==================== ====================
figure                              run 07 (release 1.0) run 09 (release 1.1)
=================================== ==================== ====================
setup slack at SS                   +29.0 ps             +25.0 ps
hold slack at FF                    +6.8 ps              +6.8 ps
setup slack in shift at SS          +9.32 ns             +9.32 ns
recursion slack at SS (own check)   +35.3 ps             +35.6 ps
recursion slack, sign-off SPEF      +37.9 ps             +38.1 ps
register skew / latency at SS       41.9 / 315 ps        42.0 / 316 ps
port skew at SS                     16.4 ps              16.6 ps
clock slew at TT                    26.6 ps              27.0 ps
placed cells (sign-off count)       58,769               59,330
cell area                           9,517 um2            9,575 um2
SLVT share                          22.3%                22.8%
wire length                         595,458 um           610,486 um
power at TT (SRAMs)                 95.9 (63.0) mW       96.0 (63.0) mW
IR drop VDD / VSS                   2.12% / 2.07%        2.12% / 2.08%
DRC markers judged                  0                    0
router markers                      0                    0
pending rows                        0                    0
=================================== ==================== ====================

The wire length grew by 2.5%, more than the patch's own nets, because the router also rerouted neighbours of the new cells. The power and drop rest on the SRAM views' 3.9 mW per macro, from typical-only views, and are estimates. The deck ran on 77 of the die's 384 windows.

Lines of the run::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 64 changes
    PASS  rebuilt      3 of 3 items passed
            views/smd_slice_SS.lib 0 entries differ from build/eco/views/smd_slice_SS.lib
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.025009 ns (at least 0), u_config_ctrl.cfg_llr_shift[3]$_DFF_P_/QN to g_demap[2].u_demap_lane.llr_q[6]$_DFF_P_/D
            hold/func/FF 0.006841 ns (at least 0), u_pass_through.g_slice[1].east_stage[29]$_DFF_P_/QN to u_pass_through.g_slice[1].east_stage[30]$_DFF_P_/SI
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk 0.01663 ns (at most 0.03545), 0 of 1703 port registers over
            slew/func/TT 26.955 ps (at most 60), 0 of 12603 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD 2.1201 % (at most 3), 14.8 mV
            drop/VSS 2.0763 % (at most 3), 14.5 mV
    PASS  record       17 of 17 items passed
    SIGNOFF PASS smd_slice-eco: 31 passed; not applicable: antenna, levels, faults

    floorplan check: PASS (aspect 1.500, utilization 62.8 % at floorplan, 16 macros, 513 codeword pin pairs)
    scan check: PASS (12603 flops in 16 chains of 787 to 788, 47 spare flops and 47 spare clock gates tied off the chains)
    scan shift check: PASS (16 chains of 788 flops at most, 3200 shifts)
    SLVT share check: PASS (22.8 % of 59330 logic cells, limit 25 %)
    recursion slack check: PASS (worst setup slack 35.6 ps at SS, limit 15.0 ps)
    views readback: worst figures within 1.0 ps of the block's own timing at SS and FF, no port optimistic

The four-state reset check passed on the patched RTL and the new synthesis, after resets of one and six cycles. The views readback found the reference pins of sign-off in every SDC view (``u_tx_frame_in.g_entry[3].g_beat[1].slot_q[42]$_DFF_P_/CLK`` at SS and ``g_demap[3].u_demap_lane.flip_5q[0]$_DFF_P_/CLK`` at FF) and no file read from outside the views.

Not checked: the ECO's spare path (a metal-only change on spares) was not exercised, since the spares could not hold the patch; the stage stops rather than take that path. The wire delay of the twelve farthest patch cells was read once on the layout in a separate session (design review row C3), not by a check.
