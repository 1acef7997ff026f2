smd_slice design review
=======================

The plan was reviewed against the requirements before design work, and later by a second reading of the plan. The last row of the second reading is a change that layout called for, reviewed the same way. Each row gives the failing case as found, its severity, the fix that the design carries, and the test or run that covers it, with its outcome. Bench runs are named by their ``+test`` argument (see the smd_slice verification document), and layout runs by their record in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The kit's SRAM models OR each write into the old word, so a table load from an unknown array reads back unknown, and an unknown address then fills the whole array with unknowns.
     - high
     - Own SRAM models with a plain write in every simulation and as the macros' sign-off models. Wrappers hold ``ce_in`` low unless an access with a known address is requested.
     - Every bench run loads its tables by packets first; the four-state reset check loads all tables and maps a first frame as the model does. Passed.
   * - O2
     - A ready rule tied to context state slips one cycle every 12 frames (3.92 symbols per cycle).
     - high
     - ``fec_tx_ready`` depends only on the frame store's space.
     - ``workload``: 4.000 symbols per cycle on every output stream (locked goal). Passed.
   * - O3
     - A context B result reaches the output one cycle late, and the latency table was one cycle short.
     - low
     - Every frame is released exactly 33 cycles after dispatch, so all frames see 36 cycles and the stream has no gaps.
     - ``workload``: 36 cycles for all 1,001 frames (locked goal at most 39); ``stalls`` checks both slot parities. Passed.
   * - L1
     - The prefetched ``T[0][14]`` is stale after a table load.
     - high
     - Root word re-read after reset and after every count-table write; no dispatch until it is registered.
     - ``config``: a table whose ``T[0][14]`` differs between two bursts, with a frame in the first cycle after reopening. Passed.
   * - L2
     - A context could release its result before beat 3 has arrived when the source stalls for longer than the recursion.
     - high
     - The result is released only with beat 3 in the store.
     - ``stalls``: stalls of up to 60 cycles inside frames. Passed.
   * - L3
     - A reset of the block alone leaves the framed inputs misaligned.
     - high
     - First-beat flags on ``fec_tx``, ``fec_label`` and ``fec_rx``; assembly discards beats until a first beat; a first beat mid-frame restarts the frame.
     - ``reset`` (one-cycle resets mid-frame with the senders running) and ``errors`` (misplaced first beats). Passed.
   * - L4
     - A codebook write could land inside a label frame or while a transmit frame waits for its codebook read.
     - medium
     - Labels close at a frame boundary, and the write waits until every reader of the target is empty.
     - ``config``: packets with a label frame half in and with the symbol output stalled mid-frame. Passed.
   * - L5
     - Labels of weight 14 can rebuild an index of 2^26 or more, and all-3 rings read outside the table.
     - medium
     - Status bit 1 for an index of 2^26 or more; weight held at 0 from the first over-cap position.
     - ``errors``: labels over the cap and rings 3, 3, 3, 3, 2 then eleven 0 (index 69,302,794). Passed.
   * - B1
     - Two stacked 42 um codebooks do not fit a lane column.
     - high
     - The two codebooks sit side by side in x.
     - Floorplan check (macros inside the core, no overlap, R0 or MY only) and the placed picture. Passed.
   * - B2
     - A 12 um engine channel is too dense, and repeaters on the codeword bus take the SRAM pins' tracks.
     - medium
     - 16 um channels, no repeaters on the codeword bus, one inverter per bit at stage 1.
     - Floorplan check (channel widths): passed. Channel density after routing: 51% to 55%. Codeword slew in sign-off: failed in run 03 (61 pins over 320 ps), then passed with one repeater per bit (R4).
   * - B3
     - Macro power for the drop analysis would be counted twice.
     - low
     - The drop analysis uses the SRAM views' power alone, marked as an estimate.
     - Sign-off power and drop (run 03): SRAMs 63.0 of 94.4 mW, no macro power added. Drop failed (6.2%), listed in signoff/pending.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A packet for a ring prior closes both receive inputs. A decoder that needs LLRs before it can send labels, or labels before it can take LLRs, then never lets the drain finish.
     - high
     - Only the receive input that feeds the target's readers is closed: labels for targets 0 and 2, samples for 3 and 4.
     - ``config``: samples keep flowing during a label-side drain and release a half label frame; labels keep flowing during a sample-side drain. Passed.
   * - R2
     - The plan placed the levels 32 LSB apart, while the requirement gives one grid step per 16 LSB, so a sample at the outer level 56 was demapped as amplitude 3.
     - high
     - Levels at ``16 i - 56``, nearest level ``(y + 64) >> 4`` clamped, metrics widened to 16 bits.
     - ``errors`` (extreme samples -128 and 127, shared-bit saturation) and every demapper run against the model. Passed.
   * - R3
     - A transmit frame interrupted by a first beat may already be in an engine, and no rule released its context.
     - medium
     - The interrupted frame's context is cleared, the round robin position stays, and the replacement's first decision uses the root word.
     - ``errors``: first beats 0 to 60 cycles after a lone beat 0, around every context's last decision. Passed.
   * - R4
     - The plan's codeword bus has no repeater. Under the sign-off extraction a 220 um minimum-width M6 run with its neighbors' coupling at the far end reaches about 400 ps of slew at stage 2, over the 320 ps limit (61 bits in run 03).
     - high
     - One BUFx6f per bit in the gap between the two middle table pairs, which holds no SRAM pins. Wider or spaced wires need more M6 tracks than the row has free.
     - Sign-off electrical and slack after the change: no slew over the limit, worst 131 ps, setup +16.3 ps, hold +2.7 ps, the bus on M6 alone between its pins.
