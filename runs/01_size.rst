Run 01: first synthesis and the lane count
==========================================

The first full-size synthesis (commit ``b6faf4b``, ``make unit-cells``, module boundaries kept) gave 45,964 cells and 12,603 registers with ``LANES = 4``. The flat synthesis of the flow gave 45,459 cells. The plan had estimated about 59,000.

============== ====== =============== ==============
unit           copies cells per copy  cells in all
============== ====== =============== ==============
demap_lane     4      6,522           26,088
tx_frame_in    1      4,172           4,172
label_in       1      3,179           3,179
pass_through   1      2,052           2,052
llr_out        1      1,468           1,468
shell_engine   4      1,302 to 1,311  5,228
tx_symbol_out  1      842             842
config_ctrl    1      493             493
inverse_engine 4      385 to 391      1,554
rx_bits_out    1      213             213
inverse_lane   4      47              188
symbol_lane    4      19              76
reset_ctrl     1      47              47
top                   85              85
============== ====== =============== ==============

Each SRAM wrapper adds its macro and one clock gate. The demapper lanes hold more than half of the logic, as planned. The frame stores (12 transmit frames, 8 label frames) are the next largest items.

Lane count
----------

``LANES`` can take 2 or 4: it must divide 16, and 3 or 5 would need a beat gearbox on four ports and a different number of engine contexts. With four lanes the placed design holds 51,033 logic cells, 9,696 taps and 16 macros (run 02). Two lanes would halve the lanes, engines and SRAMs and give about 30,000 placed instances and 8 SRAMs, against the plan's 80,000 and 16. Four lanes come nearest, so ``LANES`` stays 4. The placed count lies below the plan's figure because the synthesized logic came out 22% smaller than its estimate. No logic was added to reach a size.
