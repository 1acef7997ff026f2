Run 13: release 1.3
===================

Run 13 is a clean clone of commit ``910ef2f`` built into an empty folder with ``make signoff``: release 1.2's layout rebuilt from the patched copy of rtl/, the metal-only ECO on it, the GDS and views of the ECO's layout, release 1.3's RTL synthesized for the equivalence, then the sign-off command with signoff/smd_slice.toml at the release bar (``--release``), the own checks and the views readback. The whole target took 1,385 s and ended with 0::

    base: 17 files of rtl/ equal to release 1.2's, as eco/base/release_1_2.sha256 holds them
    metal eco: start build/flow/eco/smd_slice.def, sha256 d831a5ad...ced48, as recorded
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 7 s
    PASS  frozen       8 of 8 items passed, 152 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=59.758 period_ns=0.709 setup_slack_ns=0.02236 hold_slack_ns=0.005829 ...
    SIGNOFF PASS smd_slice: 31 passed; not applicable: antenna, levels, faults

``frozen`` compared the final DEF with the rebuilt release 1.2 DEF and kept base_layers (the same cells in the same places, fill included), pins, pin order, outline and the layers V7 to M9, with cells added, removed, resized and moved all 0. ``record`` compared the figures with release 1.2's rows of runs/signoff.csv; ``make record`` on the same build afterwards renewed them (``SIGNOFF PASS smd_slice: 30 passed; not applicable: antenna, levels, faults, record``, 855 s). Every own check passed: floorplan, scan (12,604 flip-flops in 16 chains of 787 to 788), scan shift, the four-state reset checks on the RTL and the release synthesis, SLVT, recursion and the views readback. The final DEF equals that of the working checkout's development build byte for byte. A clean clone of the same commit passed ``.ci/run`` with an empty HOME ("9 passed, 0 failed", 442 s), the ECO and the equivalence of its netlist with the RTL included.

The change
----------

The sequence bit went on cluster 38 (the register, its toggle and reset, and a buffer on its scan input) and cluster 44 (the AO22 of status bit 2), as run 12 describes, and the two timing-model repairs on cluster 02 and two gates behind ``fec_rx_ready``. The flow's report of the stage (``reports/metal_eco_change.txt``)::

    spare spare_38_sdfh SDFHx1_ASAP7_75t_L 5.7 um
    spare spare_44_ao22 AO22x1_ASAP7_75t_L 6.7 um
    leaf clknet_leaf_166_clk sinks 1 to 2
    leaf_slew_ps 13.2 to 14.6
    scan_chain 12 cut before u_label_in.g_entry\[4\].g_beat\[2\].fields_q\[0\]$_DFF_P_, 787 to 788 flip-flops
    slack setup slow u_rx_bits_out.bits_q\[2\]$_DFF_P_/D 31.8 ps
    slack hold fast spare_38_sdfh/SI 17.1 ps
    readback_edit spare_02_nor2_0/Y (open) _049389_

======== ==================================== ====================================
function spares used                          left over the block
======== ==================================== ====================================
NAND2    2 (cluster 38)                       92
INV      2 (clusters 38, 02)                  92
NOR2     2 (clusters 38, 02)                  92
XOR2     2 (clusters 38, 02)                  45
OA21     1 (cluster 38)                       46
AO22     1 (cluster 44)                       46
BUF      1 (cluster 38)                       46
SDFH     1 (cluster 38)                       46
ICG      0                                    47
TIELO    0                                    47
TIEHI    0                                    47
======== ==================================== ====================================

The picture runs/metal_eco.png shows the whole die with the macros and the 30 nets that the ECO added or routed again, the sequence bit's at the north edge and the rebuilt OA331's at the south edge (``make pictures``).

Before and after
----------------

Run 11 is release 1.2, built from the same sources but rtl/rx_bits_out.sv. Power is at TT, over the whole bench workload (sign-off's figure) and over its sustained traffic alone (``signoff/smd_slice_sustained.toml``, cycles 5561 to 9532 of the workload run, measured on each release's build with ``--only power,ir``).

==================================== ================== ==================
figure                               run 11 (1.2)       run 13 (1.3)
==================================== ================== ==================
cells added, removed, resized, moved n/a                0, 0, 0, 0
nets added                           n/a                11
nets rerouted, signal                n/a                18, each with a
                                                        changed pin
nets rerouted, clock                 n/a                1 (the new
                                                        flip-flop's leaf)
nets rerouted, sign-off's count      n/a                30 (added ones
                                                        included)
spares used                          0 of 658           12 of 658
scan chains                          16 of 787 to 788   16 of 787 to 788;
                                                        chain 12 787 to 788
chains inverting                     5                  4
setup slack at SS, func              +22.4 ps           +22.4 ps
setup slack at SS, shift             +9.31 ns           +9.31 ns
hold slack at FF                     +5.9 ps            +5.8 ps
recursion, own check                 +27.0 ps           +27.0 ps
recursion, report by engine          +29.5 ps           +29.5 ps
clock slew at TT, worst pin          51.6 ps            51.6 ps
slew of the flip-flop's leaf         13.2 ps            14.6 ps (flow)
register skew at SS                  56.5 ps            56.5 ps
port registers from the mean         20.85 ps           20.85 ps
power, whole bench                   59.66 mW           59.76 mW
  SRAMs                              29.03 mW           29.09 mW
power, sustained traffic             115.35 mW          115.44 mW
  SRAMs                              62.07 mW           62.12 mW
static drop VDD / VSS, whole bench   1.62% / 1.90%      1.62% / 1.90%
static drop VDD / VSS, sustained     2.44% / 3.30%      2.44% / 3.30%
SLVT share                           19.2%              19.2%
wire length                          593,028 um         593,198 um
views readback                       fails on 2 ports   passes
==================================== ================== ==================

The ECO moved no timing figure of the block by more than 0.1 ps, and four port figures by more than 2 ps, all on the two valid outputs whose unit's reset net gained a load (runs/port_moves_1_2_to_1_3.tsv, integration notes section Changes in release 1.3). The engine 1 table address of the recursion report read 43.4 ps instead of 43.3; nothing on it changed. The used clusters' tie-low cells still tie their unused inputs.

Open
----

The sustained traffic's static drop on VSS is 3.30%, over the 3% limit, in both releases. Sign-off judges the drop over the whole workload, where it passes, and the requirement states the limit with its own SRAM figures, at which the sustained traffic draws 68.5 mW instead of 115.4 mW. The sign-off command cannot run that case, since it adds a stated macro power to the views', so the drop there (about 2.2% scaled by power) is an estimate. No change to the grid was made; a metal-only ECO keeps the supply layers. No spare clock gate has been used, and no gate has been inserted on the recursion from a spare (design review C3 and C4). The abutment hold bound (22.5 ps) was not computed again; no net of those paths changed.
