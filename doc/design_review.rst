smd_slice design review
=======================

The plan was reviewed against the requirements before design work, and later by a second reading of the plan. Each row gives the failing case as found, its severity, the fix that the design carries, and the test or run that covers it. Bench runs are named by their ``+test`` argument (see the smd_slice verification document).

Plan review
-----------

=== ================================================================ ======== =============================================================== ======================================
id  failing case                                                     severity fix                                                             covered by
=== ================================================================ ======== =============================================================== ======================================
O1  The kit's SRAM models OR each write into the old word, so a      high     Own SRAM models with a plain write in every simulation and      every bench run (tables are loaded by
    table load from an unknown array reads back unknown, and an               as the macros' sign-off models. Wrappers hold ``ce_in`` low     packets first), four-state reset run
    unknown address then fills the whole array with unknowns.                 unless an access with a known address is requested.
O2  A ready rule tied to context state slips one cycle every 12      high     ``fec_tx_ready`` depends only on the frame store's space.       ``workload``: symbols_per_cycle
    frames (3.92 symbols per cycle).                                                                                                          must be 4.000 (locked goal)
O3  A context B result reaches the output one cycle late, and the    low      Every frame is released exactly 33 cycles after dispatch, so    ``workload``: tx_latency_cycles
    latency table was one cycle short.                                        all frames see 36 cycles and the stream has no gaps.            (locked goal, at most 39)
L1  The prefetched ``T[0][14]`` is stale after a table load.         high     Root word re-read after reset and after every count-table       ``config``: table with a different
                                                                              write, ports closed until it is registered.                     ``T[0][14]``, frame in the first cycle
                                                                                                                                              after reopening
L2  A context could release its result before beat 3 has arrived    high     The result is released only with beat 3 in the store.           ``stalls``
    when the source stalls for longer than the recursion.
L3  A reset of the block alone leaves the framed inputs misaligned.  high     First-beat flags on ``fec_tx``, ``fec_label`` and ``fec_rx``;   ``reset``, ``errors``
                                                                              assembly discards beats until a first beat; a first beat
                                                                              mid-frame restarts the frame.
L4  A codebook write could land inside a label frame or while a      medium   Labels close at a frame boundary, and the write waits until    ``config``
    transmit frame waits for its codebook read.                               every reader of the target is empty.
L5  Labels of weight 14 can rebuild an index of 2^26 or more, and    medium   Status bit 1 for an index of 2^26 or more; weight held at 0     ``errors``
    all-3 rings read outside the table.                                       from the first over-cap position.
B1  Two stacked 42 um codebooks do not fit a 66 um lane column.      high     The two codebooks sit side by side in x.                        floorplan check, placed picture
B2  A 12 um engine channel is too dense, and repeaters on the        medium   16 um channels, no repeaters on the codeword bus, one buffer   floorplan check, channel density,
    codeword bus take the SRAM pins' tracks.                                  per bit at stage 1.                                             pass-through slack in sign-off timing
B3  Macro power for the drop analysis would be counted twice.        low      The drop analysis uses the SRAM views' power alone, marked     sign-off power and drop reports
                                                                              as an estimate.
=== ================================================================ ======== =============================================================== ======================================

Second reading
--------------

=== ================================================================ ======== =============================================================== ======================================
id  failing case                                                     severity fix                                                             covered by
=== ================================================================ ======== =============================================================== ======================================
R1  A packet for a ring prior closes both receive inputs. A decoder  high     Only the receive input that feeds the target's readers is      ``config``: sample traffic keeps
    that needs LLRs before it can send labels, or labels before it            closed (labels for targets 0 and 2, samples for 3 and 4).       flowing during a label-side drain,
    can take LLRs, then never lets the drain finish.                                                                                          labels during a sample-side drain
R2  The plan placed the levels 32 LSB apart, while the requirement   high     Levels at ``16 i - 56``, nearest level ``(y + 64) >> 4``        ``errors`` (extreme samples),
    gives one grid step per 16 LSB, so a sample at the outer level            clamped, metrics widened to 16 bits.                            every demapper run against the model
    56 was demapped as amplitude 3.
R3  A transmit frame interrupted by a first beat may already be in   medium   The interrupted frame's context is cleared, the round robin    ``errors``: first beat while beat 0 is
    an engine, and no rule released its context.                              position stays, and the replacement's first decision uses the  being mapped
                                                                              root word.
=== ================================================================ ======== =============================================================== ======================================
