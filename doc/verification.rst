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
- Every ready and valid output is low from cycle ``n + 2`` to cycle ``m + 1`` of each reset. ``fec_label_ready`` is high at ``m + 3``, and so is ``dsp_sample_ready`` when ``fec_llr_ready`` was high for the two cycles before. ``fec_tx_ready`` is high at ``m + 5``. No ready rises earlier: the two receive readies are low at ``m + 2``, and ``fec_tx_ready`` is low from ``m + 2`` to ``m + 4``.
- A data frame whose beat 3 is marked in the cases has a transmit latency of exactly 36 cycles. The workload run marks every frame.
- An input beat marked in the cases is taken in every cycle in which it is valid. This is used only where the store is nearly empty.
- No ready or valid output, nor ``fec_rx_first`` with its valid, is unknown.
- ``pass_east_valid`` equals ``pass_west_valid`` two cycles earlier, and ``pass_east_data`` equals the data of the last valid word two or more cycles back. This holds in reset too.

A configuration write that races label or sample traffic can fall before or after a given frame, depending on the design's drain timing. Beats in that window have two allowed values, from the old and the new contents. Within a window the stream must switch once, from old to new, and a received frame must not mix the two.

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
============== ===================================================================================== ============

The drain deadlock (a configuration drain must keep the other receive stream open) is finding R1, the demapper level spacing of 16 LSB is R2, and the interrupted transmit frame that must be discarded whole with the next frame mapped right is R3. O1 is covered in every run by the table load and the first frames after it. The four-state reset check and B1 to B3 are outside the testbench.

Running
-------

The cases are written by::

    python3 tests/gen_cases.py

The simulator builds and runs the testbench from the project root, one run per ``+test`` argument::

    verilator --binary --timing -Wno-fatal --top smd_slice_tb -Mdir build/tb/obj -o smd_slice_tb \
        rtl/*.sv tb/models/*.sv tb/smd_slice_tb.sv
    build/tb/obj/smd_slice_tb +test=config +period_ns=0.709

The clock gate cell needs a behavioural model in a local run. Verilator stops at the first ``$error``, so ``+verilator+error+limit+20`` shows more mismatches. The sign-off configuration lists the runs with ``+test=workload``, ``+test=backpressure +seed=1``, ``+test=stalls``, ``+test=config``, ``+test=errors`` and ``+test=reset``.
