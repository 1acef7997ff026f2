smd_slice specification
=======================

smd_slice is one of the 24 slices of a 130 GBd dual-polarization coherent DSP. On transmit it maps the FEC's data bits onto 4D symbols with shell-mapped probabilistic shaping. On receive it demaps equalized samples to max-log LLRs for the FEC, and rebuilds the data bits from the FEC's decoded labels. Each direction carries four 4D symbols per cycle, which is one 16-symbol shell frame every four cycles, at 1.41 GHz (709 ps). A faster grade of the same layout runs at 1.5 GHz (666 ps), so that 24 slices carry 138 GBd with the same framing (section Speed grades). The block is a flat hard macro on ASAP7 with 16 SRAM macros. The ports, frame layouts, arithmetic, configuration packets and reset behaviour are given in the smd_slice interface document, which this specification does not repeat.

The block also carries the neighboring FEC slice's 512-bit codeword bus and its valid from the west edge to the east edge, through two register stages on the block's clock.

Units
-----

The parameter ``LANES`` sets the number of shell engines, inverse engines and lanes of each kind, and so the SRAM count (four per lane). Only ``LANES = 4`` is built. Four lanes take one frame every four cycles with the two-context engines described below, and the port widths of the interface document follow from it. Other values would need a different number of engine contexts and a beat gearbox, and are not supported.

============== ====== ====================================================== ==================
unit           copies function                                               SRAM
============== ====== ====================================================== ==================
tx_frame_in    1      frame store of 12 frames, assembly, kinds, dispatch
shell_engine   4      ring recursion, two frame contexts, result registers   fakeram_256x128
tx_symbol_out  1      frame order, beat issue, four-beat skid
symbol_lane    4      forward codebook read, label register                  fakeram7_256x32
config_ctrl    1      packet decode, drain, table writes, priors, LLR shift
label_in       1      label beats, frame assembly, dispatch
inverse_lane   4      inverse codebook read                                  fakeram7_256x32
inverse_engine 4      shell index rebuild, weight and index checks           fakeram_256x128
rx_bits_out    1      frame order and output
demap_lane     4      seven-stage demapper
llr_out        1      output skid and stall
pass_through   1      two register stages of the codeword bus
reset_ctrl     1      reset registers and distribution
============== ====== ====================================================== ==================

SRAMs, clock gates and the reset registers sit behind the wrappers ``sram_256x128``, ``sram_256x32`` and ``clock_gate``. The kit's behavioural SRAM models OR a write into the stored word and fill the whole array with unknowns on an access with an unknown address. The project's simulations therefore use models of its own with a plain write, and the wrappers hold ``ce_in`` low unless a read or write is requested, which never happens with an unknown address. Each SRAM wrapper also clocks its macro through a clock gate of its own, enabled by the same read or write request that drives ``ce_in``, so the macro takes a clock edge only in a cycle with an access. The macros' views charge 1.345 pJ for every clock edge whether ``ce_in`` is high or not, which was 60.7 of release 1.1's 96.0 mW, and the bench workload accesses each macro in 44% of the cycles. The gate's test enable is ``scan_enable``, as for every other clock gate. The saving comes from the cycles without an access: over the bench workload's sustained traffic every macro is accessed in 93 to 100% of the cycles, and the gates save little. After a cycle without an access the macro's output holds its last word, and no logic reads it then. The project's SRAM models hold the read word on ``rd_out`` until the macro's next clock edge, as the macro behind its clock gate does, so a consumer that took the read data late is no longer caught by them (design review P4).

Planned size
------------

The requirement's figure of about 80,000 placed instances was an estimate made before synthesis. With ``LANES = 4``, which the 16 SRAMs and the port widths follow from, the synthesized netlist of release 2.2 holds 46,812 cells and 12,605 registers (releases 2.0 and 2.1: 46,816 and 12,616), and the placed block holds the cells below (run 22 in runs/, the release run of release 2.2; runs 20 and 18 of releases 2.1 and 2.0 beside it). Fill and decap cells are not counted.

=================================================== ======== ======== ========
cells                                               run 22   run 20   run 18
=================================================== ======== ======== ========
logic, from synthesis and its remapping by repair   47,512   47,451   47,829
repair buffers                                      4,004    3,763    3,818
port buffers                                        1,022    1,320    596
hold delay cells                                    5,268    3,432    4,364
clock tree buffers                                  2,085    1,957    1,758
codeword repeaters                                  512      512      512
spare cells                                         672      672      672
taps and end caps                                   9,711    9,711    9,711
SRAM macros                                         16       16       16
placed in all                                       70,802   68,834   69,276
=================================================== ======== ======== ========

Release 1.3's metal-only ECO (run 13) changed no cell of run 11. The flow's final reports give the same split in ``STAGE_size.txt``. The sign-off configuration's planned size is the locked one, twice the estimate, and bounds the synthesized netlist.

Transmit
--------

Frame store and dispatch
^^^^^^^^^^^^^^^^^^^^^^^^

tx_frame_in registers each ``fec_tx`` beat and writes it into a store of 12 frame entries. An entry is taken at beat 0 of a data frame or configuration packet and freed once the last beat of the frame has been issued to the symbol lanes, or once the packet has been handled. A frame of a reserved kind takes no entry. The frame assembly takes its beats and drops them, so it never stands in the dispatch order and no frame behind it waits for it. ``fec_tx_ready`` depends only on free entries, never on the state of an engine.

Data frames go to the eight engine contexts in round robin order: frame ``f`` goes to engine ``f mod 4``, context A for even ``f div 4`` and B for odd. A frame is dispatched in the cycle after its beat 0 is registered, a frame that replaces a data frame or packet one cycle later, when its context is free. The context loads the 26-bit shell index, and its first decision follows at its next slot. Beats 1 to 3 stay in the store, and the frame's result is not released before beat 3 is in (design review L2).

A first beat that arrives while beat 1, 2 or 3 is due discards the open frame, and the new frame takes its entry. A new frame of a reserved kind frees the entry instead. If the discarded frame was already dispatched, its context is cleared and the round robin position does not move, so the next data frame goes to the same context. No frame is dispatched in the cycle of a discard. Its first decision uses the engine's root word (below), so no table read of the discarded frame can reach it.

Shell recursion
^^^^^^^^^^^^^^^

Each engine owns a 256x128 count table and runs two contexts on alternate cycles: context A decides on even cycles and context B on odd cycles. A decision takes two cycles. In the read cycle the word ``T[p][w]`` that the context's previous decision requested leaves the table, and the three 27-bit differences between the context's remaining index and ``C0``, ``C1`` and ``C2`` are formed from it and registered, together with the index itself and a flag for each field whose upper six bits are zero. In the decision cycle the registered borrows and flags give the ring ``r``, the select takes the reduced index (the index itself for ring 0), and the read of ``T[p + 1][w - r]`` is issued. One decision therefore takes two cycles, and a frame's 16 decisions take 31 cycles from the first to the last.

The index is known when the read is issued, because the decision that issues it writes the context's index register in the same cycle. The subtraction therefore sits in the read cycle behind the SRAM's clock-to-output time, and the decision cycle keeps only the ring select, the next address and the context registers.

The first decision of a frame uses the engine's root word, a register copy of ``T[0][14]``, and has no read in flight. When the frame is dispatched in the cycle before its context's slot, its differences are formed in that dispatch cycle from the frame's shell index, which comes from the registered beat 0 (the port's beat register or the frame's store entry), and the root word, and are registered in the operand registers, so the first decision comes at the context's next slot. A frame dispatched in its own context's slot cannot use the operand registers in its dispatch cycle, since the other context's read fills them then. Its context loads the shell index at dispatch, and in the next cycle, the context's read cycle, the differences are formed from the context's index register and the root word, which the read cycle takes in place of ``rd_out`` whenever the context is at position 0. Its first decision therefore comes one cycle later, as before. A replacement frame after a discarded one takes whichever of the two paths its dispatch cycle gives. The choice between the root word and ``rd_out`` is made from registered state, never from the dispatch request, so the wide select does not wait for the dispatch decision (design review V1). Each engine reads the root word again after reset and after every count-table write, and no frame is dispatched until every engine has it registered (design review L1). ``fec_tx_ready`` itself follows only the store's space, so frames can still be buffered meanwhile.

The recursion has three paths, each of one cycle:

========================== ======================================================================
path                       from, through, to
========================== ======================================================================
read half                  table clock pin (``rd_out``), the context index registers and the root word,
                           through the three 27-bit subtractions, into the operand registers and their
                           clock gates
decision half              operand registers, ring select, next weight and address, into the table's address,
                           enable and clock gate, and the context registers and their clock gates
dispatch path              tx_frame_in's registers (beat 0, store entries, dispatch state) and the engine's
                           own state, through the dispatch request and the subtractions, into the operand
                           registers and their clock gates
========================== ======================================================================

The specification requires 15 ps of setup slack on each of them after routing, at the clock of each grade, so that late ECOs have room.

A last decision that waits for its result register (section Fixed release) issues the read of ``T[15][w]`` again, because the other context's read overwrites the operand registers in between, and the read cycle forms the differences again from the word read anew.

The dispatch path is the longest of the three in wire: tx_frame_in sits at the west end of the north band and engine 3's channel about 150 um east of it. At SS it takes about 65 ps from the clock to the register's output, 100 to 150 ps for the bypass or store select, 70 to 100 ps of wire, about 300 ps for the 27-bit subtraction and 50 ps for the select and setup, so 580 to 660 ps against the 630 ps that the 666 ps grade leaves after uncertainty and the recursion's 15 ps. The path therefore has little margin at 666 ps, and the recursion check times it in every engine.

Fixed release
^^^^^^^^^^^^^

Frames arrive every four cycles at full rate, so the two frames of one engine arrive 16 cycles apart on the same cycle parity, and one of them waits one cycle for its context's slot. The result of a frame that did not wait is held one extra cycle, so every frame is released exactly 33 cycles after its dispatch. The symbol stream then keeps the input's spacing, with no gaps in sustained traffic.

A result register holds the 16 rings of each context until beat 3 of the frame has been issued. A context can take a new frame in the cycle of its last decision. If its result register is still occupied when the last decision of the next frame comes, which only output backpressure can cause, the decision waits for the context's next slot.

Symbol output
^^^^^^^^^^^^^

tx_symbol_out follows the frame order over the eight result registers and issues one beat per cycle of the head frame once it is released. Lane ``j`` reads its forward codebook at ``{ring, index}`` of symbol ``4k + j``, and registers the 12-bit label into a four-beat skid one cycle later. ``dsp_symbol`` is driven by the skid's head register. A beat is issued only when the skid has room for it, counting the beats in flight.

Transmit latency
^^^^^^^^^^^^^^^^

Cycles count from the handshake of beat 0 in cycle ``t``, with ``dsp_symbol_ready`` high.

=================================================== ==============
step                                                cycle
=================================================== ==============
beat 0 registered, frame dispatched                 t + 1
first decision (context slot free, or one later)    t + 2 or t + 3
last decision                                       t + 32 or t + 33
beat 0 issued to the lanes                          t + 34
beat 0 on ``dsp_symbol``                            t + 36
beat 3 on ``dsp_symbol``                            t + 39
=================================================== ==============

Beat 3 enters at ``t + 3``, so the latency is 36 cycles for every frame whose four beats are taken in consecutive cycles, 3 under the limit of 39. A frame whose later beats come late leaves 39 cycles after its beat 0, but no sooner than 7 cycles after its beat 3.

Receive
-------

Demapper
^^^^^^^^

Each demap_lane takes one symbol per cycle through seven register stages: nearest and second levels with their distances, squares, the 16 candidate sums with the ring prior, two stages of minimum trees (eight minima, one for each dimension and candidate level), the LLR difference, and the shift with saturation. The first minimum stage takes each of its twelve minima over four candidates from all six comparisons at once and a one-hot select, so one comparison and one select take the place of the two levels of two-way minima that release 1.4 had there, which missed 666 ps by 36 ps. A register stage between the two levels closed it too, but its 1,108 flip-flops (1,024 of them minima) took 2.8 mW at full rate and put the block over its power goal at both grades (run 17). The ring of each candidate pattern is fixed logic. All four lanes advance together under one stall, which llr_out registers from ``fec_llr_ready``. Each stage's registers sit behind a clock gate that opens only when the stage takes a valid beat.

The last stage saturates the shifted difference to -31 to +31, and a label bit that both levels share takes +31 for 0 and -31 for 1. No LLR is -32, so each one reads as a sign and a five-bit magnitude (interface document, section Demapping).

Metric widths follow from the level spacing. The second level is at most 88 LSB from the sample (sample -128, second level -40), so a squared distance is at most 7,744 and a candidate's four distances at most 30,976. With a 12-bit prior the metric fits in 16 bits, and the LLR difference in 17 signed bits.

Receive latency
^^^^^^^^^^^^^^^

A sample beat taken on ``dsp_sample`` in cycle ``t`` is registered at the end of cycle ``t``, is taken into the lane's first stage at the end of cycle ``t + 1``, once the port's handshake is registered, passes the seven stages by the end of cycle ``t + 7``, and enters llr_out's skid at the end of cycle ``t + 8``. Its LLR beat is offered on ``fec_llr`` from cycle ``t + 9``, so with ``fec_llr_ready`` high the receive latency is 9 cycles from handshake to handshake, as in release 1.4. A stall holds every stage, so backpressure adds its own cycles and never drops or reorders a beat.

Inverse mapping
^^^^^^^^^^^^^^^

label_in splits each label beat into the four inverse lanes' codebook reads, assembles the 16 symbols of a frame, and dispatches whole frames to the four inverse engines in round robin order. An engine makes 16 reads, one per cycle, and accumulates the index. The weights are known from the rings in advance, so its reads need no feedback, and from the first position whose ring exceeds the remaining weight the weight is held at zero, so that every read stays inside the table (design review L5). rx_bits_out emits frames in order. Its sequence register toggles as each beat 0 moves into the output register and is cleared by the unit's reset copy, and status bit 2 of beat 0 takes its value before the toggle, so the first frame after reset carries 0 (release 1.3).

Configuration
-------------

A configuration packet waits at the head of the transmit frame store until every earlier data frame has left it. config_ctrl then lowers only the receive input that feeds the readers of the target: ``fec_label_ready`` at the next label frame boundary for the count table and the inverse codebooks, and ``dsp_sample_ready`` at once for the priors and the LLR shift. The other receive stream keeps running, since an FEC decoder may need one to make progress on the other. Once every reader of the target is empty, config_ctrl writes every copy in one cycle and reopens the port. After a count-table write the engines read their root word again before the next dispatch. The order of a packet against traffic is given in the interface document, section Configuration packets.

Reset
-----

``rst_n`` is registered once at the south edge and then again in one register for each unit, so the whole block enters reset two cycles after ``rst_n`` is sampled low. Every ready and valid output is ANDed with its unit's reset register, so no port accepts a transfer while the logic behind it is in reset. One sampled low level is enough to clear every pipeline, because every state register is reset synchronously in one cycle. The minimum reset length is therefore one cycle. SRAM contents are kept. pass_through is not reset.

Scan and test
-------------

The block has full scan in 16 chains balanced within one flip-flop. Every clock gate's test enable is ``scan_enable``, so shift reaches every flip-flop. The SRAMs and the unused spare flip-flops are outside the chains. Mode ``func`` times ``clk`` at the grade's period (709 or 666 ps) with ``scan_enable`` low. Mode ``shift`` times it at 10 ns with ``scan_enable`` high.

The place stage stitches the chains by location after a first global placement, so that placement and repair see a complete netlist. Once the clock tree stands, the clock tree stage stitches them again in the order of the tree. The flip-flops are taken leaf by leaf, depth first, with the nearest leaf or flip-flop next, and the order is cut into 16 equal chains that keep their ports and port buffers. A link between two flip-flops on one leaf buffer shares the whole clock path, so it meets hold at FF without a delay cell. A link between leaves sees the 5% early and late derates on the clock paths below their common buffer, and most such links need one or two delay cells.

When the flip-flop count is not a multiple of 16, the chains differ by one, and a spare flip-flop may join only one of the shorter chains (section Spare cells). The stage therefore chooses which chains are the shorter ones: of every choice it takes one that leaves the fewest spare flip-flops farther than the spares' reach of 25 um from a flip-flop of a shorter chain, and of those the one nearest to the farthest spare. It names each spare flip-flop left beyond the reach, which the metal-only stage then refuses. Release 2.2 has 12,605 flip-flops, so only three chains are shorter, and no choice of three reaches every spare: ``spare_04_sdfh`` lies 31.9 um from the nearest flip-flop of one, and the other 47 within the reach. With a count that 16 divides, every chain is of the shortest length.

Clocking
--------

``clk`` enters at the middle of the south edge. The SRAM clock pins hang on the register tree behind their wrappers' clock gates and are balanced with their engine registers, since the recursion runs from a register to an SRAM address pin. Clock gates serve every pipeline stage and register group.

The tree is built with its wires estimated on M5, of buffers that the builder sizes to their loads from BUFx4, BUFx6f, BUFx8 and BUFx12, with a BUFx12 at the root. Release 1.1's tree was BUFx12 throughout, whose internal power was 3.9 mW at TT, while a leaf of 16 flip-flop clock pins needs no more than a BUFx4 or BUFx6f. A leaf of clock gates, whose clock pins are four times a flip-flop's, takes a larger buffer (run 11 has 861 BUFx4, 543 BUFx6f, 5 BUFx8 and 70 BUFx12 leaves). A leaf buffer drives at most 16 sinks within 30 um. Larger leaves reached across the SRAM row and came up to 22 ps later once routed than their estimate. Each SRAM's clock gate drives one BUFx12 that the builder puts on the gated net, and that drives the macro's 25 fF clock pin. The clock tree stage stops if an SRAM's clock pin has no buffer ahead of it, since the ICGx1 alone would give it a slew of 385 ps at SS. The SRAM is balanced with the registers of its own engine or lane (within 25 ps). A leaf whose registers the builder left more than 13 ps ahead of the mean gets one BUFx4 ahead of it, which adds about 26 ps. An SRAM clock pin left more than 12 ps ahead of its own unit's registers gets one BUFx12 ahead of it, which adds about 22 ps, since an early SRAM clock takes its time out of the recursion's margin. A BUFx4 there, driving the wire to the macro's pin, made three SRAMs 26 to 30 ps late instead. Run 11 has seven leaf trims and no SRAM trim. After the tree is built, its cells, the clock gates and the registers that a clock gate drives directly are fixed in place, because timing repair in later stages moves cells off sagging supply rails and would lengthen clock wires.

Each demap lane's ten clock gates (nine stage gates and the valid register's) hang on one BUFx12 of their own, placed at their mean place before the tree is built. The lanes' worst paths run between stages behind different gates, and without that buffer their clock paths parted near the root, so the 5% derates counted over nearly the whole insertion delay: in release 1.4 the capture clock of those paths came 42 to 58 ps before their launch clock. Behind one buffer they share the clock down to it, which raised the removed pessimism on the 400 worst lane paths from 14.7 to 22.3 ps (run 17). The branch adds a buffer level, so every register's clock comes about 30 ps later than without it.

A clock gate is clocked ahead of its registers by the delay of the tree below it, so a gate whose enable comes from a port leaves that port little time: 143 to 165 ps ahead for gates of 48 to 64 flip-flops, with 64 ps of setup at SS. The codeword bus's stage 1 therefore has gates of 16 flip-flops, with one buffer below each, which ``pass_west_valid`` reaches with room at 666 ps (run 17). The three ready inputs (``dsp_symbol_ready``, ``fec_llr_ready``, ``fec_rx_ready``) keep release 1.4's gates, whose enables they reach with less room.

The port budgets are then read again from the mean clock arrival. The flow's clock group report gives these figures on the routed and extracted layout of run 11 in runs/ (commit ``0599e15``):

====== ====================== =========================== ============================
corner insertion delay (mean) spread of register arrivals port registers from the mean
====== ====================== =========================== ============================
SS     291 ps                 59 ps                       within 23 ps
FF     167 ps                 34 ps                       within 13 ps
====== ====================== =========================== ============================

The sign-off command's clocks check on the same layout found a skew of 57 ps and an insertion delay of 289 ps at SS, every port register within 21 ps of the mean, and a clock slew of 52 ps at TT. Release 1.0's tree (run 07) gave 36 ps, 324 ps, 16 ps and 29 ps.

Timing budget
-------------

The port budgets are fixed in picoseconds at both grades, because the neighbours' clock-to-output delays and wires do not shrink with the clock. The time left inside the block is the period less the budget and the setup uncertainty.

================================================ ================= =================
path                                             709 ps (1.41 GHz) 666 ps (1.5 GHz)
================================================ ================= =================
setup uncertainty, hold uncertainty              21 ps, 8 ps       21 ps, 8 ps
derates on cells and nets                        5%                5%
derates on SRAM instances (typical view only)    10%               10%
SRAM clock to ``rd_out`` (typical view, +10%)    240 ps            240 ps
north port (285 ps) to or from its register      403 ps            360 ps
south port (320 ps) to or from its register      368 ps            325 ps
pass-through port (390 ps) to or from its stage  298 ps            255 ps
================================================ ================= =================

The SRAM figures rest on the kit's typical-only SRAM views and are estimates. No timing exception is planned.

Speed grades
------------

The block has one RTL and one layout, closed at 666 ps and signed off at both grades. The sign-off configuration of the specification's grade times it at 709 ps against the specification's limits, and that of the 1.5 GHz grade at 666 ps against the grade's limits, which keep every other limit and goal. Each configuration reads the constraints of each mode with its own period (``PERIOD_PS``), runs the testbench with its own clock, and judges power and drop over the workload's sustained traffic at that clock. The ports, outline, pin order and signal pins are those of release 1.4, so either grade drops into the same top; release 2.1 moved the M9 supply pins (section Power).

At the faster grade the SRAMs' full-rate power scales with the clock (15.2 mW at 1.41 GHz, 16.18 mW at 1.5 GHz), and so does the power bound (72.0 and 76.6 mW), which keeps the bound on the energy per symbol. Scan shift stays at 100 MHz.

Floorplan
---------

The outline is a rectangle at 1.5:1 with its long edges north and south, sized for 63% starting utilization. The utilization counts the standard cells with scan flip-flops and the 14,045 um2 of macros (eight 16.72 x 84 um count tables and eight 8.36 x 42 um codebooks) over the core.

The standard cells of the frozen RTL take 8,169 um2 once every flip-flop counts at the size of its scan twin, and the macros 14,045 um2, so 63% utilization asks for a core of 35,260 um2. At 1.5:1, rounded up to a pitch of two 0.27 um rows, the core is 231.12 x 153.36 um (35,445 um2), and a margin of 1.08 um on each side gives a die of 233.28 x 155.52 um (36,280 um2). The SRAM row and the north band take 94 um of the core's height, which leaves about 59 um for the lane columns. The eight count tables and four channels of 16 um take 198 um of the width, and the two pass-through columns 12 um.

A 10 um band along the north edge holds the ``fec_*`` port registers. Under it the eight count tables form one row, 84 um tall, as four pairs. Each pair is shell engine ``e``'s table mirrored (MY) and inverse engine ``e``'s table (R0), with their pins facing a 16 um channel that holds both engines. Below each pair is lane column ``e``. Its two 42 um codebooks sit side by side in x: inverse lane ``e``'s under the channel against the SRAM row, and symbol lane ``e``'s against the south edge beside the ``dsp_symbol`` pins. demap_lane ``e`` fills the rest of the column. Macros are placed only as R0 or MY.

The codeword bus enters on M6 at the west edge within the SRAM row's height. Stage 1 sits in a 6 um column at the west edge and stage 2 in one at the east edge, and the bus runs on M6 over the SRAM row, where no cell needs those tracks. Each bit leaves stage 1 through one INVx4 and passes one BUFx4 in the 4 um gap between the two middle table pairs, at the height of its track. That gap holds no SRAM pins, since the tables' pins face the engine channels, so the bus drops through no pin tracks. Each half of the run is about 115 um, and stage 1 to stage 2 has a whole cycle, so the INVx4 and BUFx4 are sized for slew rather than delay. Release 1.1's INVx8 and BUFx6f took 0.38 mW more under the bench workload (4.07 against 3.68 mW, run 10), for no timing gain.

Each bit has one M6 track of its own, and its west and east pins lie on that track, so that slices placed side by side join pin to pin. The pins run in bit order from the bottom of the row, ``pass_*_data[0]`` lowest and ``pass_*_valid`` on top. A track is taken only if no M6 shape of the grid comes within spacing of it anywhere along the row. Those shapes are the M6 straps and the M6 landings of the M5 to M8 via stacks, which stand wherever an M5 strap crosses an M8 strap, every 2.16 um along x over the SRAMs. The landings are 0.52 um tall and those of the two nets stand 5.4 um apart in y. For one net the landings of the core grid and of the SRAM grids are offset by 0.18 um, so each period of 10.8 um holds a blocked band of about 0.7 um, one of about 0.52 um and two M6 straps, each with its spacing on both sides. The floorplan script counts the clear tracks from the grid's own shapes: of the row's 1,311 M6 tracks 1,048 are clear, and the 513 bits take every second or third of them, evenly spread, so every bit has a free track or a grid shape on each side. The other clear tracks are left to the nets that cross the row. Each bit's bus driver, repeater and stage 2 register are placed and fixed in the cell row that holds its track before the clock tree and the hold buffers fill the columns, so every half climbs straight from its pin onto its track. The scan flip-flops have only an inverted output, so each bit passes three inversions on its way through: stage 1, the INVx4 and stage 2. An INVx1 after stage 2 restores the polarity ahead of the east port buffer, and both go to the bit's row as well.

The router can still take a half off its track through an engine channel on M4 and M5. The ECO stage asks the flow's gate for every half that runs across off M6 between the columns for more than 1 um, and routes those halves again on their own. In release 1.4 one half had taken 1.008 um of M4 in channel 2 beside the new M5 pairs, and alone it kept to M6.

The repeater is needed because of the sign-off extraction. A bit's 220 um M6 run is about 2.6 kohm and 60 fF, of which 52 fF couple to the two neighboring tracks. Taken as one segment with its coupling at the far end, it gives an Elmore delay of up to 155 ps and a slew of about 400 ps at stage 2, over the 320 ps that the flip-flops' Liberty allows. A wider wire needs 1,026 or more of the 1,048 clear tracks, and a free track kept empty beside every bit needs 1,025, which would leave the nets that cross the row almost nothing. With the repeater each half has at most 40 ps of Elmore delay, and the worst slew at SS is 158 ps with the INVx4 and BUFx4 on the extracted layout of run 11 (131 ps with release 1.1's INVx8 and BUFx6f).

Slices stand side by side at a pitch of 233.28 um, the die's width, with no space and no mirroring. Each ``pass_east_*`` pin then touches its twin ``pass_west_*`` pin of the east neighbour on M6 over the same height. The die's width is 4,320 sites, and every row runs from 1.08 um to 232.20 um at the same heights and orientations at both edges, so the rows of abutted slices continue on the site grid with a gap of 2.16 um (40 sites) that the top leaves empty. No other signal pin lies on the west or east edge, the M8 supply stripes meet net for net and the M9 straps keep their pitch (section Power). The seam's timing and the bound on the clock offset between neighbours are given in the integration notes, section Port budgets. ``make check-abutment`` checks all of this on the views and the final layout (smd_slice project checks, section Abutment).

RTL freeze
----------

The RTL is frozen as it stands since commit ``b6faf4b``, with the outline above, 233.28 x 155.52 um (36,280 um2 of die), which the floorplan script holds as constants from commit ``a916c36`` on. A later RTL change needs a reason from a report, a review or a failing test, and keeps the outline. Release 1.1 changed the demapper's last stage (section Demapper), and release 1.2 the SRAM wrappers, from the power by group of run 10.

Power
-----

The grid has M1 and M2 rails, M5 and M6 stitching straps, and an M8 and M9 mesh whose M9 straps are the block's VDD and VSS pins. Each SRAM's M4 supply pins are joined by M5 straps over the macro. The core's M5 pairs (VSS and VDD, 0.12 um wide and 0.192 um apart) repeat every 10.8 um, and the M8 stripes alternate between the nets every 5.4 um, so each net meets M8 every 10.8 um in y. Each engine channel has two more pairs, whose VSS straps stand 4.32 um either side of the channel's middle, each with its VDD strap 0.192 um east of it. The grid script finds the channels from the placed count tables and stops unless it finds four. The codeword columns have two more pairs each. The M9 straps are 1.6 um wide and repeat every 11.664 um for each net, a twentieth of the slice's width, with VDD 5.832 um east of each VSS strap. Slices placed side by side then keep the straps' pitch and their alternation of VDD and VSS across the seam, so the top's grid meets a regular mesh along a row. Up to release 2.0 they repeated every 10.8 um, and the next slice's first VSS strap stood 6.48 um east of its neighbour's last one, where a VDD strap was due (run 19). The M8 stripes end on the west and east edges at the same heights, so those of abutted slices meet net for net.

Static drop is at most 3% per rail at full rate, with the SRAMs at their views' energy. Sign-off's power window is the workload run's sustained traffic, cycles 5561 to 9532, from the last of the three output streams' first beats to the first of their last ones, so power and drop are judged there at each grade's clock. The bench's clock rises at 0.354 + 0.709 n ns in cycle n at 709 ps and at 0.333 + 0.666 n ns at 666 ps, so the windows are 3943.103 to 6758.542 ns and 3703.959 to 6348.645 ns. ``make check-power-window`` derives each grade's window from the log of that grade's workload run and fails when the configuration's differs. The kit's SRAM views charge 1.345 pJ for every clock edge, about 3.8 mW per macro when it is clocked every cycle, more than the 1.4 mW and 0.5 mW that the requirement assumes. At full rate every macro is clocked in about 98% of the cycles, so their clock gates save little there. The power goal counts the SRAMs at the requirement's figures (``power_full_rate_mw``, sign-off's power less its macro power plus 15.2 mW, or 16.18 mW at 666 ps), and the drop is judged at the views' energy, which bounds the requirement's case. These figures rest on the typical-only SRAM views and are estimates.

In release 1.3 each engine channel had one core pair within its rails, and the rails ran 7.4 to 10.4 um from it to their far ends at the SRAMs (10.2 um in channel 0, whose western core pair lies in the table's halo and feeds no rail), where the SRAM clock buffers and engine flip-flops sit. At the row's bottom edge the channel's VSS strap met its first M8 stripe 8.8 um above its end, VDD's 3.2 um. Over the sustained traffic that gave 3.30% on VSS and 2.44% on VDD, both at rail ends in channel 2, the busiest. Solved again with the rails ideal, the drop at the VSS peak fell by 10.6 mV of its 23.1 mV, and with M5 ideal by 10.4 mV (``make ir-report``, run 14). With the two extra pairs the longest rail run in a channel is 2.6 to 3.8 um, and the current into M8 is shared by three VSS straps. The eastern VSS strap of each channel stops at the row's bottom edge, since the inverse codebook below reaches 4 nm under it and the grid generator cuts it there, while the western one runs on beside the codebook to the VSS stripe below the row. The drop is now worst in the north band above the SRAM row, where VSS is about twice VDD on average, because the band's only VSS M8 stripe lies at its bottom edge and its VDD stripe in its middle. A VSS stripe at the band's top edge was not placed by the grid generator, and the M8 stripes cannot move, since the codeword tracks over the row lie between their via stacks. The extra pairs take 1.2% more of M5's track length (section Signal tracks of the grid).

Signal tracks of the grid
^^^^^^^^^^^^^^^^^^^^^^^^^

``make grid-tracks`` (flow/grid_tracks.tcl) adds up the length of each routing track that lies within a supply shape, its spacing and half a minimum wire:

===== ========== ====== ============ ============
layer direction  tracks run 13 (1.3) run 14 (1.4)
===== ========== ====== ============ ============
M1    vertical   6,480  3.46%        3.46%
M2    horizontal 4,031  7.40%        7.40%
M3    vertical   6,480  0.13%        0.17%
M4    horizontal 3,240  0.73%        0.81%
M5    vertical   4,860  8.75%        9.96%
M6    horizontal 2,430  2.45%        3.26%
M7    vertical   3,645  0.32%        0.35%
===== ========== ====== ============ ============

The M1 and M2 rails cross or cover their tracks in every row, and M5 carries the stitching straps. The share is of track length over the die. Global route ended with no overflow on both layouts. Release 2.0 kept release 1.4's grid, with a full-rate drop of 2.45% on VDD and 2.29% on VSS at 709 ps, and 2.61% and 2.44% at 666 ps (runs 17 and 18). Release 2.1 changes the M9 pitch alone, and the layout moved with it, since timing repair moves cells off the supply rails that sag most. Its full-rate drop at 666 ps is 2.07% on VDD and 2.22% on VSS, where the block draws 124.4 mW with the SRAMs at their views' energy (run 20).

Spare cells
-----------

Clusters of spare cells are spread over the logic so that a late fix can be made as a metal-only change. The place stage adds them after global placement, once the scan chains are stitched, and they stay unused. Each cluster holds 14 LVT cells in two abutting rows of 58 sites (3.13 x 0.54 um).

========= ===== ==============================================
cell      count use
========= ===== ==============================================
INVx2     2     inversion, the complement of a select
NAND2x1   2     two-input logic
NOR2x1    2     two-input logic
AO22x1    1     two-input multiplexer, with one inverter
OA21x2    1     or-and term
XOR2x1    1     sum and compare bit
BUFx4     1     repeater for a longer net
SDFHx1    1     flip-flop, the scan twin like every other one
ICGx1     1     clock gate
TIELOx1   1     ties every input of the cluster
TIEHIx1   1     constant 1 for a fix, otherwise open
========= ===== ==============================================

Every input is tied to the cluster's TIELOx1 and every output is left open. The flip-flop has its clock, data, scan input and scan enable tied low, so it is neither clocked nor on a scan chain, and the chains hold only the functional flip-flops. A fix that uses it connects its clock and data, and joins it to a chain by metal alone: one link of a nearby chain is cut, the flip-flop takes that link's SI and drives the next flip-flop's SI, and its SE moves from the tie cell to the nearest ``scan_enable`` branch. The chain taken is one of the shortest, so the chains stay balanced within one flip-flop. A spare clock gate put to use has its SE moved to ``scan_enable`` in the same way, so that shift still reaches its registers. Cells are named ``spare_<cluster>_<cell>`` (``spare_07_nand2_1``), with clusters numbered from ``00`` south to north and west to east, and the tie net is ``spare_<cluster>_low``. The scan check takes a flip-flop or clock gate of that name as a spare only while all its inputs are on a tie cell and no output drives a load. All cells are placed FIXED, and all but the flip-flop are dont_touch so that repair keeps them. The flip-flop stays free of dont_touch, since the tree builder is known to stop at a dont_touch flip-flop whether or not it is clocked. It drives nothing, so repair leaves it in place, and every spare cell is still present in the final layout. A fix must clear dont_touch on a spare before it reconnects it. The spares drive nothing, so equivalence and the sign-off's structure check need no entry for them.

The budget is about 1% of the logic cells. Run 05 holds 64,295, which gives about 640 spare cells or 46 clusters. The core of 231.12 x 153.36 um is cut into tiles of about 24 um, 10 by 6 tiles of 23.11 x 25.56 um. Each tile gets one cluster at the free spot nearest its middle, in a row segment at least 8 um long and outside the codeword columns, so no cluster stands over an SRAM, in a column or in the narrow gaps between table pairs, which hold the codeword repeaters. Within 2 um of that spot the one with the least cell area under it is taken. A tile whose spot lies within half a pitch (12 um) of an earlier cluster gets none, which leaves out 13 tiles that lie mostly on the count tables. On the netlist and floorplan of run 05 this gives 47 clusters and 658 cells (79.5 um2), 1.0% of the logic cells and 0.8% of the standard-cell area. Releases 2.0 and 2.1 give 48 clusters and 672 cells by the same rule. A pitch of 21.6 um gives 56 clusters and one of 25 um gives 43.

After global placement half of the logic cells lie within 11.8 um (x plus y) of a cluster's middle and 90% within 20.6 um. The farthest, at 47 um, are in the codeword columns. The flow estimates signal wire at 0.17 fF per um, and an x1 gate at SS adds about 5 ps per fF, so a gate inserted on a path from a spare 12 um away adds about 20 ps of wire there and back, before its own delay. The recursion's 15 ps of slack therefore covers resizing and swaps on its own cells, and a gate inserted on it only from a cluster within about 8 um. The clusters in the engine channels stand about 25 um apart, so that reach covers some 40% of a channel. No cluster is placed at the recursion logic itself.

Release 1.4 is a new layout, and all 658 spares are unused. Release 1.3's metal-only change had used 12 of them.

The place stage prints the counts in its log and writes each cluster's place and the totals (``spare_clusters``, ``spare_cells``, ``spare_area_um2`` and the reach) to ``reports/place_spares.txt``, so that size figures give the spare cells apart from the logic, taps, hold and repair buffers and SRAMs.

Vt
--

LVT is the base flavor. SLVT is used only on failing paths, at most 25% of the cells.

Metal-only ECO stage
--------------------

A change that must keep every cell's master and place, fill included, is made by metal alone on the spare cells. The stage (``make metal-eco``, flow/metal_eco.tcl) works on the routed database of ``build/flow/eco``, stops unless its DEF has the hash in eco/start.sha256 (release 2.1's), and writes ``build/flow/metal_eco``. The change itself is a script in eco/ (``eco/metal_*.tcl``), and the stage stops when there is none. Release 1.3's change, the sequence bit on ``fec_rx``, was made this way on release 1.2's layout (commit ``910ef2f``); later releases hold it in their RTL. A change to a layout of an earlier release starts from that release's commit, whose eco/start.sha256 is that layout's DEF.

A change is mapped by hand onto the spares, since a metal-only change can use only what the clusters hold. It finds the nets it joins by the registers' names and reconnects pins with the stage's own procedures. Each group of cells takes the nearest cluster that holds all its functions free within 25 um of an anchor point, counted at the cluster's tie-low cell. Otherwise the stage stops and names the function and the distance that were missing, since a metal-only change adds no cell. A spare tie-high is not used, because the sign-off command counts a tie cell with an open output as no cell and would count one added. A spare flip-flop takes its clock from the nearest ungated leaf, the net of a buffer whose input reaches ``clk`` through buffers alone, and joins one of the shortest chains at the link nearest to it (section Spare cells). A spare buffer can delay its scan input where its leaf is earlier than that of the flip-flop before it.

Only the nets whose pins changed lose their wires and are routed again, incrementally. The route stage's layer rule for the codeword bus stays in the database, and with it the router routed 25 untouched codeword nets again even with no change at all, so the stage drops that rule first. The stage stops if any cell was added, moved or changed master. It writes the change, the spares used, the clock leaf's sinks and slew before and after, the chain that took a flip-flop and the slack at the pins the change names to ``reports/metal_eco_change.txt``. ``make net-changes`` compares the start's and the final DEF net by net (flow/net_changes.py). The metal-only change's own sign-off configuration has a [frozen] table against the start's DEF that keeps the base layers, pins, pin order, outline and the supply layers V7 to M9.

Functional ECO stage
--------------------

A functional ECO adds cells where no spare serves. It keeps the layout's placement, clock tree and pins. The RTL, bench, model and case generator of the release stay as they are, so that ``make`` rebuilds the released layout as the ECO's start, and the change is held as patches in eco/, which ``make eco-source`` applies to a copy in ``build/eco/src``. The copy's design.json names the copied files, and its bench reads the cases that the copy's generator writes. The ECO signs off with a configuration of its own that has the same limits and a ``[frozen]`` table against the start's DEF. eco/ holds no such patch in release 1.3.

The stage last ran for release 1.1, on the routed layout of release 1.0 (run 09), where it saturated the LLRs at -31 to +31. Release 1.2 folds that change into rtl/, tb/, model/ and tests/ and builds a new layout, whose final DEF's hash is in eco/start.sha256, the start of release 1.3's metal-only ECO.

The ECO stage (``make functional-eco``, flow/functional_eco.tcl) works on the start's final database and stops unless the sha256 of its DEF equals the one recorded in eco/start.sha256. The patch comes from the new RTL, synthesized as the release was (``make eco-synth``). flow/eco_patch.py simulates the start's netlist and the new one on the same random values at every register, port and SRAM output, with ``scan_enable`` held low, and finds the registers whose next state differs (for release 1.1, bit 0 of each of the 48 LLRs). It then walks the new netlist's fan-in of those registers back from their D pins and cuts it at every net that Z3 proves equal to a start net, or to its complement through one inverter, so that the patch holds only gates that the start lacks. A cut may join any start net proved equal to it, and the stage picks the one with a pin nearest to the new cell, at 3 um for each load the net already drives. The D pins of the changed registers move to the patch, and the gates that drove only their old inputs are swept.

A patch goes on spare cells, as a metal-only change, only if the spares within 25 um of the changed registers, the size of a spare tile, hold a cell of each function that it needs. Otherwise the new cells are placed in free sites beside their logic, and a spare of the same function takes a new cell's place where it stands nearer to the cell's logic than the free site. Each new cell starts at the mean place of the pins on its nets and is legalized with every start cell locked. Timing repair then changes only new cells, with every start cell locked and held by dont_touch, and with every net held that is neither on the patch nor in its fan-in. A second repair on the extracted wires follows if the worst setup slack at SS is under 10 ps after the first route. The stage stops if any start cell has moved or changed master, reroutes only the nets whose pins changed, and fills the rows again.

Release 1.1's sign-off configuration for the ECO had the limits of release 1.0 and a ``[frozen]`` table against the start's DEF that kept its ports, pins, pin order, outline, placement and clock tree, with only the swept gates excepted. The counts, distances and timing of that ECO are given in the record of its release run (run 09).
