Run 12: the metal-only ECO of release 1.3, in development
=========================================================

Run 12 is the development of the metal-only ECO stage (flow/metal_eco.tcl) on a working checkout, in several short runs between commits ``d6741ee`` and ``e8623fc``. Each started from release 1.2's layout rebuilt from rtl/ with eco/base/release_1_2.patch: its final DEF had sha256 ``d831a5ad...``, the hash in eco/start.sha256, so the base rebuilds exactly (2 min 26 s from synthesis to GDS on eight threads). The ECO stage itself takes 15 to 20 s, of which the incremental detailed route takes under a second.

Mapping
-------

The sequence register and its logic went on cluster 38, whose tie-low cell stands 5.7 um from the mean place of the beat and reset registers, and the AO22 of status bit 2 on cluster 44, whose tie-low cell stands 8.5 um from ``bits_q[2]`` and its AO22 6.7 um. Both clusters hold every function the change needs, so no reach or function was missing. The flip-flop takes ``clknet_leaf_166_clk``, whose buffer stands 1.9 um away and drove one register, and joins chain 12 before ``u_label_in.g_entry[4].g_beat[2].fields_q[0]``, 0.6 um away. That chain grows from 787 to 788 flip-flops, so the chains stay 787 to 788.

Findings
--------

Hold of the scan link. In the first run the new flip-flop's SI had 2.2 ps of hold slack at FF in the flow's timing, against 6.2 ps for the block: its leaf is earlier than that of the flip-flop before it in the chain. The cluster's spare BUFx4 now delays the scan input, which gives 17.1 ps. The block's worst hold at FF is release 1.2's 6.2 ps again.

Untouched nets routed again. The first runs rerouted 35 nets, of which 25 had no changed pin: 14 codeword nets, the codeword bus's port nets at the west edge and repeater nets in the middle gap. A run with no change at all rerouted the same 25. The route stage's layer rule for the codeword bus (set_net_routing to M6) stays in the database, and the router routes again a net that leaves M6 to reach a pin. ``detailed_route -check_only`` found no violation, and dont_touch on every net or ``-skip_antennas`` changed nothing. With the rule dropped for the codeword nets (``set_net_routing -reset``), the run with no change rerouted no net, and the ECO reroutes only the nets whose pins changed.

A spare tie-high counted as added. Sign-off's ``frozen`` passed base_layers but gave ``cells_added`` 1: the command counts an instance with no connected signal pin as no cell, and the cluster's TIEHIx1 had an open output in the start. The AO22's B2 now takes the beat-zero net, which its B1 implies, and the figure is 0.

The views readback. A study of the two ports that failed in release 1.2 found two causes. The layout tool's model writer times a signal and its complement on one gate as switching together, and OpenSTA times each arc alone. The OA331x1 behind ``dsp_symbol_ready`` takes one signal on A2 and A3 and its complement on B2 and B3 (20.55 against 29.14 ps on the rising A2 arc at SS). Moving one input of each pair to a tie cell, as first proposed, left the model 6.59 ps pessimistic, and a spare NAND2 in place of the inverter 6.02 ps, since the writer still sees one signal. The OA331's function, the XNOR of two signals ANDed with a third, is rebuilt as NOR2(XOR2, INV) on cluster 02 (11.1 um away), and the OA331 keeps its place and input wires with its output open. Behind ``fec_rx_ready`` the tools agree on the flat timing to 0.11 ps, but the model writer does not follow the FAx1's arc from CON to SN, which was the longest path. Swapping the like pins of an OR4 and an XOR2 makes the path through the carry, which both tools time, the longer one. On estimated parasitics for the touched nets the readback then passed; on the routed layout it passes too (below).

The scan check. The project's scan check failed on the used spare flip-flop ("spare spare_38_sdfh is in use"), although doc/checks.rst says that a spare in use is checked like any other flip-flop. It now takes a spare as such only while wholly tied off, and otherwise checks it as a chain member: on the ECO it passes with 12,604 flip-flops in 16 chains, and copies with the spare's SE or SI left on the tie fail.

Figures
-------

From the last development run, on the content of commit ``e8623fc``: the flow's own reports, sign-off with ``--only logic`` and the views readback. The recursion figure is from the run before the readback edits, which touched no recursion path.

======================================== ========================================
figure                                   value
======================================== ========================================
nets added                               11
nets rerouted, signal (pins changed)     18
nets rerouted, clock                     1 (the flip-flop's leaf)
nets rerouted without a changed pin      0
spares used                              12 of 658 (clusters 38, 44 and 02)
frozen, sign-off                         8 of 8; cells added, removed, resized,
                                         moved 0; 30 nets rerouted
equiv, rtl, structure, crossings         pass
router DRC markers                       0
setup at SS, flow                        +19.4 ps (release 1.2: +19.4)
hold at FF, flow                         +6.2 ps (release 1.2: +6.2)
recursion, own check                     +27.0 ps
leaf slew, flow's timing                 13.2 to 14.6 ps
views readback                           pass, every figure within 1.0 ps
======================================== ========================================

A sign-off run with ``--only logic,timing,layout,decks,project``, before the readback edits and before the testbench had the sequence bit, passed every check that it ran but three: power and IR, whose workload ran on the final netlist and met the new bit (``fec_rx beat 4: expected ...6d80 got ...6d84``), and rebuilt, on the timing models that had not been renewed.
