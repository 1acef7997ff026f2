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

Closure reading
---------------

Four changes of the closure work altered the floorplan or the layout's structure: the codeword tracks (R5), the codeword pins for abutment (R6), the clock tree and scan order (R7) and the spare cells (R8). The changed plan was read by a reviewer who had no part in it and got only the requirements and the specification, and whose findings are C1 to C7. Runs are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5
     - Run 05: seven codeword net halves left M6 for 1 to 5.8 um around the grid's M5 to M8 via stacks over the SRAM row, and the first routing pass left seven V5 cut-spacing markers on codeword jogs. The pins sat on any track, and about a sixth of the row's tracks pass a stack landing.
     - medium
     - Each bit takes an M6 track that no grid shape comes near (1,048 of 1,311 are clear), and its driver, repeater and stage 2 register are fixed in the cell row of that track. Markers left after a routing pass take up the nets around them for another pass.
     - Flow gate (codeword rule, now clipped to the window between the columns) and router markers in runs 06 and 07.
   * - R6
     - Run 05: the pins of 343 of the 512 codeword bits stood at different heights on the west and east edges, so abutted slices could not join pin to pin.
     - medium
     - Both pins of a bit lie on the bit's track, in bit order from the bottom with the valid on top.
     - Floorplan check (513 pairs, equal heights, bit order, no adjacent bits, every pin inside the die) in run 07. It fails on a pin one track off, and on the east pins of run 06, which reached 1 nm past the die.
   * - R7
     - Run 05: register skew at SS of 51.6 ps, port skew of 23.7 ps, and 9,892 delay cells, 5,831 of them on scan links between flip-flops of different leaves. Timing repair on global routes had moved 71 tree cells off sagging rails, up to 43 um from their registers.
     - medium
     - Leaves of at most 16 sinks within 30 um, one more buffer on a leaf left over 12 ps early, tree cells, clock gates and their first registers fixed once built, chains stitched again leaf by leaf after the tree.
     - Sign-off clocks and hold at FF in runs 06 and 07, and the delay cells by class (runs/06_closure.rst).
   * - R8
     - The plan called for spare cells for metal-only changes, and the layout had none.
     - medium
     - 47 clusters of 14 cells on a 23 x 26 um tile grid, inputs tied, outputs open, fixed, the flip-flop off the clock and the chains.
     - Scan check (spares counted apart), structure, equivalence and the size report of run 07 (658 spare cells).
   * - C1
     - Abutted slices: slice N's stage 2 drives slice N+1's stage 1 pin to pin. With the 5% derates and 8 ps of hold uncertainty at FF the link fails hold by 4 to 30 ps unless the block adds delay behind its west pins.
     - high
     - None needed in the block: the port budgets give every input a minimum delay of 0 from the mean clock arrival of the port registers, so the block adds the delay itself (about 25 ps of delay cells a bit at FF), and a slice's east output leaves no earlier than clock-to-output after that mean. The integration notes state that the top must keep the slices' mean clock arrivals within the block's hold slack of each other.
     - Sign-off hold at FF with the locked minimum delays (run 07), and the input hold cells by class in runs/06_closure.rst.
   * - C2
     - An SRAM clock pin may arrive up to 25 ps before its engine's read registers, which takes more than the recursion's 15 ps margin.
     - medium
     - The clock tree stage puts one BUFx12 ahead of an SRAM clock pin left more than 12 ps early against its unit's registers (nine SRAMs in run 07). The recursion check times the path with the SRAM's own clock arrival, and the route and ECO stages repair the recursion against its margin.
     - Recursion slack check after routing in run 07, and the recursion report on sign-off's parasitics.
   * - C3
     - A gate inserted from a spare 12 um away adds about 20 ps of wire there and back, more than the recursion's 15 ps; only about 40% of an engine channel lies within the 8 um that the margin allows.
     - medium
     - The specification states the reach and that the margin covers resizing and swaps, and an inserted gate only near a cluster. No cluster was added at the recursion logic.
     - Partly covered by run 13: release 1.3's metal-only ECO put 12 spares to use, on clusters 5.7 to 11.1 um from their logic, and none on the recursion, whose slack is unchanged. The spares' reach off the recursion is shown; a gate inserted on the recursion from a spare is still untried. The ECO of release 1.1 (run 09) left the recursion alone and used no spare. Its 35 gates of a spare's function (inverters, NAND2, NOR2, OA21) found free sites 0.05 to 23.9 um from their logic, and the nearest unused spare of the same function stood 1.6 to 34.2 um away (median 16.6 um), never nearer. The 218 others have no spare of their function. Of the twelve patch cells placed farthest from their logic, 16 to 28 um, ten saw 6 to 12 ps of wire delay at SS into the input of the worst path through them, after repair had buffered their nets, in line with the estimate above.
   * - C4
     - A fix that uses the spare flip-flop leaves a functional flip-flop off every chain, and a spare clock gate with its test enable tied low holds its registers during shift.
     - medium
     - The specification gives the metal-only procedure: the flip-flop takes one link of a nearby chain, and SE and the gate's test enable move to ``scan_enable``.
     - Covered by run 13 for the flip-flop: release 1.3's sequence register is the spare flip-flop of cluster 38, joined by metal alone to chain 12 (787 to 788 flip-flops, the chains 787 to 788) with its SE on a ``scan_enable`` branch, and the scan check and the shift simulation pass. No spare clock gate was used, so its test enable is still untried.
   * - C5
     - The clear-track count could not be recomputed from the plan's figures, and a lower count would put some bits on adjacent tracks.
     - low
     - The specification says the count comes from the grid's own shapes, and the floorplan check fails two bits on adjacent tracks.
     - Floorplan check in run 07. It fails on a pin moved next to its neighbour.
   * - C6
     - The scan flip-flops have only QN, so each codeword bit passes three inversions and needs a fourth cell that the plan did not name.
     - low
     - The specification names the INVx1 after stage 2 and places it with the port buffer in the bit's row.
     - Equivalence of the final netlist with the RTL (sign-off and the equivalence job) in run 07.
   * - C7
     - The reason given for leaving the spare flip-flop without dont_touch did not hold for a flip-flop whose clock is tied.
     - low
     - The specification gives the reason as the tree builder's behaviour with any dont_touch flip-flop, and states that repair leaves the unloaded cell in place.
     - Size report of run 07: all 658 spare cells present after the ECO stage.

Power re-spin
-------------

Release 1.2 changed the clocking and the codeword drivers for power: a clock gate ahead of each SRAM, a clock tree of buffers sized to their loads, and smaller codeword drivers and repeaters (smd_slice specification, sections Units, Clocking and Floorplan). The changes were read by a reviewer who had no part in them and got the requirements, the specification, the interface and the changed files, and worked the cases through with figures from the kit's Liberty. The cases that showed no fault were the gate's enable setup at SS (it comes from registers, never from the ring select, with 55 to 71 ps of setup), its hold at FF, a table write, a read in the cycle after a write, reset, scan shift and capture, and every consumer of ``read_data``, each of which takes it only in the cycle after an access.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The macro's clock pin is 25 fF. An ICGx1 driving it alone gives a slew of 385 ps at SS and delays it by 194 ps, far outside the macro's 227 ps limit and the 25 ps balance with its unit's registers.
     - high
     - The tree builder puts a buffer on every gated net, this one too: each SRAM gate drives one BUFx12 that drives the macro. The clock tree stage now stops if an SRAM's clock pin has no buffer ahead of it, and its 25 ps balance check stands. The specification says so.
     - Clock tree stage of run 11 (16 BUFx12 behind the 16 gates) and the sign-off clocks and electrical checks of run 11. Passed.
   * - P2
     - A leaf of 16 clock-gate pins (2.19 fF each) and 12 fF of wire on a BUFx4 has a slew of about 94 ps at TT, over the 60 ps clock slew limit. The flow sets the builder no slew target.
     - medium
     - The builder sizes each buffer to its load from the list, and 68 leaves of run 11 are BUFx12 and 336 BUFx6f. The specification's sentence is limited to leaves of flip-flops.
     - Sign-off clocks check of run 11: clock slew at TT within 60 ps on every clock pin. Passed. No target was given to the builder.
   * - P3
     - At the specification's full rate every SRAM is accessed in about 98% of cycles, so the gates save about 1 mW there. The 34 mW saving comes from the bench workload's cycles without an access (56%), mostly its table loads.
     - medium
     - The specification, the integration notes and the README give the saving with its cause, the SRAMs' power at full rate and the block's power with the SRAMs at the requirements' figures.
     - Stated in run 10 and the integration notes, section Power. Run 13 measured the sustained part of the workload alone (signoff/smd_slice_sustained.toml): 115.4 mW, SRAMs 62.1 mW, each macro accessed in 93 to 100% of its cycles, and a static drop of 3.30% on VSS, above the 3% limit, where the whole workload gives 1.90%. Release 1.2's estimate of about 90 mW was low. Open: the drop at the sustained rate with the views' SRAM power.
   * - P4
     - The gated macro sees no clock edge without ``ce_in``, so its model's branch that leaves ``rd_out`` unknown after an idle cycle is never reached, and a consumer that read ``rd_out`` a cycle late would pass the bench.
     - low
     - None in the design: no consumer reads it late. The testbench is locked for this release, so no checker was bound to the wrappers.
     - The SRAM models hold the read word on ``rd_out`` until the macro's next clock edge, as the macro behind its clock gate does, so a consumer that takes it late is no longer caught by them. Open: no check binds a late consumer.
   * - P5
     - The specification's worst codeword slew (131 ps) was that of the INVx8 and BUFx6f. With INVx4 and BUFx4 the reviewer's estimate is about 160 ps at SS, within the flip-flops' 320 ps.
     - low
     - The specification gives the slew of the new cells from the extracted layout.
     - Sign-off electrical check of run 11. Passed.

Release 1.3 added the sequence bit on ``fec_rx`` as a metal-only ECO on release 1.2's layout (smd_slice specification, section Metal-only ECO stage). A reviewer who had no part in it got the interface, the specification, the RTL, the ECO scripts and the release build's netlist and reports, and worked the cases through: the bit across a one-cycle reset, a reset in mid-frame, a reset with beat 0 waiting on ``fec_rx_ready`` and back-to-back resets, flagged frames, the gate-level mapping against the RTL, the rebuilt OA331 over all eight input combinations, the scan link (SE from ``scan_enable``, SI through the spare buffer, chain 12 of 788 and no longer inverting) and the clock leaf (ungated). None showed a fault. The reviewer also ran the four-state reset check and all nine bench runs on the ECO's netlist without delays, which passed, and two broken copies of that netlist, which failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ECO stage takes a chain link on any chain that stays within two flip-flops of the shortest once it is one longer, with a 5 um penalty on chains longer than the shortest. If the nearest link on a 787-flop chain were more than 5 um farther than one on a 788-flop chain, the chains would end up 787 to 789, which the scan check (balance within one) fails.
     - low
     - Release 1.3 took chain 12, of 787 flip-flops. Release 1.4's stage takes a link only on a chain of the shortest length, so the chains stay within one flip-flop (review row G1 bounds its distance).
     - A scratch change on release 1.4's layout joined ``spare_44_sdfh`` to chain 8 (787 to 788, run 14). The scan check of run 15 (16 chains of 787 to 788).
   * - S2
     - The stage measures a cluster's distance from its tie-low cell, and its change report each spare's own distance: cluster 44 is 8.5 um from ``bits_q[2]`` in the log and its AO22 6.7 um in the report.
     - low
     - The specification says that a cluster's place is its tie-low cell's. Run 12 quotes both figures with their meaning.
     - Run 13's stage log and change report.
   * - S3
     - The comment in flow/metal_eco_readback.tcl says that the adder's carry takes the XOR2's slower input. In one point of the SS tables of the SLVT XOR2 pin B is not slower on every arc (under 1 ps either way).
     - low
     - None: the readback, which judges the result, passes on the routed layout, with every margin between -0.28 and 0.50 ps.
     - Views readback of run 13. Passed.

Full-rate grid
--------------

Release 1.4 judges power and drop at full rate and adds two M5 pairs to each engine channel (smd_slice specification, section Power). A reviewer who had no part in it got the requirements, the specification's Floorplan, Power, Clocking, Spare cells and Metal-only ECO sections, the grid and floorplan scripts and the kit's LEF, and worked the cases through on the built layout, with an A/B build of the old and the new grid on the same RTL, which reproduced the flow's figures exactly. The cases that showed no fault were the codeword tracks (the new via stacks land on M6 only at the existing M8 heights, and 1,048 tracks stay clear), the tables' halos (the straps stand 3.4 um or more from them), the SRAM pins' escape (a third of each table's pins lose their straight M4 track 3.6 um into the channel, and routing closes with no overflow and no DRC marker), the spare tiles, the power window's times against the bench's clock, the full-rate power goal's 15.2 mW, and the balance of the chains under the new chain rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A spare flip-flop may join only a chain of the shortest length, and release 1.4's four chains of 787 flip-flops lie west of x = 177 um. 14 of the 47 spare flip-flops are more than 25 um from any of their links; ``spare_09_sdfh`` at (218.1, 14.6) is 102.5 um from the nearest, so a change would add about 200 um of scan wire.
     - medium
     - The stage stops and names the distance when the nearest link of a shortest chain is beyond the spares' reach of 25 um, as it does for cells. In release 1.4 the short chains stayed where the tree order cut them; release 2.0 chooses them by the spares' places (smd_slice specification, section Scan and test).
     - A scratch change with ``spare_09_sdfh`` on release 1.4's layout stopped at 102.5 um (run 14). Release 2.0: the clock tree stage chooses which chains are the shorter ones so that every spare flip-flop has a flop of one within 25 um (9.4 um at most on release 2.0's layout), and the same scratch change joined chain 7 2.0 um away (run 17). Open in release 2.2: its 12,605 flip-flops leave three shorter chains, and ``spare_04_sdfh`` is 31.9 um from the nearest of them, so the metal-only stage refuses it (run 21).
   * - G2
     - The eastern VSS strap of each channel overlaps the inverse codebook below the row by 4 nm (37.188 to 37.308 um against the codebook's edge at 37.304 um in channel 0), and the grid generator cuts it from y = 15.1 to 59.4 um. It has 10 via stacks to M8 instead of 14 and misses the VSS stripe below the row, so only the western strap of each channel reaches it.
     - low
     - None in release 1.4: the drop in the channels is 5.1 to 7.3 mV on VSS, well under the north band's 14.4 mV, and the specification now says which strap reaches the stripe below the row.
     - Drop by region of run 14 and sign-off's ir check of run 15. Not covered: a grid check that counts the stacks of each channel strap.
   * - G3
     - The new pairs were placed about the channel's middle without regard to the core pairs already in the channel. In channel 0 the new strap at 37.248 um stands 1.07 um from the core strap at 36.18 um, while the core strap at 25.38 um lies in the table's halo and feeds no rail. Release 1.3's longest rail runs were 10.2 um (channel 0) and 9.3 um (channel 3), not 8 um as the plan said, and VDD's first M8 stripe was 3.2 um above its strap's end, not 1.9 um.
     - low
     - The specification gives the measured rail runs (7.4 to 10.4 um in release 1.3, 2.6 to 3.8 um in release 1.4) and the M8 distances. The pairs stay where they are, since a placement that minimizes the longest run would shorten it by well under a micrometre in three of the four channels.
     - Rail runs measured on the DEFs of runs 13 and 14.
   * - G4
     - The new grid cost timing in the A/B build: setup slack at SS 10.7 ps with the old grid against 2.9 ps with the new one in the flow's timing after routing, and the recursion's 16.6 against 14.3 ps before the ECO stage (17.1 ps after it). The worst path is in ``demap_lane`` 2, away from the new straps, so the loss comes from a changed placement.
     - low
     - Recorded in runs/14_full_rate_grid.rst. Sign-off judges both with extracted parasitics.
     - Sign-off of run 15: setup +10.1 ps at SS. The recursion's own check gives 17.6 ps and the recursion report 20.1 ps, both at least 15 ps.


Speed grade
-----------

Release 2.0 adds a 1.5 GHz grade of the same layout (smd_slice specification, section Speed grades). The plan of the grade and its limits were read before they were fixed (F1 to F5). The architecture change that follows from it, the subtractions of the shell recursion moved into the read cycle and a further stage in the demap lanes, was then read against the requirements, the changed specification and interface, and the RTL of release 1.4 by a reviewer who had no part in it, by reading alone (V1 to V4). The further demap stage met timing but took 2.8 mW and put both grades over the power goal, so the lanes went back to seven stages with the first minimum stage taken from one level of comparisons. That revision was read the same way by another reviewer against release 1.4's tree, the eight-stage version and the documents (W1 to W7).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Port budgets as shares of the period give 268, 300 and 366 ps outside at 666 ps, so a north path closed inside to 377 ps arrives at 285 + 377 + 21 = 683 ps against the FEC's stated 285 ps.
     - high
     - The grade keeps the budgets in picoseconds (285, 320 and 390 ps), which leaves 360, 325 and 255 ps inside.
     - Sign-off's port budgets and slack in the grade's configuration: passed in run 18.
   * - F2
     - A frame's first decision uses the root word, read long before the frame, so with the subtractions ahead of the read register position 0 keeps subtraction, select and address in one cycle (-25 ps), or takes a cycle and breaks the transmit latency of 36 cycles.
     - high
     - Position 0's differences are formed in the dispatch cycle from the registered beat 0 and the root word (with V1 for a frame dispatched in its own slot).
     - The locked testbench's exact transmit latency in every run, a replacement frame after a misplaced first beat (``errors``), and the recursion check on the dispatch path: all passed, the dispatch path at +36.7 ps at 666 ps and +79.7 ps at 709 ps (run 17).
   * - F3
     - The recursion check starts at the operand registers, and after the change the subtractions lie between the table and those registers, outside it.
     - medium
     - The check and the recursion report time the read half, the decision half and the dispatch path.
     - The recursion check by path, engine and context at each grade, seen failing on a misspelt end point pattern and on a limit of 20 ps that engines 2 and 3 missed; on the release layout read, decision and dispatch keep +30.6, +17.2 and +36.7 ps at 666 ps (run 17).
   * - F4
     - A new layout takes away release 1.4's ECO start, and the LLRs may come one cycle later.
     - medium
     - Release 2.0's DEF becomes the ECO start; the interface document and the integration notes give the receive latency, which stays at 9 cycles with the revision (W rows).
     - The metal-only stage ran on release 2.0's DEF with a scratch change that was not kept (the spare flip-flop of cluster 09 joined chain 7 2.0 um away, 7 nets routed, no DRC marker), and ``make check-rx-latency`` passes at 9 cycles (run 17).
   * - F5
     - The cell ceiling of 160,000 cannot fail on a design of about 47,000 synthesized cells.
     - low
     - None: the ceiling is twice the specification's estimate, as in the limits of 1.41 GHz.
     - The cell counts of each run record: 46,816 synthesized cells in release 2.0.
   * - V1
     - A frame dispatched in its own context's slot has no free operand registers in its dispatch cycle: in sustained traffic engine 0's context B frame is dispatched at t + 17, when context A's read of ``T[8][w]`` fills them for A's decision at t + 18. Either A's ring or B's first decision would be wrong, for every second frame of each engine.
     - high
     - Such a frame forms its differences one cycle later, in its context's read cycle, from the context's index register and the root word, which the read cycle takes in place of ``rd_out`` at position 0. The select comes from registered state, not from the dispatch request.
     - The workload run, bit-exact, with about 500 such frames while the other context is busy, and the ``errors`` run's replacement frames: all nine runs pass.
   * - V2
     - Three paths of the recursion escape the three groups as first written: the context index registers through the subtractions into the operand registers, the dispatch handshake from the engine's state through tx_frame_in's dispatch request into the operand registers' clock gate (engine 3 sits about 150 um from tx_frame_in), and the operand registers' clock gates in the read half and the dispatch path.
     - medium
     - The read half also starts at the context index registers and the root word, the dispatch path also at tx_frame_in's dispatch registers and the engine's state, and both end at the operand registers and their clock-gate enables.
     - The recursion check and the recursion report by path at both grades: passed (run 17).
   * - V3
     - The Units table still named a seven-stage demapper, the Power section gave one power window, the Metal-only ECO section named release 1.4's DEF as the start, and the waiting last decision's second read of ``T[15][w]`` was no longer described.
     - low
     - The specification was brought up to date in those places.
     - Reading of the specification; the power window check on both configurations.
   * - V4
     - The constraints take the period from ``PERIOD_PS``, which only sign-off set, while the flow, the own checks and the views read the same file.
     - low
     - The Makefile sets ``PERIOD_PS`` to 666 for the flow and gives each own check and view its grade's period.
     - ``make`` from a clean checkout in CI, and the own checks at both grades.
   * - W1
     - The Power section still said that release 2.0's receive latency moved the LLR stream by one cycle, against the Receive latency section's 9 cycles.
     - low
     - The sentence was taken out.
     - Reading of the specification.
   * - W2
     - The Demapper paragraph named 1,024 flip-flops for the eight-stage version, which added 1,108 (1,024 minima, the carried level codes and a valid) and four clock gates, and cited a run record not yet written.
     - low
     - The figure reads 1,108, and run 17 records the eight-stage version's power.
     - Reading of the specification and runs/17.
   * - W3
     - This section described only the eight-stage change: F4's fix expected a later LLR stream, V3 named the seven-stage text as the stale one, and the integration notes gave no receive latency.
     - low
     - This section and F4 describe the revision, and the integration notes give the receive latency.
     - Reading of this document and the integration notes.
   * - W4
     - runs/16 closed with the stage split as the change that the receive latency pays for.
     - low
     - The paragraph names the single compare level.
     - Reading of runs/16.
   * - W5
     - No test covers the receive latency: the eight-stage commit moved it from 9 to 10 cycles and every bench run passed, since the locked testbench checks only the transmit latency.
     - medium
     - An own check measures every beat's latency from the sample handshake to the LLR handshake.
     - ``make check-rx-latency``, seen failing on the eight-stage RTL (10 cycles).
   * - W6
     - The revision's timing and power were not measured when it was read: stage 4 goes from 28 to 48 distinct 16-bit comparisons a lane (72 if none are shared), and every metric bit from 2 comparator and 2 select loads to 6 and 3.
     - medium
     - Measured on the routed layout: timing and full-rate power of the revision are in run 17.
     - Runs 17 and 18.
   * - W7
     - The comment on ``minimum4`` was three sentences of rationale.
     - low
     - Shortened to one label.
     - None; style is not checked.

The reviewer of W1 to W7 also worked through the index sets of the twelve minima for every ``i`` against release 1.4's tree, every ordering and tie of four values in ``minimum4``'s one-hot select, and the valid chain, stall, busy and drain of the lanes, and found no fault there.

Hand-off to the level above
---------------------------

A plan for a second level, a row of three abutted slices signed off as a top with the slice as a hardened block, was read by reading alone against the requirements, these integration notes and the sign-off rules for levels. The row was withdrawn, since a three-slice top would stand beside the one design that the requirements allow. What the reading found about the slice's hand-off is kept below (H1 to H5), and release 2.1 carries the fixes (runs 19 and 20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A top signed off with the same sign-off command takes the slice as a hardened block and needs its model at every corner of the kit, SS, TT and FF, but the views gave SS and FF only, so the top's timing, power and drop stop before they run.
     - high
     - Timing models at TT with nominal RC for modes func and shift, each written in a session of its own, committed under views/.
     - ``rebuilt`` holds the six models in both configurations (run 20); the views readback at TT passes mode func on release 2.0's layout (0.29 ps) and fails on release 2.1's at one port in both modes, ``fec_llr_ready`` 7.43 ps pessimistic (runs 19 and 20). On release 2.2's views TT passes mode func and fails mode shift on ``fec_rx_ready``'s worst input setup (2.46 ps over the worst, tolerance 1 ps), which signoff/pending lists with the misses at SS (run 22).
   * - H2
     - Nothing checks the seam: slices abut pin to pin, sign-off's DRC never sees two slices side by side, and a top's draw of windows would hardly pick a seam window.
     - high
     - ``make check-abutment`` on the LEF abstract and the final layout (pins, covers, supply ends, M9 pitch, facing shapes, rows) and on the seam's timing. It found the M9 straps of release 2.0 out of pitch across the seam, and release 2.1 puts them every 11.664 um.
     - The abutment check: failed on release 2.0's M9 straps and on copies moved by one track or half a site, passed on releases 2.1 and 2.2 (runs 19, 20 and 22).
   * - H3
     - A top with no registers of its own cannot count port budgets from the mean register arrival, and falls back to the ideal clock edge, 338 ps from the block's insertion delay at SS.
     - medium
     - None in the slice. The integration notes give the mean register arrival from the ``clk`` pin at each corner, and the abutment bound counted from the ``clk`` pins.
     - The seam timing by the models and flat, which agree within 0.6 ps; the bound is 52.4 ps on release 2.2 (61.9 ps on release 2.1, 64.0 ps on release 2.0, where the notes had given 19.9 ps against the mean).
   * - H4
     - Both grades share the top name and the GDS, so a level check that looks for the block's own passing run could rest on the other grade's run.
     - medium
     - Withdrawn with the row; a top names the report of the grade that it is signed off at.
     - The integration notes, section Views.
   * - H5
     - Chains of 788 and 789 flip-flops joined in order across three slices differ by three flip-flops.
     - low
     - Withdrawn with the row; the integration notes say which chains are one flip-flop longer, so that a top can join them crosswise.
     - The scan check's chain list of release 2.2: chains 7, 10 and 13 hold 787 flip-flops, the others 788.

Reserved frames out of the store
--------------------------------

Release 2.2's change to tx_frame_in, which keeps a reserved frame out of the transmit frame store, was read against the interface document and the specification by a reviewer with no part in it, with the reviewer's own directed runs and a monitor bound to the store that checked its count, pointers, dispatch marks and context cancels in every cycle. The reviewer worked a reserved first beat that discards a dispatched data frame at both slot parities and every context pair, one that discards a frame not yet dispatched or a packet, a reserved frame cut by a data or packet first beat, a nearly full store, a discard in the cycle that frees the head, reset inside a reserved frame, and random mixes under output backpressure. Every run passed and the monitor saw no violation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A reserved first beat that discards an open frame blocks every dispatch in its cycle, so an older frame whose wait for a packet, the root words or a context ends in that cycle goes one cycle later (its ``frame_done`` one cycle later in the reviewer's run).
     - low
     - None in the RTL: a restart has blocked dispatch in its cycle the same way since release 1.0, and narrowing the term to the discarded entry would add a 12-bit compare to the dispatch path, which keeps 33.4 ps at 666 ps. The interface document states the cycle.
     - The reviewer's directed run, not kept; the bench's exact-latency frames are never behind a waiting frame.
   * - X2
     - "Starts a new one in its store entry" reads wrong when the open frame is itself reserved and has no entry, and "ready is not lowered for it" disagrees with ``fec_tx_ready`` falling every other cycle with one entry free.
     - low
     - Both sentences of the interface document's section Frame assembly say what happens.
     - Reading.
