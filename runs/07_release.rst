Run 07: release 1.0
===================

Run 07 is a clean clone of commit ``adc3f55`` built into an empty folder with ``make signoff``: synthesis to GDS and the views in about four minutes, then the sign-off command at the release bar (``--release``), the own checks and the views readback, 1,542 s in all. The verdict is ``SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults``. The committed LEF and timing models equal the ones the run built (``rebuilt``), the figures lie within 2% of runs/signoff.csv of run 06 (``record``), and signoff/pending is empty. Every own check passed. ``make record`` on the same build then renewed runs/signoff.csv.

Two changes separate it from run 06. The east codeword pins had reached 1 nm past the die, and are now 70 nm deep and inside it. The clock tree stage puts one BUFx12 ahead of an SRAM clock pin that the tree leaves more than 12 ps early against its own unit's registers, which nine SRAMs took. The first routing pass left no marker.

Figures
-------

=================================== ==================== ====================
figure                              run 05               run 07
=================================== ==================== ====================
setup slack at SS                   +23.2 ps             +29.0 ps
hold slack at FF                    +5.0 ps              +6.8 ps
setup slack in shift at SS          +9.31 ns             +9.32 ns
recursion slack at SS (own check)   +19.9 ps             +35.3 ps
recursion slack, sign-off SPEF      n/a                  +37.9 ps
register skew / latency at SS       51.6 / 325 ps        41.9 / 315 ps
port skew at SS                     23.7 ps              16.4 ps
clock slew at TT                    41.1 ps              26.6 ps
delay cells                         9,892                3,949
codeword halves off M6 over 1 um    7                    0
first routing pass markers          7                    0
codeword pairs at equal heights     169 of 512           512 of 512, and valid
spare cells                         none                 658
placed cells (sign-off count)       64,295               58,769
placed cells with taps (size report) n/a                 68,496
cell area                           9,785 um2            9,517 um2
SLVT share                          17.1%                22.3%
power at TT (SRAMs)                 95.0 (63.0) mW       95.9 (63.0) mW
IR drop VDD / VSS                   1.77% / 1.73%        2.12% / 2.07%
DRC markers judged                  0                    0
pending rows                        1                    0
=================================== ==================== ====================

The delay cells fell mostly on the scan links, which the chains stitched by clock tree leaf no longer need (runs/06_closure.rst has the count by class). The hold slack at FF is the block's worst, and it also bounds how far the mean clock arrivals of two abutted slices may differ (smd_slice integration notes). The power and drop rest on the SRAM views' 3.9 mW per macro, from typical-only views, and are estimates. The deck ran on 77 of the die's 384 windows.

Lines of the run::

    PASS  rebuilt      3 of 3 items passed
            views/smd_slice_SS.lib 0 entries differ from build/flow/views/smd_slice_SS.lib
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk 0.016409 ns (at most 0.03545), 0 of 1703 port registers over
            slew/func/TT 26.612 ps (at most 60), 0 of 12603 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD 2.1204 % (at most 3), 14.8 mV
            drop/VSS 2.0749 % (at most 3), 14.5 mV
    PASS  record       17 of 17 items passed
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    floorplan check: PASS (aspect 1.500, utilization 62.8 % at floorplan, 16 macros, 513 codeword pin pairs)
    scan check: PASS (12603 flops in 16 chains of 787 to 788, 47 spare flops and 47 spare clock gates tied off the chains)
    scan shift check: PASS (16 chains of 788 flops at most, 3200 shifts)
    SLVT share check: PASS (22.3 % of 58769 logic cells, limit 25 %)
    recursion slack check: PASS (worst setup slack 35.3 ps at SS, limit 15.0 ps)
    views readback: worst figures within 1.0 ps of the block's own timing at SS and FF, no port optimistic

The four-state reset check passed on the RTL and the synthesized netlist, after resets of one and six cycles.

Views readback
--------------

====== ================= ========== ========== ======= ========== ===========
corner figure            model (ps) block (ps) worst   optimistic pessimistic
====== ================= ========== ========== ======= ========== ===========
SS     input setup       26.86      26.78      0.08    -0.17      0.28
SS     input hold        259.51     259.69     -0.18   -0.26      4.41
SS     output delay max  585.41     585.16     0.25    -0.20      0.45
SS     output delay min  357.88     358.10     -0.22   0.00       0.58
FF     input setup       -1.06      -1.07      0.01    -0.13      0.12
FF     input hold        151.43     151.30     0.13    -0.08      2.29
FF     output delay max  345.06     344.75     0.31    0.00       0.49
FF     output delay min  213.42     213.50     -0.08   -0.07      0.25
====== ================= ========== ========== ======= ========== ===========

Two input ports are pessimistic by more than 1 ps in the hold models, ``dsp_symbol_ready`` (4.41 ps at SS, 2.29 at FF) and ``fec_rx_ready`` (3.74 and 2.20 ps), where the layout tool that writes the models times the last gate of the path more slowly than OpenSTA. The SS figure comes within 0.6 ps of the check's 5 ps bound.

CI
--

A clean clone of the same commit passed ``.ci/run`` with an empty ``HOME``, the equivalence job included (tools/README.rst names its tool). Its ``build/`` link pointed to a new folder with 0 entries at the start::

    start: 2026-12-23 04:08:33 UTC
    8 passed, 0 failed
    time: 448 s

It ran beside the release run. Run 06's commit had passed it in 617 s.

Left open
---------

The spare cells have not been used in a trial ECO, so design review rows C3 and C4 stay uncovered, and a gate added on the shell recursion from a spare reaches only about 40% of an engine channel within the margin. The timing models cover mode func at SS and FF, with no model of shift, of TT, or of power. No top level has routed to the LEF abstract.
