smd_slice interface
===================

smd_slice has one clock (``clk``), one synchronous active-low reset (``rst_n``) and six valid/ready streams. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. An input's valid may fall, and its data change, before the transfer. Every output of the block is driven from a register, and every input is registered before it is used, except the three ready inputs, which steer the output registers of their own streams. The figures below are for ``LANES = 4``, the only value that is built.

Ports
-----

======================== ===== ===== ===== =================================================
port                     dir   width edge  function
======================== ===== ===== ===== =================================================
clk                      in    1     south functional and scan shift clock
rst_n                    in    1     south synchronous reset, active low
scan_enable              in    1     south scan shift enable, also the clock gates' test enable
scan_in                  in    16    south scan chain inputs
scan_out                 out   16    south scan chain outputs (tied low in RTL)
fec_tx_bits              in    48    north transmit frame beat
fec_tx_first             in    1     north set on beat 0 of a transmit frame
fec_tx_valid             in    1     north
fec_tx_ready             out   1     north
fec_label                in    48    north decoded label beat, four 12-bit labels
fec_label_first          in    1     north set on beat 0 of a label frame
fec_label_valid          in    1     north
fec_label_ready          out   1     north
fec_rx_bits              out   48    north received frame beat
fec_rx_first             out   1     north set on beat 0 of a received frame
fec_rx_valid             out   1     north
fec_rx_ready             in    1     north
fec_llr                  out   288   north LLRs of four symbols
fec_llr_valid            out   1     north
fec_llr_ready            in    1     north
dsp_sample               in    128   south equalized samples of four 4D symbols
dsp_sample_valid         in    1     south
dsp_sample_ready         out   1     south
dsp_symbol               out   48    south labels of four 4D symbols
dsp_symbol_valid         out   1     south
dsp_symbol_ready         in    1     south
pass_west_data           in    512   west  FEC codeword bus from the western slice
pass_west_valid          in    1     west
pass_east_data           out   512   east  FEC codeword bus to the eastern slice
pass_east_valid          out   1     east
======================== ===== ===== ===== =================================================

Input and output delays count from the mean clock arrival at the port registers. North ports have 285 ps, south ports 320 ps and the pass-through ports 390 ps, with a minimum of 0 ps.

Constellation and labels
------------------------

Each of the four dimensions of a 4D symbol (dimension 0 to 3: XI, XQ, YI, YQ) takes one of eight levels. Level ``i`` (0 to 7) lies at ``16 i - 56`` LSB of the 8-bit sample, so adjacent levels are one grid step of 16 LSB apart and the levels are -56, -40, -24, -8, 8, 24, 40 and 56.

The 3-bit label of level ``i`` is the Gray code ``i ^ (i >> 1)``. Its top bit is the sign (1 for a positive level). Its two low bits are the amplitude code, which is the same for both signs:

========== ============== ==========
amplitude  levels (LSB)   code
========== ============== ==========
1          -8, 8          10
3          -24, 24        11
5          -40, 40        01
7          -56, 56        00
========== ============== ==========

A symbol label has 12 bits. Dimension ``d`` occupies bits ``3d+2:3d``, with its sign at bit ``3d+2``. The amplitude pattern of a symbol is its eight amplitude-code bits, dimension 3 most significant: ``pattern[2d+1:2d]`` is the amplitude code of dimension ``d``.

The 256 patterns are sorted by energy, which is the sum of the four squared amplitudes (4 to 196), and patterns of equal energy by ascending pattern code. Ring ``r`` (0 to 3) holds positions ``64 r`` to ``64 r + 63`` of that order, with all 16 sign choices. The ring of a pattern is fixed and built into the demapper as logic. The weight of a ring is its number.

Frames
------

A frame is 192 bits carried in four 48-bit beats. Beat ``k`` carries frame bits ``48 k + 47 : 48 k``, and beat 0 is sent first with its first-beat flag set.

=========== ======================================================
bits        content
=========== ======================================================
5:0         header: kind on input, status on output
31:6        26-bit shell index, bit 6 least significant
191:32      in-ring bits of symbols 0 to 15, ten each
=========== ======================================================

Symbol ``s`` has its in-ring field at frame bits ``32 + 10 s + 9 : 32 + 10 s``. Field bits 5:0 are the index of the symbol's pattern inside its ring (0 to 63), and field bit ``6 + d`` is the sign of dimension ``d``.

Header kinds on ``fec_tx``:

====== ===================================================
kind   meaning
====== ===================================================
0      data frame, mapped to 16 symbols
1      configuration packet
2-63   reserved: the frame is consumed and dropped, and takes no store entry
====== ===================================================

Symbol and label beats (``dsp_symbol`` and ``fec_label``) carry four 12-bit symbol labels. Beat ``k`` of a frame carries symbols ``4k`` to ``4k+3``, and symbol ``4k+j`` occupies bits ``12 j + 11 : 12 j``. ``dsp_symbol`` has no frame marker. ``fec_label`` marks beat 0 with ``fec_label_first``.

Frame assembly
^^^^^^^^^^^^^^

``fec_tx`` and ``fec_label`` assemble frames by the same rules:

- After reset, beats are discarded until a beat with the first-beat flag set.
- A beat with the flag set starts a frame as its beat 0.
- Beats without the flag fill beats 1, 2 and 3 of the open frame. A beat without the flag when no frame is open is discarded.
- A beat with the flag set while beat 1, 2 or 3 is due discards the open frame whole and starts a new one, in the open frame's store entry if it had one. On ``fec_tx`` a new frame of a reserved kind frees that entry instead.

Every discarded beat is still accepted, and ready is never lowered because a beat will be discarded.

Shell mapping
-------------

A frame's 16 rings ``r_0`` to ``r_15`` have a total weight of at most 14. The count table ``T[p][w]`` has one 128-bit word for each position ``p`` (0 to 15) and remaining weight ``w`` (0 to 14), at address ``16 p + w``. Its fields are ``C0`` (bits 31:0), ``C1`` (63:32), ``C2`` (95:64) and the total ``C3`` (127:96). ``Ci`` is the number of valid ring sequences for positions ``p`` to 15 whose ring at ``p`` is at most ``i``, given the remaining weight ``w``. The default table gives ``T[0][14]`` = 34,163,200, 53,613,440, 64,049,115 and 69,302,795.

The fields of every word are non-decreasing (``C0 <= C1 <= C2 <= C3``), as counts are, and ``C3`` of ``T[0][14]`` is at least 2^26. Every field is below 2^27, which holds for any table of counts, since all valid sequences number 69,302,795. The mapper keeps the remaining index in 26 bits and the inverse engines keep 27 bits of each field and of the sum. A loaded table that breaks these rules, or under which a frame's ring ``r_p`` exceeds the remaining weight ``w`` or an inverse sum reaches 2^27, gives undefined rings and indices. A table of counts does neither.

Mapping starts with the index ``I`` = the frame's shell index and ``w = 14``. At each position ``p`` from 0 to 15:

1. ``r_p`` is the number of fields ``C0``, ``C1``, ``C2`` of ``T[p][w]`` that are at most ``I``.
2. If ``r_p > 0``, ``I`` decreases by field ``C(r_p - 1)``.
3. ``w`` decreases by ``r_p``.

Symbol ``s`` then has ring ``r_s``. Its pattern is forward codebook word ``F[64 r_s + index_s]`` bits 7:0, where ``index_s`` is in-ring field bits 5:0, and its label is built from that pattern and the in-ring field's four sign bits. Bits 31:8 of a forward codebook word are not used.

Demapping
---------

``dsp_sample`` carries four symbols. Symbol ``j`` occupies bits ``32 j + 31 : 32 j``, and its dimension ``d`` is the signed byte at ``32 j + 8 d + 7 : 32 j + 8 d``. ``fec_llr`` beat ``n`` belongs to ``dsp_sample`` beat ``n``, and symbol ``j``'s LLR of label bit ``k`` (0 to 11) is the signed 6-bit value at ``72 j + 6 k + 5 : 72 j + 6 k``.

For each dimension with sample ``y``:

- The nearest level is ``a = (y + 64) >> 4``, clamped to 0 to 7 (the shift is arithmetic).
- The second level is 1 when ``a = 0``, 6 when ``a = 7``, and otherwise ``a + 1`` if bit 3 of ``y + 64`` is set, else ``a - 1``.

The 16 candidates choose the nearest or the second level in each dimension. Candidate metric:

``M = sum over d of (y_d - level_d)^2 + P[ring]``

where ``level_d`` is the chosen level in LSB, ``ring`` is the ring of the candidate's amplitude pattern, and ``P[0..3]`` are the 12-bit unsigned ring priors. Metrics are exact (at most 16 bits).

For label bit ``k`` of dimension ``d = k / 3``:

- If both levels of dimension ``d`` have the same value ``v`` in bit ``k``, the LLR is +31 for ``v = 0`` and -31 for ``v = 1``.
- Otherwise ``D = min M over candidates whose bit k is 1 - min M over candidates whose bit k is 0``. The LLR is ``D >>> S`` (arithmetic shift right by the LLR shift ``S``, 0 to 15, which truncates toward minus infinity), saturated to -31 to +31.

A positive LLR favors 0. The range is symmetric, so every LLR has its negation in six bits and reads as a sign and a five-bit magnitude. -32 (``6'b100000``) is never output. Release 1.0 saturated to -32 to +31 and gave -32 in three cases: a shifted difference below -32, a shifted difference of exactly -32, and a bit that both levels share with ``v = 1``. Release 1.1 gives -31 in these cases and is otherwise unchanged.

Inverse mapping
---------------

``fec_label`` frames carry the decoded labels of 16 symbols in the layout of ``dsp_symbol``. For each label, the inverse codebook word ``V[pattern]`` gives the ring (bits 7:6) and the in-ring index (bits 5:0). Bits 31:8 are not used.

Starting from ``I = 0`` and ``w = 14``, at each position ``p`` from 0 to 15:

1. If ``r_p > w``, the frame is flagged over the cap, and ``w`` is 0 for every later position. Nothing is added at this position.
2. Otherwise, if ``r_p > 0``, ``I`` increases by field ``C(r_p - 1)`` of ``T[p][w]``, and ``w`` decreases by ``r_p``.

Each position reads ``T[p][w]`` with the weight in force at that position, so every read is inside the table.

The received frame on ``fec_rx`` has the status header, ``I`` bits 25:0 as its shell index, and the in-ring fields of the 16 symbols (index from the inverse codebook, signs from the labels).

====== =========================================================================
status meaning
====== =========================================================================
bit 0  over the cap: the rings weigh more than 14
bit 1  index error: not over the cap, and ``I`` is at least 2^26
bit 2  sequence bit: 0 in the first frame after reset, else the inverse of the frame before
5:3    zero
====== =========================================================================

A frame with status bit 0 carries the index accumulated before its first over-cap position. A frame with status bit 1 carries ``I`` bits 25:0. No frame that the mapper sends with the default tables is flagged.

Flagged frames take part in the sequence like any other frame.

Configuration packets
---------------------

A configuration packet is a ``fec_tx`` frame of kind 1.

=========== ===============================================================
bits        field
=========== ===============================================================
5:0         kind, 1
9:6         target
17:10       address (tables)
31:18       ignored
159:32      data
191:160     ignored
=========== ===============================================================

====== ======================== ====================================== ========================================
target table or register        data used                              readers that must be idle
====== ======================== ====================================== ========================================
0      count table word         data[127:0]                            shell engines, inverse engines
1      forward codebook word    data[31:0]                             shell engines' frames, symbol lanes
2      inverse codebook word    data[31:0]                             label assembly, inverse lanes
3      ring priors              ``P[r]`` = data[16 r + 11 : 16 r]       demapper lanes
4      LLR shift                ``S`` = data[3:0]                      demapper lanes
5-15   reserved                 none; the packet is consumed            none
====== ======================== ====================================== ========================================

Every copy of a table (eight count tables, four forward and four inverse codebooks) receives the same write in the same cycle.

Order of a packet against traffic:

- A packet waits at the head of the transmit frame store. Data frames ahead of it are mapped with the old contents, and frames behind it with the new contents.
- For targets 0 and 2, ``fec_label_ready`` is lowered at the next label frame boundary (at once if no label frame is open). Label frames accepted before that use the old contents, later ones the new.
- For targets 3 and 4, ``dsp_sample_ready`` is lowered at once. For a packet whose beat 3 is taken in cycle ``t`` and that finds every earlier transmit frame handled, it is low from cycle ``t + 4`` until the write is done. Sample beats accepted before that use the old values, later ones the new.
- The other receive stream stays open during the drain, so a decoder that needs LLRs to release labels, or labels to take LLRs, never waits on the packet.
- The write takes place once every reader of the target is empty, and no read of the target can meet it. The ports then reopen. After a count-table write, each shell engine reads ``T[0][14]`` again before any transmit frame is taken.

A packet for a table address that traffic never reads is written like any other. Traffic must not start before every address that it reads has been written.

Label port during a drain
^^^^^^^^^^^^^^^^^^^^^^^^^

When a packet for target 0 or 2 finds every earlier transmit frame handled (the last symbol beat of a data frame sent after them has left on ``dsp_symbol``), its close takes effect three cycles after the handshake of its beat 3. With beat 3 in cycle ``t`` and no label frame open, ``fec_label_ready`` is low from cycle ``t + 4`` until the write is done.

A label frame that is open when the close takes effect is accepted whole, and its received frame uses the old contents. A first beat taken while beat 1, 2 or 3 of that frame is due restarts it, and the new frame is accepted whole with the old contents. ``fec_label_ready`` stays high while beat 1 or 2 of that frame is due, and in the cycle after beat 2 is taken. While beat 3 is due after that, it is never low in two cycles in a row, but it can be low in every other cycle, because the port does not yet know whether the beat taken in the cycle before was beat 3. It is low from the cycle after beat 3 until the write is done.

A first beat taken in cycle ``t + 3``, the cycle in which the close takes effect, opens such a frame. ``fec_label_ready`` is then low in cycle ``t + 4`` only, and high again from cycle ``t + 5`` under the rules above. A sender that offers beats 1 to 3 without gaps sees this one low cycle and no other before beat 3 is taken. No beat is lost or repeated, and the received frame is the one that the old contents give, as for any frame accepted before the close. A first beat offered in cycle ``t + 4`` or later waits until the port reopens, and its frame uses the new contents.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``. Let ``n`` be the first cycle at whose end it is sampled low, and ``m`` the first cycle at whose end it is sampled high again.

- Every ready and valid output but ``pass_east_valid`` is low from cycle ``n + 2`` to cycle ``m + 1``.
- Input transfers in cycles ``n`` and ``n + 1`` are accepted and lost. Output transfers in those cycles complete.
- Reset clears every pipeline, queue, frame store, context and register, including the ring priors (0) and the LLR shift (0). SRAM contents are kept.
- ``fec_label_ready`` is high from cycle ``m + 3``, and ``dsp_sample_ready`` from ``m + 3`` in every cycle after one in which ``fec_llr_ready`` was high. ``fec_tx_ready`` is high from cycle ``m + 5``, after each shell engine has read ``T[0][14]`` again.
- The pass-through registers are not reset, and the codeword bus passes in every cycle, in reset too.

The minimum reset length is one cycle: ``rst_n`` low at one rising edge of ``clk`` resets the whole block. A frame that was partly sent on ``fec_tx`` or ``fec_label`` when reset came is discarded by the frame assembly rules, and the senders' next beat 0 starts a new frame.

Reset restarts the sequence bit of ``fec_rx``. The first frame whose beat 0 is transferred after cycle ``n + 1`` has 0, also when reset cut the frame before it after its beat 0 or cleared a beat 0 that was waiting for ``fec_rx_ready``.

Flow control and throughput
---------------------------

Each stream carries one beat per cycle when its source is valid and its sink ready in every cycle, so each direction carries four symbols per cycle. Once an output's valid is high it stays high, with its data unchanged, until the transfer, except in reset. While an output's valid is low outside reset, its data holds its last value.

- ``fec_tx_ready`` depends only on the space of the transmit frame store (12 frames), never on engine state. With one entry free it can be low in every other cycle.
- ``fec_label_ready`` depends on the space of the label frame store (8 frames) and on a configuration drain. It is high while beat 1 or 2 of an open frame is due, except in the cycle after a first beat taken while beat 3 was due. While beat 3 of a frame that takes the store's last entry is due, it can be low in every other cycle, as during a drain (section Label port during a drain).
- ``dsp_sample_ready`` depends on the demapper stall, which follows ``fec_llr_ready`` one cycle late, and on a configuration drain.

Transmit latency, from the handshake of a data frame's beat 3 to the handshake of its last symbol beat, is 36 cycles when its four beats are taken in consecutive cycles, with ``dsp_symbol_ready`` high and no configuration packet ahead of the frame in the transmit frame store. A frame whose later beats come late leaves 39 cycles after its beat 0, but no sooner than 7 cycles after its beat 3. A frame that replaces a discarded data frame or packet leaves one cycle later, and so does each data frame that follows it on ``fec_tx`` with no idle cycle, reserved frame or stray beat (a beat without the flag while no frame is open) between. A frame behind a packet waits until the packet has been written. Frames of a reserved kind delay no other frame, but any first beat that discards an open frame holds back by one cycle the dispatch of an older frame that could leave in that cycle. Every frame sees the same latency in sustained traffic, so the symbol stream has no gaps.

Receive latency, from the handshake of a sample beat on ``dsp_sample`` to the handshake of its LLR beat on ``fec_llr``, is 9 cycles with ``fec_llr_ready`` high. LLR beats leave in the order of their sample beats, and ``fec_llr_ready`` low holds the demapper without dropping a beat.

Codeword pass-through
---------------------

``pass_east_valid`` equals ``pass_west_valid`` two cycles earlier. ``pass_east_data`` equals the ``pass_west_data`` of the last cycle, two or more cycles back, in which ``pass_west_valid`` was high, because each stage loads its data only with a valid word. Before the first valid word the data is unknown.

Scan
----

``scan_enable`` high shifts the 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, and forces every clock gate open. The SRAMs are outside the chains. A shift can write any SRAM word, so the tables must be loaded again after it. Chains are balanced within one flip-flop and inserted after synthesis. Scan chain flip-flops are plain muxed-D flip-flops whose output may be inverted along a chain.
