smd_slice verification
======================

smd_slice is verified at its ports against a Python reference model, with a self-checking SystemVerilog testbench that reads the model's stimulus and expected outputs. The testbench is written from the smd_slice interface document alone and never looks inside the design. Every behaviour it checks is stated in that document.

Reference model
---------------

``model/smd_model.py`` uses the Python standard library only. It holds the ring partition, the default count table for the weight cap of 14, the default forward and inverse codebooks, the shell mapping of a transmit frame to four symbol beats, the demapping of a sample beat to an LLR beat, the inverse mapping of a label frame to a received frame with its status, configuration packets (built and applied to the model's state) and the frame assembly rules.

The default codebooks follow the ring partition. Forward word ``F[64 r + i]`` is the pattern at position ``64 r + i`` of the energy order, and inverse word ``V[pattern]`` holds that pattern's ring and in-ring index. Any other contents loaded by packets are modelled bit for bit, so the model is not tied to the defaults.

Running the file runs its self-test, which checks the following:

- ``T[0][14]`` is 34,163,200, 53,613,440, 64,049,115 and 69,302,795, and the cap of 14 is the smallest whose total reaches 2^26.
- Every count-table word of positions 11 to 15 equals a brute-force count of the ring sequences.
- The levels lie at -56 to 56 LSB, 16 LSB apart, and the nearest and second levels are the two closest to every sample value.
- Mapping and then inverse mapping returns the frame for 2,000 random frames.
- Rings 3, 3, 3, 3, 2 and eleven zeros rebuild index 69,302,794 with status 2, and all-3 rings stop at the first over-cap position with status 1.

Stimulus and expected outputs
-----------------------------

``tests/gen_cases.py`` writes the files in ``tests/cases/`` with fixed seeds, so the output is the same on every run of the script. Each run has eleven ``$readmemh`` files, named ``RUN_KIND.hex``. The script's docstring gives the record layouts. The files are committed, and must be written again after any change to the model or to the script.

========== =================================================================
file       contents
========== =================================================================
meta       record counts and run flags
tx         ``fec_tx`` beats, each with its first flag and a control word
label      ``fec_label`` beats, each with its first flag and a control word
sample     ``dsp_sample`` beats, each with a control word
symbol     expected ``dsp_symbol`` beats
rx         expected ``fec_rx`` beats with their first flags
llr        expected ``fec_llr`` beats
altrx      other allowed ``fec_rx`` beats inside a configuration window
altllr     other allowed ``fec_llr`` beats inside a configuration window
phase      ready schedule of the three output streams
reset      reset schedule, with the start of each stream's next segment
========== =================================================================

The control word of an input beat holds back its valid until an event counter reaches a threshold, and then for a given number of cycles. The counters count beats in on each input, beats out on each output, cycles and resets, and all but the last restart at every reset. This orders traffic against visible events without fixing cycle numbers. For example, a decoder is modelled that sends the rest of a label frame only after it has received 16 more LLR beats. A flag lets the testbench draw the gap before a beat at random instead.

Every run first loads the tables by configuration packets (all 240 count-table words, 256 words of each codebook, the priors and the shift), because the SRAMs power up unknown. A data frame follows the packets. Label and sample traffic waits until that frame's last symbol beat has left, which shows that every packet ahead of it has been written.

Testbench
---------

``tb/smd_slice_tb.sv`` (module ``smd_slice_tb``) instantiates ``smd_slice`` as ``dut`` and runs the clock at the period given by ``+period_ns``. The run is chosen by ``+test=NAME``, and ``+seed=N`` seeds the bench's own random numbers (input gaps, random ready, the pass-through bus). Input data is driven with random values while valid is low.

The testbench checks the following in every cycle after the first reset has acted:

- Each output transfer matches the next expected beat of its stream, in order, with no missing and no extra beats at the end.
- An output's valid stays high with its data unchanged until the transfer, and its data holds while valid is low.
- Every ready and valid output but ``pass_east_valid`` is low from cycle ``n + 2`` to cycle ``m + 1`` of each reset. ``fec_label_ready`` is high at ``m + 3``, and so is ``dsp_sample_ready`` when ``fec_llr_ready`` was high for the two cycles before. ``fec_tx_ready`` is high at ``m + 5``. No ready rises earlier: the two receive readies are low at ``m + 2``, and ``fec_tx_ready`` is low from ``m + 2`` to ``m + 4``.
- A data frame whose beat 3 is marked in the cases has a transmit latency of exactly 36 cycles. The workload run marks every frame.
- An input beat marked in the cases is taken in every cycle in which it is valid. This is used only where the store is nearly empty.
- No ready or valid output, nor ``fec_rx_first`` with its valid, is unknown.
- ``pass_east_valid`` equals ``pass_west_valid`` two cycles earlier, and ``pass_east_data`` equals the data of the last valid word two or more cycles back. This holds in reset too.

A configuration write that races label or sample traffic can fall before or after a given frame, depending on the design's drain timing. Beats in that window have two allowed values, from the old and the new contents. Within a window the stream must switch once, from old to new, and a received frame must not mix the two.

Label-side closes are bound to the port in the drains run. There a packet for target 0 or 2 enters an empty transmit frame store, its four beats are taken at once, and a label frame's first beat is placed by the close timing of the interface document (section Configuration packets, Label port during a drain). For a first beat marked as taken in the cycle in which the close takes effect, ``fec_label_ready`` must be low in the next cycle and high in the one after. For every marked frame, it must be high while beat 1 or 2 is due and in the cycle after beat 2, never low in two cycles in a row while beat 3 is due, and low in the cycle after beat 3. The received frame must have the old contents, and a frame offered one cycle later the new. Every marked frame must have been checked by the end of the run.

Sample windows are also bound to the port. The testbench takes ``dsp_sample_ready`` low while ``fec_llr_ready`` was high for the two cycles before as a drain, and watches from the last beat of the window's first packet. A sample beat taken before any drain was seen, or before a drain seen later, must take the old values. A low ready that the stall may explain ends the first rule for the rest of the window, but not the second.

At a reset, the output streams may stop at any point of their expected beats, because transfers in flight are lost. From cycle ``n + 2`` each stream is compared with the traffic sent after the reset, and each input continues with its next segment. A segment can begin with the rest of an interrupted frame, which the design must discard.

A watchdog ends the run with an error after 4,000 cycles without a transfer. The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` after ``$error`` on each mismatch. The workload run prints ``FIGURE symbols_per_cycle`` (the lowest rate of the three output streams between their first and last transfers, at four symbols a beat) and ``FIGURE tx_latency_cycles`` (the longest time from a data frame's beat 3 to its last symbol beat). Every run prints ``FIGURE cycles``.

Runs
----

============== ===================================================================================== ============
run            content                                                                               findings
============== ===================================================================================== ============
workload       1,001 transmit frames, 1,000 label frames and 4,000 sample beats, every input valid   O1, O2, O3
               and every output ready. The rate must be exactly 4.000 symbols a cycle, and every
               frame's latency exactly 36 cycles.
backpressure   400 frames or beats each way with random input gaps and random ready on every         O1
               output, in three phases of different ready rates. A fifth of the label frames are
               random labels.
stalls         Source stalls of 41 to 90 cycles inside transmit and label frames, sample stalls,     L2
               and long output stalls that fill the transmit frame store. Last, 24 lone frames 4
               to 6 cycles apart, which reach every context at both slot parities, each with a
               latency of exactly 36 cycles.
reserved       Data frames behind reserved frames (random kinds 2 to 63) with ``dsp_symbol_ready``    kinds 2-63
               high and every beat taken at once: a reserved frame first on an empty path, one
               between two data frames, one after every 1, 2, 4, 8 and 16 data frames, data and
               reserved frames alternating, runs of two and three reserved frames, and a reserved
               first beat that discards beats 0 to 1 or 0 to 2 of a data frame, on an empty path
               and behind traffic. Each of the 203 data frames has a latency of exactly 36 cycles.
config         Packets with traffic waiting: ``T[0][14]`` changed between two bursts and restored,   L1, L4, R1
               forward codebook writes while ``dsp_symbol`` is stalled mid-frame, an inverse
               codebook write with a label frame half in, priors and shift. Label-side drains run
               while samples must keep flowing (the samples that release the label frame come
               only once the packet is at the head), and a prior drain while labels must. Reserved
               kinds and targets, ignored fields and an unread table word. A ``T[0][14]`` whose
               ``C2`` is 2^26 plus ``C1 + 1``, with 17 transmit frames between ``C1`` and the
               default ``C2`` (two at each context) and label frames of ring 3 at position 0,
               which flag an index error. Two prior packets back to back, the first rewriting the
               priors in force, with samples offered throughout, so that a beat is taken while
               the port is open between the drains. A count-table write to an unread word with
               four frames behind it, every beat taken at once while the engines read ``T[0][14]``
               again. Last, eleven ``T[15][w]`` words with fields out of order or of 2^26 or more,
               each met by four frames in a row (one at each engine), and six label frames that
               read them.
drains         Count-table and inverse codebook packets, each alone in the transmit store, and a     L1, L4
               label frame whose first beat comes one cycle before the close takes effect, in that
               cycle (with no gaps, a gap before beat 1, one before beat 3, and gaps before beats 2
               and 3) and one cycle after. Packets right behind a count-table write while the
               engines read ``T[0][14]`` again: a second root write with and without a data frame
               between, forward codebook writes, an inverse codebook write with label frames offered
               throughout, and a prior write with samples offered throughout. Last, the label frame
               store fills while ``fec_rx`` is stalled, and each entry takes a new frame as soon as
               its frame has left.
errors         Misplaced first beats on both framed inputs (interrupted frames, stray beats,         L3, L5, R2,
               repeated first beats, a first beat after 0 to 60 cycles while an earlier beat 0 is    R3
               being mapped, a first beat 29 to 32 cycles after a lone beat 0 at each of the
               eight contexts, around the cycle of its last decision, interrupted packets), labels
               over the cap, labels of weight 14 with an index of 2^26 or more, all 256 sample
               values, extreme samples, shared-bit saturation and shifts up to 15 with priors up
               to 4,095.
reset          One-cycle resets in mid-traffic and in mid-frame with the senders running, a          O1, L3
               transfer in the first cycle each ready is high, back-to-back resets, a five-cycle
               reset with the outputs stalled, priors and shift cleared while the tables are kept.
               Then 60 one-cycle resets, 4 to 63 cycles after the three inputs start together.
sequence       The sequence bit of ``fec_rx``: beat 0 held by ``fec_rx_ready``, flagged frames in    release 1.3
               mid-run, resets between frames, with beat 0 waiting and inside a frame, and random
               ready (section Sequence bit of release 1.3).
============== ===================================================================================== ============

The drain deadlock (a configuration drain must keep the other receive stream open) is finding R1, the demapper level spacing of 16 LSB is R2, and the interrupted transmit frame that must be discarded whole with the next frame mapped right is R3. O1 is covered in every run by the table load and the first frames after it. The four-state reset check and B1 to B3 are outside the testbench.

Coverage and mutants
--------------------

The sign-off run of the design, bench, coverage and mutant checks after the drains run was added passes all eight runs. It reaches 100% of the RTL's lines (639 of 639) and 99.6% of its branches (234 of 235). The branch not reached is the hold arm of the ``root_loaded`` update in shell_engine. Of the mutants of the default draw, 30 of 30 over all modules are caught (one more was proved equivalent and three were set aside by the sign-off rules for RAM pins and scan mode), and 19 of 20 in control logic (one set aside).

The draws of seeds 1 to 4 were run as well, before and after the drains run was added, with the same result:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      19 of 20
1       30 of 30      18 of 20
2       27 of 30      19 of 20
3       28 of 30      20 of 20
4       30 of 30      20 of 20
======= ============= =============

The mutants that survive in any of the five draws are listed below, with the reason that no port test can tell them from the design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - mutant
     - draws
     - reason
   * - tx_frame_in: slot gate of entry 0, beat 3, with ``start | restart`` stuck at 1
     - default
     - The slot also loads while beat 3 of the open frame in entry 0 is due and not yet taken. The real beat 3 is written over it before the entry is read, so only power changes.
   * - shell_engine: update condition of ``root_loaded`` inverted
     - 1
     - The operand register takes the root word again in every cycle in which the root is selected, with the same value, so only power changes.
   * - smd_slice: ``&engine_idle`` in ``tx_idle`` stuck at 1, or one engine's bit of it
     - 2, 3
     - A packet is taken only once every earlier frame has left the transmit store, which frees its engine context, and no frame behind it is dispatched before the packet is done. config_ctrl leaves a count-table write only once every engine has its root word again. The engines are therefore idle whenever config_ctrl reads ``tx_idle``, and the term changes nothing.
   * - config_ctrl: ``roots_ready`` stuck at 1 in the root state
     - 1, 2
     - config_ctrl goes idle two cycles earlier after a count-table write. A packet right behind it closes its port two cycles earlier, and the data frames behind it are dispatched earlier, from the first cycle in which every engine has its root word, since tx_frame_in waits for the root words itself. Contents and order stay within the interface rules, which leave these cycles open.
   * - inverse lane 0: SRAM write data bit 12 inverted
     - 2
     - Bits 31:8 of an inverse codebook word are not used, and the lane reads bits 7:0 only.
   * - tx_symbol_out: bit 8 of the part-select offset into ``head_fields`` set
     - 2
     - The offset then lies outside the 160-bit vector, which reads unknown in a four-state simulator. Verilator drops the index bits that the vector does not need and reads the same field, so the mutant cannot differ in the bench's simulator.
   * - label_in: header gate of entry 7, beat 1, on the inverted clock
     - 3
     - The header register loads at the falling edge of an enabled cycle, with the values that it would take at the next rising edge. A header is written while its frame is assembled or when its result arrives, and read at dispatch, once the frame is complete, or at output, once the result is in, so never in the cycle of a write.

Each change was also made by hand in a copy of the RTL and run on all eight runs. For all but the ``roots_ready`` mutant, the port trace in Verilator equals the design's in every cycle. With ``roots_ready`` stuck at 1 every run is 480 cycles shorter, two cycles for each of the 240 count-table packets of the table load. The transfers on every output are the same, except that in the drains run two more sample beats of the prior window take the new priors, which the window allows. The part-select copy fails the config run in the four-state simulator, with unknown ``dsp_symbol`` data.

The drains run was written for the ``engine_idle``, ``roots_ready`` and header gate mutants, which looked observable, and is kept although, for the reasons above, it does not catch them. The same mutants survive with it in every draw.

The label-port checks of the drains run were seen to fail on copies under ``build/verify/local``: cases whose marked first beat comes one cycle early (no low cycle after it), a frame marked as open at a close where no close comes (ready high after beat 3), and copies of label_in that see a frame's start one cycle late (two low cycles), that close at once in mid-frame, and that keep the port low while beat 3 is due. A copy of the testbench that never counts a checked frame failed the count at the end of the run. Cases that expect the old contents for the frame one cycle late, or the second root word for the frame between two root writes, failed on the received and the symbol data.

LLR range of release 1.1
------------------------

Release 1.1 saturates every LLR to -31 to +31 (interface document, section Demapping) and was made as an ECO on the release 1.0 layout, with the model, testbench and cases of release 1.0 kept as they were and the test changes held as a patch that the ECO stage applied to a copy. Release 1.2 folds that patch into model/, tb/ and tests/, and its testbench is the locked copy of release 1.1's, which holds the function fixed while the implementation changes. The patch changed the following:

- Model. ``LLR_MIN`` is -31, for saturated differences and shared ones alike. ``llr_terms`` gives the shared value or the shifted difference of each label bit before saturation, which the generator uses to place the cases below. The self-test also checks that the range is symmetric and that a shared one, a difference of -256 and a difference of exactly -32 all give -31.
- Testbench. ``+cases=DIR`` names the folder of the case files, ``tests/cases`` by default, so the frozen runs still read the committed cases. Any ``fec_llr`` transfer that holds -32 fails, whatever the cases expect. An LLR mismatch also names the first LLR that differs, by lane and label bit, with both values in decimal.
- Generator. The errors run ends with the directed LLR-limit cases. The run count stays at eight.

Directed LLR-limit cases
^^^^^^^^^^^^^^^^^^^^^^^^

The cases take each of the three sources of -32 in release 1.0 in every lane and every label bit, under four settings of the priors and the LLR shift. Each setting is written by packets and followed by a data frame, and its sample beats wait for that frame's last symbol beat. For each setting the generator draws symbols from the run's fixed seed and keeps every symbol that reaches a term not reached before, until each term of the table is reached in each label bit that it names. It stops with an error if 40,000 draws are not enough. The ``n`` symbols of a setting are sent as ``n`` beats, with symbol ``(i + j) mod n`` in lane ``j`` of beat ``i``, so every demapper lane demaps every symbol.

=================== ===== ==================================== ====================== =====
priors              shift terms in every label bit             terms in amplitude     beats
                                                               bits only
=================== ===== ==================================== ====================== =====
0, 0, 0, 0          0     shared one, below -32, exactly -32                          26
0, 0, 0, 0          2     shared one, below -32, exactly -32                          26
0, 33, 1, 0         0     shared one, below -32, exactly -32   -33 and -31            41
0, 1000, 2000, 4095 6     shared one                           below -32, exactly -32 21
=================== ===== ==================================== ====================== =====

A shared one is a label bit that both levels of its dimension have set. The other terms are the shifted difference ``D >>> S`` before saturation. Between two levels at shift 0 and with no priors, the difference is a multiple of 32, and it is exactly -32 at 7 LSB from the nearer level. The priors of the third setting give the values on either side of the limit. At shift 2 a difference of -128 is brought to the limit, and at shift 6 the priors bring differences of about -2,000 to it. The two levels of a sign bit (-8 and +8 LSB) have the same amplitude, so the sign bit's difference is ``-32 y`` for a sample ``y`` of 0 to 7, whatever the priors. It cannot reach the limit at a shift of 3 or more, and the last setting asks for the limit in the amplitude bits only.

Results
^^^^^^^

On the ECO's RTL the design, bench and coverage checks of release 1.1's ECO configuration passed, and so did all eight runs. The workload run gives 4.000 symbols a cycle, a transmit latency of 36 cycles and 9,625 cycles, as in release 1.0, and the runs take 7,081 to 11,640 cycles. The errors run takes 10,203 cycles, against 9,861 in the frozen run without the directed cases. The runs reach 100% of the lines (639 of 639) and 99.6% of the branches (234 of 235), with the same branch not reached as in release 1.0.

The new testbench and cases were also run on release 1.0's RTL, in a copy with the tests patch alone (run 09). Every run fails at the first LLR beat that holds a -32, where the cases expect -31:

=================== ========== ==== =========
run                 first beat lane label bit
=================== ========== ==== =========
workload            0          0    6
backpressure seed 1 0          0    5
backpressure seed 2 0          0    5
stalls              0          0    0
config              0          0    4
drains              0          0    1
errors              10         0    3
reset               0          0    1
=================== ========== ==== =========

The workload and errors runs report::

    cycle 5542: fec_llr beat 0: expected 8617e17f07df61f7e185f8617e185f7e122185fc217e18617d085f7df7e16217df7df7df got 8207e07f07df61f7e081f8207e081f7e022081fc207e08207d081f7df7e06207df7df7df, first in lane 0 bit 6: expected -31 got -32
    cycle 5319: fec_llr beat 10: expected 7df85f7e17df85f7e17df85f7e17df85f7e17df85f7e17df85f7e17df85f7e17df85f7c0 got 7df81f7e07df81f7e07df81f7e07df81f7e07df81f7e07df81f7e07df81f7e07df81f7c0, first in lane 0 bit 3: expected -31 got -32

The simulator stops at the first error, and the directed cases come last in the errors run. They were therefore also run on release 1.0's RTL in a local copy of the testbench with the error limit lifted. All 114 directed beats differ, each lane in 581 LLRs, and every LLR that differs is -32 where -31 is expected. The range check was seen to fail on its own as well. With the committed release 1.0 cases on release 1.0's RTL, the new testbench fails the workload run with ``fec_llr beat 0: LLR -32 in lane 0 bit 6``.

The mutants of the ECO's RTL were drawn by default and with ``--seed`` 1 to 4:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      19 of 20
1       30 of 30      18 of 20
2       27 of 30      19 of 20
3       28 of 30      20 of 20
4       30 of 30      20 of 20
======= ============= =============

Every survivor is one of release 1.0 in the same draw, as listed in section Coverage and mutants, so the ECO adds none. Draws 2 and 4 each place one mutant on the multiplexer that selects an LLR in the last demapper stage, and both are caught.

Release 1.2
-----------

Release 1.2 clocks each SRAM through a clock gate of its own, enabled by the same request that drives its ``ce_in``. It changes no port's behaviour. The locked testbench passes all eight runs on it, with 4.000 symbols a cycle and a transmit latency of 36 cycles in the workload run, 100% of the lines and 99.6% of the branches, and the equivalence of the final netlist with the RTL holds (run 11). The mutants were drawn by default and with ``--seed`` 1 to 4:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      19 of 20
1       30 of 30      18 of 20
2       27 of 30      19 of 20
3       28 of 30      20 of 20
4       30 of 30      20 of 20
======= ============= =============

Every survivor is one of release 1.0 in the same draw, as listed in section Coverage and mutants (the SRAM write data bit of draw 2 now stands at line 22 of the wrapper), so the clock gates add none.

The models leave ``rd_out`` unknown after a clock edge without ``ce_in``, and the gated macro no longer sees one, so a consumer that read ``read_data`` one cycle late would pass the bench of release 1.2 (design review, row P4). No consumer does: each takes ``read_data`` only in the cycle after its access.

SRAM read window
----------------

The SRAM models hold the read word on ``rd_out`` until the macro's next clock edge, as the macro behind its clock gate does, so a consumer that takes ``read_data`` a cycle or more late is no longer caught by them (design review, row P4). Each consumer takes ``read_data`` only in the cycle after its access.

Sequence bit of release 1.3
---------------------------

Release 1.3 gives every received frame a sequence bit in status bit 2 (interface document, sections Inverse mapping and Reset). In the model, ``ReceiveSequence`` hands out the bits in the order in which ``fec_rx`` carries the frames and restarts at 0 at every reset. ``inverse_frame`` leaves the bit clear, because it depends on the order of the frames and not on their labels. The generator sets the bit in the expected ``fec_rx`` frames of every run. The self-test checks 0, 1 and 0 over an over-cap, a valid and an over-cap frame, and 0 again after a reset.

The testbench also checks the bit by its own count, whatever the cases expect. Beat 0 of frame ``k`` after a reset, or after the start of the run, must have status bit 2 equal to ``k mod 2`` and status bits 5:3 zero. A mismatch names the frame and the bit, and is reported before the whole beat is compared with the cases.

A label sender that has sent its whole segment goes on with the next segment's beats until the reset comes, and the frames that it sends early carry the old segment's bits. These equal the bits that the cases give them after the reset only if the old segment holds an even number of frames. After an odd number, the generator holds the next segment's first label beat until the reset that starts it. The reset run now sends four label frames instead of three between its last 60 resets, so that the early frames still meet those resets, and its transmit and sample data after that point are drawn anew. A copy of label_in whose ``symbol_valid`` is not reset passes the reset run with three frames held in this way, and fails it with four.

The sequence run (``+test=sequence``) holds the directed cases:

=========================== =========================================================================
case                        content
=========================== =========================================================================
beat 0 held                 ``fec_rx_ready`` low with valid high across beat 0 of seven frames, for 1
                            to 31 cycles, and across beat 3 of three frames, for 2 to 6 cycles
flagged frames              four frames over the cap and four with an index error, alone and in runs
                            of two and three, each followed by valid frames
reset between frames        after 27 frames, with ``fec_rx`` idle
reset with beat 0 waiting   after four frames, with beat 0 of the fifth held by ``fec_rx_ready``
reset inside a frame        beats 0 and 1 of frame 2 sent and beat 2 held, and beats 0 to 2 of frame
                            3 sent with ``fec_rx_ready`` high, so that beat 3 is lost
random ready                40 frames at 40% ready, with flagged and random label frames among them
=========================== =========================================================================

Every reset is followed by frames whose bits are checked. In the first three resets the bit in force is 1, because an odd number of beat 0s have entered the output, so a design that keeps the bit across reset fails there.

The new checks were seen to fail on two copies of rtl/rx_bits_out.sv outside the project. In one the bit is stuck at 0 (``sequence_q <= !sequence_q`` replaced by ``sequence_q <= 1'b0``), and the other toggles it with every beat (``load & (beat == 2'd0)`` replaced by ``load``). Every one of the nine runs fails at frame 1 of its first segment, with the same line for both copies, since four toggles a frame bring the bit back to 0 at every beat 0. The workload run reports the following, the second line with the error limit raised::

    cycle 5565: fec_rx frame 1: sequence bit (status bit 2) 0, expected 1
    cycle 5565: fec_rx beat 4: expected 000000000000000000000000000000000000000000000000000000000001724a42706d84 got 000000000000000000000000000000000000000000000000000000000001724a42706d80

Two more copies were run. One whose bit is not reset fails the reset run (``cycle 5484: fec_rx frame 0: sequence bit (status bit 2) 1, expected 0``) and the sequence run, and passes the other seven. One that toggles the bit in every cycle in which beat 0 is due, loaded or not, passes the workload run and fails the other eight.

On the release 1.3 RTL the sign-off run of the lock, design and bench checks passes all nine runs, with 4.000 symbols a cycle and a transmit latency of 36 cycles in the workload run. The workload run still takes 9,625 cycles, the sequence run 6,182, and the runs 6,182 to 11,640. The runs reach 100% of the lines (646 of 646) and 99.6% of the branches (239 of 240), with the same branch not reached as before. The mutants were drawn by default and with ``--seed`` 1 to 4:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      19 of 20
1       30 of 30      18 of 20
2       27 of 30      19 of 20
3       28 of 30      19 of 20
4       30 of 30      20 of 20
======= ============= =============

The draws place ten mutants in rx_bits_out, and all are caught. One lies on the new logic, ``sequence_q`` stuck at 0 (default draw, line 58). No draw places one on the line that writes status bit 2, so that line was checked by hand in a further copy that writes the sequence bit into bit 2 of every beat. It fails every run at an early beat 1, 2 or 3 on ``fec_rx``.

Every survivor is one of release 1.2 in the same draw, as listed in section Coverage and mutants, but for one in draw 3, where the new RTL moved the draw: the slot gate of ``tx_frame_in`` entry 3, beat 2, with ``start`` stuck at 1 (line 128). It loads the slot while beat 2 of the open frame in entry 3 is due, like the slot gate mutant of the default draw, and the real beat 2 is written over it before the entry is read. It was not run by hand.

Release 1.4
-----------

Release 1.4 keeps release 1.3's function and its locked testbench. label_in writes its store count's next value as a select on ``start`` and ``frame_taken`` instead of an add (smd_slice integration notes, section Views); the two forms are equal for every value of the count, and sign-off's ``equiv`` and ``rtl`` checks prove the routed netlist equal to that RTL. In run 15 all nine bench runs passed on the RTL and the netlists, coverage stayed at 100% of lines and 99.6% of branches, and the default draw gave 30 of 30 and 19 of 20, the survivor being the ``tx_frame_in`` slot gate listed above. Draws 1 to 4 were not run again for this release.

Release 2.0
-----------

Release 2.0 keeps release 1.3's function and the locked testbench, and is signed off at 709 and 666 ps. Its RTL changes the timing of three units: shell_engine forms the three differences in the read cycle (the subtractions move ahead of the operand registers, and a frame's first decision takes its differences from the dispatch cycle, or from the context's read cycle when it is dispatched in its own slot), demap_lane takes the first minimum stage from one level of comparisons, and pass_through gates stage 1 in groups of 16 flip-flops. No port transfer moves: a copy of the bench that dumped every port in every cycle gave the same trace on the new shell_engine as on release 1.4's in all nine runs, the transmit latency stays 36 cycles in every workload frame, and ``make check-rx-latency`` measures 9 cycles from every sample beat to its LLR beat.

The configuration of each grade runs the bench at its own clock (``+period_ns`` of 0.709 and 0.666 ns), and CI runs the lock, design and bench checks of both. On the release RTL the default draw catches 30 of 30 mutants over all modules and 20 of 20 in control logic, and the runs reach 100% of the lines (664 of 664) and of the branches (244 of 244); the ``root_loaded`` register, whose hold arm was the one branch not reached before, is gone. The draws of seeds 1 to 4 were run again:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      20 of 20
1       30 of 30      19 of 20
2       27 of 30      19 of 20
3       28 of 30      19 of 20
4       30 of 30      20 of 20
======= ============= =============

Every survivor is one listed in section Coverage and mutants or in section Release 1.3: ``roots_ready`` (draws 1 and 2), ``engine_idle`` (2 and 3), the SRAM write data bit and the part-select offset (2), the header gate on the inverted clock and the slot gate of ``tx_frame_in`` (3). None lies on the changed logic.

A first version of the demap change added an eighth register stage between the two minimum levels. It passed every bench run with the receive latency at 10 cycles, since the locked testbench checks transfers and the transmit latency only; ``make check-rx-latency`` fails on it. A copy of that version whose lane ``busy`` left out the new stage also passed all nine runs, so a drain that ends with a beat in that stage is not caught by the bench; the released lanes have no such stage.

Release 2.1
-----------

Release 2.1 changes no RTL, constraint or testbench file. Its layout is new (the M9 grid), so the checks on the netlist ran again in its release run (run 20): the bench on the RTL and on the routed netlist at both grades, equivalence, the rtl check, the default draw of mutants and coverage, the scan chains and their shift, the four-state reset checks and the receive latency. The draws of seeds 1 to 4 were not run again, since they mutate the RTL, which is release 2.0's.

Release 2.2
-----------

Release 2.2 keeps a ``fec_tx`` frame of a reserved kind out of the transmit frame store (smd_slice specification, section Frame store and dispatch), and adds the ``reserved`` run, written from the interface document. The run fails on release 2.1's RTL at its first marked frame (37 cycles where 36 are due), and with the error limit raised its frames behind reserved frames take 66 to 126 cycles and ``fec_tx`` stops taking beats at once once the store fills. On release 2.2's RTL all ten runs pass, with every one of the run's 203 marked frames at 36 cycles. The runs reach 100% of the lines (670 of 670) and of the branches (247 of 247). The default draw of mutants gave 30 of 30 and 20 of 20; the ``reserved`` run caught six of them, among them the inverted ``keep`` term of a discarding first beat. The draws of seeds 1 to 4 were run on the same RTL after the release:

======= ============= =============
draw    all modules   control logic
======= ============= =============
default 30 of 30      20 of 20
1       30 of 30      19 of 20
2       27 of 30      19 of 20
3       28 of 30      20 of 20
4       30 of 30      20 of 20
======= ============= =============

Every survivor is one listed in section Coverage and mutants: ``roots_ready`` (draws 1 and 2), ``engine_idle`` (2 and 3), the SRAM write data bit and the part-select offset (2), and the header gate on the inverted clock (3). The slot gate mutant of ``tx_frame_in`` that survived draw 3 since release 1.3 is no longer drawn, because the draw follows the text of each expression and the unit's frame assembly was rewritten. The SRAM models are the specification's, which hold the read word until the macro's next clock edge (section SRAM read window), and every run passes with them.

Running
-------

The cases are written by::

    python3 tests/gen_cases.py

The simulator builds and runs the testbench from the project root, one run per ``+test`` argument::

    verilator --binary --timing -Wno-fatal --top smd_slice_tb -Mdir build/tb/obj -o smd_slice_tb \
        rtl/*.sv tb/models/*.sv tb/smd_slice_tb.sv
    build/tb/obj/smd_slice_tb +test=config +period_ns=0.709

The clock gate cell needs a behavioural model in a local run. Verilator stops at the first ``$error``, so ``+verilator+error+limit+20`` shows more mismatches. The design description lists the runs with ``+test=workload``, ``+test=backpressure +seed=1``, ``+test=backpressure +seed=2``, ``+test=stalls``, ``+test=config``, ``+test=drains``, ``+test=errors``, ``+test=reset``, ``+test=sequence`` and ``+test=reserved``.
