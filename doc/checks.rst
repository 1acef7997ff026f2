smd_slice project checks
========================

smd_slice is laid out as a flat hard macro with 16 SRAM macros, full scan in 16 chains and a synchronous reset. The sign-off command measures timing, the power grid, the layout rules and the testbench runs. Seven short checks of the project's own hold the layout, the netlists, the reset behaviour and the receive latency to the targets that it does not measure, from the smd_slice specification (sections Floorplan, Scan and test, Shell recursion and Vt) and the smd_slice interface (sections Reset, Scan, and Flow control and throughput). Each check prints one line ending in ``check: PASS`` or ``check: FAIL``, and prints every failure on a line of its own that begins with ``FAIL`` or ``ERROR``. A check that cannot read its inputs or whose tool stops fails.

The checks run from the project root with make. Every target writes its log to ``build/checks/NAME.log``, and ``make check-all`` runs all of them and fails when any one fails. ``make signoff`` runs them, the views readback and the power window check on the final layout, after the sign-off command at both grades.

The layout is closed at 666 ps and signed off at two grades, each with a sign-off configuration of its own (specification, section Speed grades). The Makefile sets ``PERIOD_PS``, which ``constraints/func.sdc`` reads, to 666 ps for the flow and for every check that does not depend on the period. The checks that do run once at each grade, and their logs carry the grade's name:

================= ============================== ========= ===========================================
grade             configuration                  period    design file (bench clock)
================= ============================== ========= ===========================================
``smd_slice``     ``signoff/smd_slice.toml``     709 ps    ``design.json``, 0.709 ns
``smd_slice_1g5`` ``signoff/smd_slice_1g5.toml`` 666 ps    ``design_1g5.json``, 0.666 ns
================= ============================== ========= ===========================================

================= ======================================== ===========================================
target            script                                   default input
================= ======================================== ===========================================
check-floorplan   ``checks/floorplan_check.py``            final DEF if there is one, else placed DEF,
                                                           and the floorplan DEF
check-scan        ``checks/write_netlist.tcl``,            netlist written from that DEF
                  ``checks/scan_check.py``
check-scan-shift  ``checks/scan_shift_tb.sv``              the same netlist and its chain list
check-xreset      ``checks/xreset_tb.sv``                  RTL, then the synthesized netlist
check-rx-latency  ``checks/rx_latency_tb.sv``              RTL
check-slvt        ``checks/slvt_share.tcl``                routed or placed DEF
check-recursion   ``checks/recursion_slack.tcl``           routed or placed DEF, SPEF of the routed one,
                                                           at each grade
check-power-      ``checks/power_window.py``               each grade's configuration and the workload
window                                                     log of its release run (CI: of its own bench
                                                           run)
check-abutment    ``checks/abutment_layout.py``,           the views (LEF abstract, netlist, parasitics,
                  ``checks/abutment_timing.tcl``           models of mode func) and the final DEF
================= ======================================== ===========================================

The inputs can be given on make's command line:

===================== ==================================================================
variable              default
===================== ==================================================================
CHECK_DEF             ``build/flow/eco/smd_slice.def``, else the route or place stage's DEF
CHECK_FLOORPLAN_DEF   ``build/flow/floorplan/smd_slice.def``
CHECK_SPEF            ``build/flow/eco/smd_slice.spef``, else the route stage's, when one exists
CHECK_SYNTH           ``build/flow/synth/smd_slice.v`` (empty for the RTL alone)
CHECK_RTL             ``rtl/*.sv``
CHECK_CASES           ``tests/cases/workload``
CHECK_RESET_CYCLES    ``1 6``
CHECK_RX_LATENCY      ``9``
===================== ==================================================================

The layout scripts run in OpenROAD and source the flow's ``flow/setup.tcl``, so they read the same libraries, wire values and corners as the flow. OpenROAD refuses ``set_wire_rc`` and ``set_dont_use`` before a design is linked, so ``checks/read_layout.tcl`` holds those calls and makes them once the DEF is read. The simulations run in four states from an unknown start, with the kit's standard-cell models and their timing left out. The kit gives RVT models only, so ``checks/cell_models.py`` writes a copy under ``build/checks/cells`` in which every model also stands under its LVT and SLVT name.

Floorplan
---------

``make check-floorplan`` reads the placed or routed DEF, the floorplan DEF, the kit's LEF views and the macro halo (``set halo`` in ``flow/floorplan.tcl``, or ``--halo``). It holds the layout to these targets:

=============================== ===============================================================
item                            target
=============================== ===============================================================
outline                         aspect ratio 1.5 within 1 %, wider than tall
utilization at floorplan        63 % within 2 points
macros                          16, placed, inside the core, none overlapping, N (R0) or FN (MY)
keep-out                        no standard cell, tap included, within the halo of a macro
SRAM row                        the eight count tables at one height, at least 10 um below the
                                core's north edge
engine pair ``e``               shell table FN to the west of inverse table N, channel between
                                them at least 16 um and under 16.5 um wide
lane column ``e``               inverse codebook under the channel against the row, forward
                                codebook on the core's south edge, side by side in x
pin sides                       ``fec_*`` north, ``dsp_*``, ``clk``, ``rst_n`` and ``scan_*``
                                south, ``pass_west_*`` west, ``pass_east_*`` east
codeword bus pins               M6, within the height of the SRAM row
codeword pin pairs              ``pass_west_X`` and ``pass_east_X`` on the same layer and at
                                the same height for every data bit and the valid, in bit order
                                from the bottom with the valid on top, and no two bits on
                                adjacent M6 tracks
layers                          no pin and no wire of a signal or clock net above the top
                                routing layer of the limits (M7), and no ``set_routing_layers
                                -signal`` in ``flow/`` that reaches above it
=============================== ===============================================================

The utilization counts standard cells (tie cells included, taps and fill left out) and macros over the core, which is the bounding box of the rows. The PASS line says whether the DEF has routing and whether the flow sets its signal layers yet. The overlap of standard cells among themselves is left to the placer's own legality check.

It was seen to fail on copies of the placed DEF under ``build/checks/bad``: an inverse count table turned to S and moved 1 um west (orientation, the channel of 14.9 um, 770 cells in its halo), an inverter moved into a table, ``fec_tx_valid`` moved to the west edge, ``pass_west_data[3]`` moved below the SRAM row, an M8 segment with a VIA78 added to a net, the die cut to 200 um wide (aspect ratio 1.286), and the top rows removed from the floorplan DEF (utilization 69.4 %). A copy of a placed DEF with ``pass_east_data[7]`` moved up by one M6 track (64 nm) failed on that pair, and a copy of a routed DEF with both pins of ``data[7]`` moved down one track, next to ``data[6]``, failed on the spacing. A copy of ``flow/`` with ``set_routing_layers -signal M2-M9`` failed too, and a missing DEF fails with the file's name.

Scan chains
-----------

``make check-scan`` writes the netlist of the layout with OpenROAD (under ``build/checks/netlists``, named after the DEF's path) and traces each chain from ``scan_in[i]`` through buffers and inverters to the next scan input, until it reaches a scan output. It fails when:

- a chain forks, breaks, loops or ends at another chain's ``scan_out``,
- there are not 16 chains, or their lengths differ by more than one flip-flop,
- a flip-flop has no scan twin or is on no chain,
- the SE pin of a clock gate or of a scan flip-flop is not driven from ``scan_enable`` through buffers and an even number of inverters.

No functional flip-flop is kept out of the chains. The spare cell clusters (specification, section Spare cells) each hold one flip-flop and one clock gate that are not clocked and not on a chain. The check takes a flip-flop or clock gate as a spare only if its name is a top-level ``spare_NN_*``, every input is on a tie cell and no output drives a load, and counts them apart. Any other flip-flop is checked as above, so a spare put to use by a metal-only change must be on a chain with its SE on ``scan_enable`` (release 1.3's sequence register is). The SRAMs are macros and are not traced. The check writes each chain's length and inversion (flip-flops and inverters along it, taken modulo 2) beside the netlist, as plusargs of the shift simulation.

It was seen to fail on edited copies of the netlist: one flip-flop's SI moved to skip the flip-flop before it (a fork, then 783 flip-flops on no chain), and a clock gate's SE tied to ``rst_n`` with one scan flip-flop turned into DFFHQNx1. With the spare clusters in, it failed on copies in which a spare flip-flop's output drove logic, a spare flip-flop's clock was on ``clk``, a functional flip-flop was renamed ``spare_99_sdfh``, and a spare clock gate's SE was on ``scan_enable``. Up to release 1.2 it failed every spare with a connected pin, which release 1.3's used flip-flop broke. Since then a spare that is not wholly tied off is checked as a flip-flop or clock gate like any other: on release 1.3's netlist the first two copies fail (on no chain, SE on the tie), the renamed flip-flop passes as the chain member it is, and so does the clock gate, whose SE is on ``scan_enable`` and whose output drives nothing. Copies in which the used spare flip-flop's SE or SI was left on its tie fail (SE off ``scan_enable``; 356 flip-flops on no chain).

Scan shift
----------

``make check-scan-shift`` simulates the layout's netlist from an unknown state with ``scan_enable`` high and the functional inputs idle. Each ``scan_in[i]`` takes three parts, each 16 bits longer than the longest chain: ``0011`` repeated, a pseudo-random stream seeded by the chain's number, and ``1100`` repeated. The random part shows a chain that is shorter, longer or crossed with another, which the periodic parts alone would not. Once the chain has filled, every bit on ``scan_out[i]`` must equal the bit that entered its length of cycles before, inverted when the chain inverts. The SRAMs are replaced by models whose read data stays unknown, since no chain passes through them.

It was seen to fail on the netlist with the skipped flip-flop, run with the chain lengths of the good netlist: chain 3 gave 988 mismatches.

Reset in four states
--------------------

``make check-xreset`` simulates the RTL and then the synthesized netlist, each from an unknown state, with ``rst_n`` unknown for three cycles and then low for one cycle and, in a second run, for six. The inputs are idle and known, every ready input is high, and the codeword bus carries a valid word in two cycles of three. From cycle ``n + 2`` every ready and valid output and ``pass_east_valid`` must be known in every cycle, and every ready and valid output low until cycle ``m + 1`` (smd_slice interface, section Reset). ``fec_rx_first`` comes from a plain register, which the units' reset registers clear at the end of cycle ``n + 2``, so it must be known from cycle ``n + 3``.

After 300 idle cycles the run sends the table packets and the first data frame of the workload case (3,020 beats), one label frame once that frame's symbols are out, and one sample beat. The SRAMs start unknown and use the project's own models, so this is the table load followed by a first frame of design review finding O1. The four ``dsp_symbol`` beats, the four ``fec_rx`` beats and the first ``fec_llr`` beat must equal the case's expected beats, which the reference model wrote. The run ends 100 cycles after the last of them.

It was seen to fail on ``fec_rx_first``, which ``rx_bits_out`` does not reset, so that it is unknown from reset to the first received frame, on the RTL and on the netlist. With a copy of ``rx_bits_out`` under ``build/checks/patched`` that resets it, the six-cycle run passed, and it failed again with one expected symbol bit changed in a copy of the cases. The design's own assertions also run on the RTL, and after the one-cycle reset several of them fired at the edge at which the units leave reset, because ``disable iff`` reads the reset register's new value while the property reads the state sampled before it was cleared.

Receive latency
---------------

``make check-rx-latency`` simulates the RTL and measures the receive latency of every sample beat, from the cycle in which the beat is taken on ``dsp_sample`` to the cycle in which its LLR beat is taken on ``fec_llr``. The run holds ``rst_n`` low for four cycles and waits for ``dsp_sample_ready``. It then offers ten lone beats, with 1 to 21 idle cycles ahead of each, and a burst of 32 back-to-back beats, while ``fec_llr_ready`` stays high. The sample data are random and no priors or tables are loaded, because the latency does not depend on the values.

LLR beats are matched to sample beats in order, and each must follow its sample beat by exactly ``CHECK_RX_LATENCY`` cycles, passed to the testbench as ``+rx_latency`` (smd_slice interface, section Flow control and throughput). The run ends 100 cycles after the last sample beat, when the number of LLR beats must equal the number of sample beats. It fails if ``dsp_sample_ready`` or ``fec_llr_valid`` is unknown once the beats have started, on an LLR beat without a sample beat, and when it has not ended after 2,000 cycles.

It was seen to fail on the RTL with the demapper lanes of commit 3669417, which had one more stage (all 42 beats 10 cycles late), and on the current RTL with ``CHECK_RX_LATENCY=8``. It also failed on a copy of ``llr_out`` with ``dsp_sample_ready`` held low (the 2,000-cycle limit) and on a copy of ``demap_lane`` that dropped the beats whose sample bit 0 was set (14 of 42 LLR beats out, up to 37 cycles late).

SLVT share
----------

``make check-slvt`` counts the standard cells of the placed or routed DEF by threshold flavor, from the suffix of each cell's name (``_SL``, ``_L``, ``_R``). Taps, fill, decaps, end caps and macros are left out, and tie cells are counted. The SLVT share of that count must be at most 25 % (specification, section Vt). The share of their area is printed beside it.

It was seen to fail on a copy of the placed DEF in which every LVT logic gate, inverter and buffer was given its SLVT twin (72.4 %).

Recursion slack
---------------

``make check-recursion`` reports setup slack at SS on the shell recursion alone, under ``constraints/func.sdc`` at each grade's period (``recursion_smd_slice.log`` at 709 ps, ``recursion_smd_slice_1g5.log`` at 666 ps). It times the recursion's three paths (specification, section Shell recursion) apart, in the four shell engines:

============= ============================================= ================================================
path          start points                                  end points
============= ============================================= ================================================
read half     clock pin of the count table (``u_table``),   D pins of the operand registers (``operand_*``)
              the context index registers (``index_q``)     and the enable of their clock gate
              and the root word registers (``root_*``)
decision half operand registers                             the table's ``addr_in`` and ``ce_in`` pins and
                                                            the enable of its clock gate, the D pins of the
                                                            context registers, the enables of the context
                                                            clock gates
dispatch path registers of ``u_tx_frame_in`` and of the     D pins of the operand registers
              engine's state (``context_*``, ``operand_*``, and the enable of their clock gate
              ``result_*``, ``phase``)
============= ============================================= ================================================

Where a path names cells, only their edge-triggered registers are start points. End points are grouped by engine and by the context that they belong to. The operand registers and the table's pins serve both contexts on alternate cycles and form a group ``A and B`` of their own. Each group must have a timed path, and its worst slack must be at least 15 ps at each grade. The check prints every group with its worst end point, then the worst paths of each of the three. The read half and the dispatch path take the index and state registers as start points as well (design review V2). On release 2.0's layout the check gives 73.6, 60.2 and 79.7 ps at 709 ps and 30.6, 17.2 and 36.7 ps at 666 ps.

On a routed DEF it reads the given SPEF, or else extracts the wires with the platform's extraction rules. On a placed DEF it estimates the wires from placement and says so in its PASS or FAIL line. Clocks are propagated once the clock port drives a tree, and ideal before. Every pattern of start or end points must match, so a renamed register fails the check instead of dropping a path out of it. Release 1.4's RTL already has the operand registers (``operand_count`` is its read register), so the three paths match its layouts too.

On the routed layout of release 1.4's RTL closed at 666 ps the worst groups were 177.2 ps (read), 61.5 ps (decision) and 94.3 ps (dispatch) at 709 ps, and 134.2, 18.5 and 51.3 ps at 666 ps, where the decision half was worst at the table address of engines 2 and 3. On that layout at 666 ps the check failed on a copy of the script whose table address pattern was misspelt (``adr_in*``), naming the pattern, and on a copy with the limit raised to 20 ps, on those two groups. The decision half alone, as the check timed it up to release 1.4, failed on a copy of the placed DEF in which shell engine 1's table was moved to the south-east corner (-14.8 ps). The check also fails on a DEF path that does not exist.

``make views`` writes the same groups for each grade into the recursion report (``smd_slice_recursion.rpt`` at 709 ps, ``smd_slice_1g5_recursion.rpt`` at 666 ps), timed by the layout tool.

Flow gate
---------

``make flow-gate`` holds the routed layout of the ECO stage to the bars that CI sets for the flow, and runs in CI after the layout is built. ``flow/gate.py`` reads the stage's figures (``build/flow/reports/eco_figures.txt``, written by the flow's timing and routing reports) and its DEF, and lists every item that fails. An item whose key is listed in ``signoff/pending`` is printed as pending, and any other failing item fails the gate.

============================= ==============================================================
item                          bar
============================= ==============================================================
``unconstrained``             no unconstrained end point
``drc``                       no marker left by the router
``unrouted``                  every net of two pins or more has wires
``supply``                    every supply pin on a net, and the grid check passes on VDD and VSS
setup and hold                no negative slack at SS or FF in the flow's own timing
``macro``                     16 SRAMs, placed FIXED or FIRM, R0 or MY, inside the die, on the
                              manufacturing grid, none overlapping another
``codeword``                  1,024 net halves of two pins each (stage 1 driver to repeater,
                              repeater to stage 2 register), and between the two columns no
                              half runs across on any layer but M6 for more than 1 um
============================= ==============================================================

The codeword rule protects the bus's timing and the room of the other nets. The repeater was sized for one straight M6 run per half (specification, section Floorplan), with at most 40 ps of Elmore delay and a slew of 158 ps at SS in the sign-off extraction of run 11. A half that runs across on M4 or M5 also takes horizontal room from the SRAM pins' access and from the channels, and every change of track adds two stacks of V5 cuts over the SRAM row, where the grid's M5 straps leave little room for their spacing. Climbs from a pin onto the track are not counted, since the pins of the repeaters and of the column cells are off the track by up to half a cell row. The 1 um allows the short jog that a track change between two adjacent tracks takes; any longer run across off M6 fails. With ``--strays FILE`` the gate also writes the names of the halves that break the rule, and the ECO stage routes those halves again on their own before the gate judges its layout (the first build of release 1.4 had one, 1.008 um off M6 in an engine channel; routed again, it kept to M6). In release 2.2 one half keeps 2.4 um off M6 after being routed again twice, and signoff/pending lists it, so the gate passes with it pending.

The check was seen to fail on a copy of a routed DEF in which one codeword half's M6 run from the west column to the middle gap was moved to M4 (108 um off M6). It first passed that copy, because a run that began inside a column was left out whole; runs are now clipped to the window between the columns.

ECO stage
---------

The functional ECO stage (smd_slice specification, section Functional ECO stage) holds three checks of its own in flow/functional_eco.tcl. For release 1.1 its layout was also held to the bars of the flow gate above (``--stage functional_eco`` with the ECO's DEF).

- Start. Before it reads the database, the stage compares the sha256 of the start's DEF with the one in eco/start.sha256 (for release 1.1, run 07's final DEF; now release 1.2's), and stops on any difference. It was seen to stop on a copy of that file with another hash.
- Spares. The stage counts the patch's gates by function against the spare cells of that function within 25 um of the changed registers. If the spares would hold the whole patch, the ECO has to be metal-only, and the stage stops with that message, since it adds cells.
- Start cells. After each legalization the stage compares every start cell's place and master with the start, and stops if any differs. An earlier version of the stage, which held the start cells by dont_touch but did not lock them, stopped on four start cells that timing repair had shifted by one to three sites.

flow/eco_patch.py stops if a register of the new netlist is not in the start, if a net that begins a cone (register, port or SRAM output) matches no start net, or if Z3 gives any answer but sat or unsat. Every cut is proved before it is made, and the patched netlist is proved equal to the new RTL by sign-off's ``equiv`` and ``rtl`` checks and by the equivalence job.

Metal-only ECO stage
--------------------

The metal-only ECO stage (smd_slice specification, section Metal-only ECO stage) stops rather than make a change that is not metal-only. Its layout is also held to the flow gate's bars (``make flow-gate``, ``--stage metal_eco``), in CI too.

- Base sources. ``make base-source`` stops unless every file of the patched copy of rtl/ has the sha256 that eco/base/release_1_2.sha256 gives it, and the copy holds exactly those files.
- Start. The stage compares the sha256 of the base's final DEF with eco/start.sha256 before it reads the database. It was seen to stop on a copy of that file with another hash.
- Spares. Each group of the change takes the nearest cluster that holds every function it needs free within 25 um of its logic, and the stage stops otherwise, naming each function and its nearest free spare's distance. With the reach set to 5 um in a copy of the script it stopped so ("nearest free spare sdfh at 5.7 um, beyond 5 um"). The readback's rebuild of the OA331 stops in the same way, and each of its two structures must be found exactly once from its port.
- Cells. After the route the stage compares every cell's name, place, master and status with the start, fill included, and stops on any difference or on a changed count.

``make net-changes`` (flow/net_changes.py) compares the start's and the final DEF net by net and counts the nets added and those rerouted, signal and clock, with and without a changed pin. It stops on a DEF without a NETS section or with an entry it cannot read. It reports, and decides nothing.

Views readback
--------------

``make check-views`` reads the hand-off views back as the top level will (smd_slice integration notes, section Views). Besides the views it reads only the kit's LEF and Liberty of both corners, and no file under ``constraints/``, of the sign-off installation or of the flow. A trace of the files that its two OpenROAD sessions opened on the views of the release 1.0 layout showed the views, the kit's LEF and Liberty, the check's script and its own work files, and nothing else.

The check runs once for each grade (``views_readback_smd_slice.log`` and ``views_readback_smd_slice_1g5.log``). A grade has SDC views of mode func of its own, written at its period (``smd_slice_func_SS.sdc`` and ``smd_slice_func_FF.sdc`` at 709 ps, ``smd_slice_1g5_func_SS.sdc`` and ``smd_slice_1g5_func_FF.sdc`` at 666 ps), and shares the views of mode shift, the netlist, the parasitics, the LEF abstract and the timing models, which do not depend on the period. The SS model written at 709 ps and at 666 ps was seen to be the same file.

The first session reads each of the grade's four SDC views, of modes func and shift at SS and FF, in a safe Tcl interpreter that knows the SDC commands and nothing else. That interpreter has no ``source``, so a sourced file reaches the unknown-command handler like any command that the file does not define itself. With the final netlist linked, the session then looks up every reference pin and every port that a budget names. It fails when an SDC view

- sources a file, calls a command that is neither an SDC command nor a proc of its own, or stops with an error,
- sets no port budget, or sets a port budget without ``-reference_pin``,
- counts a budget from a pin that is not a register clock pin of the netlist, or budgets a port that the netlist lacks,
- is of mode func and does not create exactly one clock at the grade's period.

It also fails when the SS and FF views of mode func differ in anything but their comments, port budgets and drivers, because one session times both corners with one set of constraints.

The same session then times the final netlist flat with its SPEF at SS, TT and FF, first with the SS view of mode func less its port budgets and drivers, then with that of mode shift read over it, and keeps for every port its setup and hold time or its latest and earliest output arrival, from the clock edge at ``clk``, with the derates and without uncertainty. Reading shift over func is sound only while the two modes' constraints differ in the clock period and the case analysis alone, so the session fails if they differ in anything else. For mode shift it reads the SEQ libraries with the clock gates' open-state condition taken off, as sign-off does, since the kit's gates pass no rising edge in OpenSTA while ``SE`` is held at 1. In a second session it reads the LEF abstract and the six timing models (SS, TT and FF of each mode) behind a wrapper that puts every port on a top port, and times the same figures, each mode under its own constraints. It fails when a model is missing, when the LEF lacks the block or a pin of a port bit, when a port has an arc on one side only, when the worst figure of a kind differs by more than 1 ps in any mode and corner, when a model is optimistic at any port by more than 1 ps, or pessimistic by more than 5 ps. A model that is pessimistic at a port by 1 to 5 ps is safe for the top and is printed as such.

The models are written by the layout tool, whose delay calculation differs from OpenSTA's by a few picoseconds on a few arcs. In run 06 the worst figures agreed within 0.32 ps, and one port, ``dsp_symbol_ready``, had a hold time 2.25 ps more pessimistic in the SS model. In runs 07 and 09 the worst figures agreed within 0.31 ps, and two ports had more pessimistic hold times, ``dsp_symbol_ready`` by 4.41 ps (SS) and 2.29 ps (FF) and ``fec_rx_ready`` by 3.74 and 2.20 ps. In the views of run 05 ``fec_rx_ready`` had a setup time 1.7 ps (SS) and 1.6 ps (FF) more pessimistic. On the layout of run 11 the check fails: ``dsp_symbol_ready`` is 7.64 ps pessimistic in its SS hold time, where the last gate of its path, an OA331x1 with its inputs tied in two pairs, has a rising delay of 21.2 ps in the layout tool and 29.8 ps in OpenSTA, and ``fec_rx_ready`` is 1.73 ps (SS) and 1.12 ps (FF) optimistic in its setup time, through a chain of FAx1 carry outputs. The shift models give the same figures as the func models within 0.01 ps. signoff/pending lists the failure.

It was seen to fail on a copy of the SS model with the setup constraint of ``dsp_sample_valid`` lowered by 3 ps (optimistic) and on one with it raised by 6 ps, on a views folder without the FF model, on copies of the shift models at SS and FF with one arc 3 ps optimistic, on a folder without the FF shift model, and on shift SDC views with an added ``set_false_path``. Read as the 709 ps grade, with ``PERIOD_PS`` at 709, the 666 ps grade's views failed on both SDC views of mode func. Models written by OpenSTA's own ``write_timing_model`` from the same netlist, parasitics and constraints failed 4,957 port comparisons on run 07's layout, by up to 36 ps, and on run 11's failed 763 ports of each kind by up to 26 ps, which is why the layout tool writes the models.

On the views of the release 1.0 layout it failed on four copies with one SDC view changed:

======================================================== ==========================================================
SDC view changed                                         failures
======================================================== ==========================================================
func at SS, ``source /opt/signoff/sdc.tcl`` added        the source line, and SS and FF of mode func differ
shift at FF, ``-reference_pin`` taken off one output     one of 3,364 budgets without ``-reference_pin``
func at SS, a copy of ``constraints/func.sdc``           the source line, ``at_mean_arrival`` undefined, 16 of 16
                                                         budgets without ``-reference_pin``, SS and FF differ
func at FF, reference pin moved to the register's D pin  no register clock pin
======================================================== ==========================================================

A copy whose SDC view of mode shift at SS defines and calls a proc of its own passed.

Since release 2.1 the models come at TT too, with nominal RC, and the block is timed there with the kit's TT libraries. On release 2.0's layout the TT models agreed within 0.29 ps in mode func, and mode shift missed at TT on ``dsp_symbol_ready`` (5.22 ps pessimistic) as at SS. On release 2.1's layout that port agrees within 1 ps, and ``fec_llr_ready``'s input hold is 4.77 ps (SS), 7.43 ps (TT) and 4.86 ps (FF) pessimistic in both modes, so the check fails at TT (run 20). Its path enters an AO332 of a cone that timing repair rebuilt on three inputs from one net, a gate of the kind that the layout tool's model writer times as one switching input (tools/README.rst). On release 2.2's layout ``fec_llr_ready`` agrees within 1 ps, and the models put ``dsp_symbol_ready``'s input hold 6.99 ps above the block's at SS in both modes and, in mode shift, ``fec_rx_ready``'s input hold 6.73 ps above it at SS and its input setup, the block's worst in the models, 4.54, 2.46 and 2.25 ps above it at SS, TT and FF (run 22). signoff/pending lists the failure.

Abutment
--------

``make check-abutment`` puts two slices side by side, the east one 233.28 um east of the west one, and runs in two scripts. ``checks/abutment_layout.py`` reads the LEF abstract twice and fails unless every ``pass_east_*`` pin of the west copy touches the same bit's ``pass_west_*`` pin of the east copy on the same layer over the same height (513 pairs), no other signal pin lies on the seam or the outline's west and east edges, no cover crosses the outline or touches a pin of the other copy (covers meeting edge to edge are the outline's, and are listed), every supply shape on the seam meets one of the same net and none of the other, and the M9 straps of both copies, taken in order, keep the pitch and the VDD and VSS order that they have inside one copy. It then reads the final DEF with the kit's LEFs, takes every wire, via, pin and cell shape within each layer's largest spacing of the west and east edges, and fails where two shapes of different nets on one layer come closer than that spacing across the seam (a ``pass_east`` net and its twin ``pass_west`` net count as one, as do the supplies), or where the rows at one edge have no row at the same height and orientation at the other, or their gap is not a whole number of sites.

``checks/abutment_timing.tcl`` writes a top with two instances, each ``pass_east_*`` of the west one wired to the ``pass_west_*`` of the east one, and each clocked from a port of its own, the east clock offset from the west one's. It times the seam by the timing models of mode func, and flat from two copies of the final netlist with a parasitics file of the top written from the block's own, in four sessions: setup at SS at each grade's period and hold at FF, with the block's derates and uncertainty, ``scan_enable`` held at 0 and every other port left open. Hold slack falls by the offset, so the hold bound is the flat hold slack at zero offset. The check fails unless the models and flat timing agree within 5 ps on the worst hold and setup slack and on each of the 20 worst seam bits, the flat hold slack at the bound that the integration notes give (``ABUTMENT_BOUND_PS``, in tenths of a ps) lies between 0 and 1 ps, the models' within 5 ps of it, and setup slack at that offset is positive at both grades. A session that runs over its time limit, a seam with fewer than 513 bits or a net of the seam without parasitics fails it.

The layout part was seen to fail on release 2.0's M9 straps (10.8 um pitch), with the east copy moved by one M6 track (64 nm) or by half a site, and on a copy of the LEF with one ``pass_east`` pin moved by one track. The timing part failed with the bound given as 65.0 ps and as 5.0 ps on release 2.0 (hold reaches zero at 64.0 ps there), as 64.0 ps on release 2.1 (hold -2.1 ps), as 61.9 ps on release 2.2 (hold -9.4 ps), and on an empty views folder.


Power window
------------

Sign-off judges power and static drop over its power window, which each grade's configuration sets to the sustained traffic of its own workload run. ``checks/power_window.py`` takes each configuration with its workload run's log, reads the three output streams' first and last handshake cycles that the bench prints, and derives the span in which all three move, from the latest first handshake to the earliest last one. It converts both cycles to the bench's rising edges, which fall at the low phase plus n periods. The period is that of the first clock in the configuration's design file, which sign-off hands to the bench, and the bench's high phase is half of it rounded to the picosecond. The check fails unless the configuration's ``from_ns`` and ``to_ns`` equal these times within 0.5 ps. It also fails when

- the power mode's ``PERIOD_PS`` differs from the design file's period, since power is computed at the SDC's period,
- the log is missing, or holds a line that it does not parse,
- the log lacks a passing run, one of the three streams, or sign-off's line with the bench clock,
- the bench clock in the log is not the design file's, so one grade's log cannot stand in for the other's,
- a stream carries fewer than four symbols a cycle, or the window is not a number.

``make check-power-window`` reads the logs of the release runs under ``build/signoff/NAME/bench`` (``POWER_WINDOW_DIR``), and CI's ``ci-power-window`` those of its own bench runs under ``build/ci/function``. On release 1.4's RTL both windows are cycles 5561 to 9532, from the first ``fec_rx`` beat to the last ``dsp_symbol`` beat, which gives 3943.103 to 6758.542 ns at 709 ps and 3703.959 to 6348.645 ns at 666 ps. The ``fec_llr`` stream bounds neither end, and a copy of the 666 ps log with the ``fec_llr`` beats one cycle later passed.

For the 666 ps grade the check was seen to fail on a copy of its configuration with the window one cycle late (3704.625 ns, the check naming 3703.959 ns), on one with ``PERIOD_PS`` at 709 in mode func, on a copy of its log with the ``fec_llr`` line cut after the cycles (an unparsed line), on a copy with the last ``dsp_symbol`` beat one cycle later, on a missing log, and with the two grades' logs swapped. Up to release 1.4 it was seen to fail on a configuration with the window moved by one cycle (3943.812 ns) and on a missing log.

Drop by region and layer
------------------------

``make ir-report`` is a report, not a bar. ``flow/ir_map.tcl`` solves each supply net's static drop in OpenROAD on the final DEF, with the instance power of a sign-off run (``build/signoff/smd_slice/power/instances.tsv``, or ``IR_SIGNOFF``), the platform's layer and via resistance and M8 and M9 at M7's sheet resistance, as sign-off takes them, fed at the M9 pins. It stops on a power table of another layout (an instance that the layout lacks) or with another header. Each further case solves it with one group of layers nearly ideal. ``flow/ir_report.py`` gives each net's worst instance, the worst and mean drop by region of the floorplan (the north band, each engine channel, the rest of the SRAM row, the lane columns), the drop at each net's worst instance in each case, and a drop map per net. It stops on a voltage file with an unparsed row or no instance, on a region without an instance and on a DEF whose count tables are not eight. On release 1.3's layout and power the case as built gave sign-off's 2.44% and 3.30% exactly. It was seen to stop on a voltage file with a row of four fields, on one with its header alone, and on a power table with another header. ``make grid-tracks`` (``flow/grid_tracks.tcl``) adds up the signal track length that the supply shapes, their spacing and half a minimum wire take on each routing layer, and stops on a layer without tracks.

Power by group
--------------

``make power-groups`` is a report, not a bar. ``flow/power_groups.py`` splits the sign-off power check's per-instance table (``build/signoff/smd_slice/power/instances.tsv``, or ``POWER_SIGNOFF``) into the groups of the runs' power tables, with the layout's DEF for each instance's cell and nets and the kit's LEF for pin directions, and ``flow/leakage.tcl`` gives each instance's leakage at SS and FF from the final netlist in OpenSTA. The script stops on an unparsed line, a missing file, an instance that is in the table but not in the layout or the other way round, an instance without leakage at a corner, or groups whose sum differs from the table's by more than 1 uW. It was seen to stop on a table line cut short, on a table with an extra or a missing instance, on a DEF without one instance, on a table with one total raised by 2 uW, on an activity line without its closing brace, on a leakage file without one instance, on a missing file, on a missing cell LEF, and, in flow/leakage.tcl, on an unknown corner and a netlist cell without a view.

Port moves
----------

``flow/port_moves.py`` compares the views readback's flat port figures of two releases and writes every figure of mode func that moved by more than 2 ps, and the table by port group of the smd_slice integration notes. Corners that only one input has (TT, from release 2.1) are left out and named. It stops on an unparsed line and when the two inputs do not hold the same figures, and was seen to stop on a line with three fields and on an input cut to 100 lines.
