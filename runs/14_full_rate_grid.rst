Run 14: the grid for full rate
==============================

Run 14 is the development of release 1.4 on a working checkout: the cause of release 1.3's drop at full rate, the grid change, two layouts of it, and ``make record`` on the second. Power and drop are at TT over the workload's sustained traffic (cycles 5561 to 9532), with the SRAMs at their views' energy.

The cause
---------

Sign-off on release 1.3's release build (run 13) with that window alone gave 115.4 mW and, from its ir check::

    VSS: Worstcase IR drop: 2.31e-02 V   Percentage drop  : 3.30 %
    VDD: Worstcase IR drop: 1.71e-02 V   Percentage drop  : 2.44 %

flow/ir_map.tcl solves the same grid again with sign-off's instance power (power/instances.tsv) and the platform's layer and via resistance, M8 and M9 at M7's sheet resistance as sign-off takes them, and gave 2.44% and 3.30% exactly. Each further case takes a group of layers as nearly ideal, and the difference at a net's worst instance is the drop that those layers carry there (``make ir-report``, flow/ir_report.py):

=================== ============== ==============
layers ideal        VDD at its     VSS at its
                    worst, carried worst, carried
=================== ============== ==============
M1, V1, M2 (rails)  9.48 mV        10.62 mV
V2 to V4            2.28 mV        2.85 mV
M5                  4.02 mV        10.44 mV
V5 to V7, M6, M7    3.45 mV        3.84 mV
M8, V8, M9          0.42 mV        0.10 mV
as built, total     17.05 mV       23.12 mV
=================== ============== ==============

Both peaks stand at rail ends in engine channel 2, at first-level buffers of SRAM clocks beside an SRAM (VSS at (151.1, 61.0), VDD at (151.1, 142.3) um). Each channel had one core pair within its rails, and the rails ran 7.4 to 10.4 um from it to their ends at the SRAMs. VSS's larger share on M5 comes from the row's bottom edge: the channel's VSS strap starts at y = 59.4 um over the inverse codebook, and its first M8 stripe is at 68.2 um, 8.8 um up, while VDD's is at 62.8 um. By region the mean VSS drop in the north band (8.5 mV) is about twice VDD's (4.5 mV), since the band's only VSS stripe lies at its bottom edge (143.8 um) and its VDD stripe in its middle (149.2 um). runs/drop_1_3.png is the drop map, VDD left and VSS right, the worst drop of each 1 um bin from black (none) over blue and green to red at the 21 mV limit, the SRAMs in grey.

Measures
--------

The grid was changed on release 1.3's own cells first: the layout's supply wires deleted, the grid generated again with a changed script and solved with the same instance power (a scratch script around flow/pdn.tcl; the unchanged grid gave 2.44% and 3.30% again).

============================================= ============ ============
grid on release 1.3's cells                   VDD          VSS
============================================= ============ ============
as built                                      2.44%        3.30%
two more M5 pairs in each engine channel      1.92%        2.03%
and a VSS M8 stripe at the north band's top   not placed   not placed
============================================= ============ ============

The generator placed no stripe at the north band's top edge in three forms (VSS alone at offsets 151.6 and 151.0 um, 1.2 um wide with the pair's spacing, and with its trim step off), and gave no message. The M8 stripes cannot move, since the codeword tracks over the SRAM row lie between their via stacks. The channel pairs went into flow/pdn.tcl, found from the placed count tables.

Layout 14a, the new grid with rtl/ as it stands, gave the following from the flow and from ``signoff run --only power,ir``: setup +15.7 ps at SS and hold +4.8 ps at FF in the flow's timing, recursion 20.5 ps, global route with no overflow, and 1.95% on VDD and 2.32% on VSS. The views readback failed on one port::

    FAIL: func SS input setup of fec_rx_ready: model 24.57 ps, block 31.64 ps
    FAIL: func SS input hold of fec_rx_ready: model 215.62 ps, block 208.32 ps
    FAIL: func FF input setup of fec_rx_ready: model 8.91 ps, block 11.53 ps

The longest path from ``fec_rx_ready`` ran into label_in's store count, ``used + start - frame_taken``, which synthesis had mapped to full adders, through three carry outputs and a carry-to-sum arc (``_082877_/CON`` to ``SN``). The layout tool's model writer does not follow that arc, as in release 1.2. label_in now writes the count as a select on the two one-bit terms, equal for every value, so the late bits drive no adder.

Layout 14b, with that change, passed the views readback. In the flow's timing its setup slack at SS fell to +2.8 ps (worst path in ``demap_lane`` 2) and hold was +6.7 ps at FF, recursion 17.1 ps after the ECO stage (14.3 ps after routing). ``make record`` on it ended with ``SIGNOFF FAIL`` on ``rebuilt`` alone, since the committed timing models were release 1.3's (they were committed next), and renewed runs/signoff.csv::

    PASS  power        3 of 3 items passed, 500 s
    PASS  ir           2 of 2 items passed, 584 s
    figures: power_mw=114.97 macro_power_mw=62.09 power_full_rate_mw=68.08 ir_drop_pct=2.063
             setup_slack_ns=0.01014 hold_slack_ns=0.006459 clock_slew_ps=32.3 clock_skew_ns=0.0379

The same analysis on layout 14b, with the record run's instance power:

=================== ============== ==============
layers ideal        VDD at its     VSS at its
                    worst, carried worst, carried
=================== ============== ==============
M1, V1, M2 (rails)  7.81 mV        7.40 mV
V2 to V4            1.38 mV        0.84 mV
M5                  3.61 mV        9.03 mV
V5 to V7, M6, M7    2.58 mV        6.00 mV
M8, V8, M9          0.28 mV        0.09 mV
as built, total     13.37 mV       14.45 mV
=================== ============== ==============

================================ ============== ============== ============== ==============
region, worst / mean drop (mV)   run 13 VDD     run 13 VSS     run 14 VDD     run 14 VSS
================================ ============== ============== ============== ==============
north band                       10.95 / 4.50   18.69 / 8.48   8.04 / 3.46    14.45 / 6.80
channel 0                        12.99 / 2.51   12.29 / 2.73   6.94 / 1.07    5.10 / 1.18
channel 1                        12.59 / 4.62   11.54 / 4.57   5.83 / 1.59    7.28 / 1.72
channel 2                        17.05 / 8.62   23.12 / 8.98   7.10 / 2.52    6.15 / 2.52
channel 3                        16.18 / 5.84   15.37 / 6.05   8.12 / 2.18    5.36 / 2.16
row outside the channels         7.48 / 2.19    8.08 / 2.29    7.27 / 2.09    8.71 / 2.19
lane columns                     16.43 / 5.01   12.53 / 4.20   13.37 / 3.97   11.69 / 3.67
================================ ============== ============== ============== ==============

The VSS peak moved to the north band (116.5, 153.4 um), where M5 still carries the band's current down to its one stripe, and the VDD peak to a clock leaf buffer in the lane columns (194.9, 45.6 um). runs/drop_1_4.png is the drop map. The channels' longest rail runs are now 2.6 to 3.8 um, and the grid takes 9.96% of M5's track length against 8.75% (flow/grid_tracks.tcl).

A reviewer with no part in the change read it (smd_slice design review, rows G1 to G4). The A/B build put the setup loss on placement: 10.7 ps with the old grid and 2.9 ps with the new in the flow's timing on the same RTL. The metal-only ECO stage was run twice on layout 14b with scratch changes that were not kept: a spare flip-flop on cluster 44 joined chain 8 (787 to 788) at a link 1.5 um away, and ``spare_09_sdfh`` in the east stopped the stage, whose nearest link on a chain of 787 flip-flops was 102.5 um away.

The first release build of this layout (commit ``c172d0f``) passed sign-off at the release bar and every own check, but CI's flow gate failed::

    gate: FAIL     smd_slice-flow-codeword: 1 codeword nets run across off M6 between the columns for over 1.0 um, up to 1.0 um (_042804_)

The router had taken one codeword half from the middle repeater to stage 2 off its track in engine channel 2, on M4 under the new M5 pairs, for 0.384 and 0.624 um (1.008 um in all). Routed again alone on the routed layout, it kept to M6 with no DRC marker. The eco stage now asks the gate for such halves (``flow/gate.py --strays``) and routes them again with its other touched nets; on layout 14b it took one, and the gate passed (65.4 um off M6 in all, none over 1.0 um in one net). That layout, with one net changed, is run 15's; its timing models moved by at most 0.01 ps.

Not run: a placement of the channel pairs that minimizes the longest rail run, and a grid check that counts each channel strap's via stacks (review rows G2 and G3).
