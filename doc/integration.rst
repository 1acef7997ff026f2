smd_slice integration notes
===========================

smd_slice is delivered as a flat hard macro on ASAP7: a rectangle of 233.28 x 155.52 um with its signal pins on M5, M6 and M7 at the four edges, one clock, one supply pair on M9 straps and 16 SRAM macros inside. The top instantiates it as a block, clocks it on ``clk`` and feeds its grid over the block's M9 straps. The ports and their protocols are given in the smd_slice interface document. These notes give what the top needs beyond that: the outline and pins, the clock, the port budgets, the supplies, reset and configuration, scan, power and the views.

The figures are those of release 2.1, from the sign-off runs on the release layout (run 20) and the views committed under ``views/``, which are the files that the build writes from that layout. Sign-off passed at both grades. The views readback misses its 5 ps bound at one port at TT (section Views). Where a figure is that of an earlier release, the text says so.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 made ready for a top that takes the slice as a hardened block and abuts slices in a row. Its function, ports, outline and signal pins are release 2.0's, and so is its RTL.

- The M9 supply straps repeat every 11.664 um, a twentieth of the slice's width, so that slices side by side keep the straps' pitch and VDD and VSS order across the seam (section Supplies). At 10.8 um the first VSS strap of a slice stood 6.48 um east of its west neighbour's last one. The LEF abstract changed in its M9 pins alone, and a top built on release 2.0's abstract must take the new one.
- Timing models at TT (``smd_slice_TT.lib`` and ``smd_slice_shift_TT.lib``, nominal RC), so that a top signed off at SS, TT and FF finds a model at each corner (section Views).
- The bound on the clock offset between abutted slices is counted from the ``clk`` pins on the seam's own timing and is 61.9 ps (section Port budgets). Release 2.0's notes gave 19.9 ps, counted against the mean register arrival; the seam's own figure there was 64.0 ps.
- The chains that are one flip-flop longer are named (section Scan).

The grid change moved the layout, since timing repair moves cells off the supply rails that sag most, so the clock tree and every port figure are new. Both grades are signed off on the same build (run 20).

================================================== ================== ================== ================== ==================
figure                                             release 2.0,       release 2.1,       release 2.0,       release 2.1,
                                                   709 ps             709 ps             666 ps             666 ps
================================================== ================== ================== ================== ==================
setup slack at SS, mode func                       +48.8 ps           +51.2 ps           +5.8 ps            +8.2 ps
hold slack at FF                                   +6.7 ps            +6.0 ps            +6.7 ps            +6.0 ps
shell recursion, worst of its three paths (check)  +60.2 ps           +66.9 ps           +17.2 ps           +23.9 ps
power, SRAMs at their views' energy                116.8 mW           117.0 mW           124.2 mW           124.4 mW
power goal, SRAMs at the requirements' figures     69.8 mW (72.0)     70.0 mW (72.0)     74.3 mW (76.6)     74.5 mW (76.6)
static drop, VDD / VSS                             2.45% / 2.29%      1.94% / 2.08%      2.61% / 2.44%      2.07% / 2.22%
power over the whole workload run                  not measured       60.6 mW            not measured       64.3 mW
static drop over the whole run, VDD / VSS          not measured       1.31% / 1.31%      not measured       1.39% / 1.39%
================================================== ================== ================== ================== ==================

================================================ ================== ==================
figure, SS / FF                                  release 2.0        release 2.1
================================================ ================== ==================
``clk`` pin capacitance                          11.59 / 11.82 fF   11.91 / 12.14 fF
mean register arrival (sign-off)                 338.0 / 195.1 ps   312.4 / 181.5 ps
register skew at SS (sign-off)                   36.4 ps            47.8 ps
port registers from the mean (sign-off)          13.28 ps           24.63 ps
clock slew at TT (sign-off)                      36.8 ps            33.2 ps
worst input setup time                           -7.12 / -15.61 ps  5.62 / -2.19 ps
worst input hold time                            265.79 / 158.01 ps 230.65 / 141.97 ps
latest output delay                              590.70 / 348.73 ps 569.48 / 331.36 ps
earliest output delay                            393.55 / 224.52 ps 343.54 / 198.88 ps
================================================ ================== ==================

The tree is about 26 ps earlier at SS than in release 2.0, and its port registers lie up to 24.63 ps from the mean, within sign-off's bound of 5% of the period (35.45 ps at 709 ps, 33.3 ps at 666 ps). 6,536 of the 6,728 port figures of mode func at SS and FF moved by more than 2 ps. runs/port_moves_2_0_to_2_1.tsv lists each of them with its release 2.0 and release 2.1 value, from the views readback's flat figures of the two layouts, and the table below gives them by port group. A negative move means an earlier arrival or a smaller setup or hold time. A top built on the release 2.0 models must time again with those of release 2.1.

.. port moves start: generated by flow/port_moves.py from the views readback's flat figures, do not edit by hand

==================== ====================== ====== ===== ====== ======
ports                figure                 corner moved least  most
==================== ====================== ====== ===== ====== ======
``dsp_sample``       input setup            FF     122   -14.1  +40.2
``dsp_sample``       input setup            SS     123   -32.9  +76.2
``dsp_sample``       input hold             FF     120   -38.9  +9.5
``dsp_sample``       input hold             SS     121   -79.0  +20.0
``dsp_sample_ready`` output delay, latest   FF     1     -18.6  -18.6
``dsp_sample_ready`` output delay, latest   SS     1     -33.2  -33.2
``dsp_sample_ready`` output delay, earliest FF     1     -14.6  -14.6
``dsp_sample_ready`` output delay, earliest SS     1     -19.2  -19.2
``dsp_sample_valid`` input setup            SS     1     -14.1  -14.1
``dsp_sample_valid`` input hold             FF     1     -6.4   -6.4
``dsp_sample_valid`` input hold             SS     1     +2.7   +2.7
``dsp_symbol``       output delay, latest   FF     46    -37.0  +14.4
``dsp_symbol``       output delay, latest   SS     47    -82.8  +37.8
``dsp_symbol``       output delay, earliest FF     45    -33.9  +12.0
``dsp_symbol``       output delay, earliest SS     47    -72.2  +32.1
``dsp_symbol_ready`` input setup            FF     1     +16.7  +16.7
``dsp_symbol_ready`` input setup            SS     1     +30.4  +30.4
``dsp_symbol_ready`` input hold             FF     1     -25.6  -25.6
``dsp_symbol_ready`` input hold             SS     1     -38.8  -38.8
``dsp_symbol_valid`` output delay, latest   FF     1     -28.2  -28.2
``dsp_symbol_valid`` output delay, latest   SS     1     -63.2  -63.2
``dsp_symbol_valid`` output delay, earliest FF     1     -18.3  -18.3
``dsp_symbol_valid`` output delay, earliest SS     1     -33.7  -33.7
``fec_label``        input setup            FF     44    -12.0  +59.6
``fec_label``        input setup            SS     46    -23.5  +117.6
``fec_label``        input hold             FF     46    -56.2  +7.6
``fec_label``        input hold             SS     47    -104.2 +8.9
``fec_label_first``  input setup            FF     1     +13.9  +13.9
``fec_label_first``  input setup            SS     1     +11.8  +11.8
``fec_label_first``  input hold             FF     1     -15.6  -15.6
``fec_label_first``  input hold             SS     1     -22.6  -22.6
``fec_label_ready``  output delay, latest   FF     1     -18.7  -18.7
``fec_label_ready``  output delay, latest   SS     1     -21.2  -21.2
``fec_label_ready``  output delay, earliest FF     1     -9.9   -9.9
``fec_label_ready``  output delay, earliest SS     1     -9.7   -9.7
``fec_label_valid``  input setup            FF     1     +27.3  +27.3
``fec_label_valid``  input setup            SS     1     +52.1  +52.1
``fec_label_valid``  input hold             FF     1     -28.3  -28.3
``fec_label_valid``  input hold             SS     1     -57.1  -57.1
``fec_llr``          output delay, latest   FF     288   -47.3  +12.2
``fec_llr``          output delay, latest   SS     288   -94.0  +31.0
``fec_llr``          output delay, earliest FF     288   -42.5  +9.9
``fec_llr``          output delay, earliest SS     288   -83.6  +27.5
``fec_llr_ready``    input setup            FF     1     +24.3  +24.3
``fec_llr_ready``    input setup            SS     1     +39.6  +39.6
``fec_llr_ready``    input hold             FF     1     -10.0  -10.0
``fec_llr_ready``    input hold             SS     1     -11.3  -11.3
``fec_llr_valid``    output delay, latest   FF     1     -28.9  -28.9
``fec_llr_valid``    output delay, latest   SS     1     -58.0  -58.0
``fec_llr_valid``    output delay, earliest FF     1     -7.9   -7.9
``fec_llr_valid``    output delay, earliest SS     1     -10.9  -10.9
``fec_rx_bits``      output delay, latest   FF     48    -33.9  -10.0
``fec_rx_bits``      output delay, latest   SS     48    -56.0  -12.2
``fec_rx_bits``      output delay, earliest FF     48    -30.9  -9.6
``fec_rx_bits``      output delay, earliest SS     48    -51.4  -11.4
``fec_rx_first``     output delay, latest   FF     1     -15.5  -15.5
``fec_rx_first``     output delay, latest   SS     1     -29.6  -29.6
``fec_rx_first``     output delay, earliest FF     1     -12.3  -12.3
``fec_rx_first``     output delay, earliest SS     1     -21.8  -21.8
``fec_rx_ready``     input setup            FF     1     +13.4  +13.4
``fec_rx_ready``     input setup            SS     1     +12.7  +12.7
``fec_rx_ready``     input hold             FF     1     -13.3  -13.3
``fec_rx_ready``     input hold             SS     1     -20.3  -20.3
``fec_rx_valid``     output delay, latest   FF     1     -14.9  -14.9
``fec_rx_valid``     output delay, latest   SS     1     -30.2  -30.2
``fec_rx_valid``     output delay, earliest FF     1     -14.2  -14.2
``fec_rx_valid``     output delay, earliest SS     1     -24.6  -24.6
``fec_tx_bits``      input setup            FF     47    -8.1   +41.4
``fec_tx_bits``      input setup            SS     48    -38.9  +98.0
``fec_tx_bits``      input hold             FF     48    -39.8  +2.5
``fec_tx_bits``      input hold             SS     47    -87.4  -14.0
``fec_tx_first``     input setup            FF     1     +8.0   +8.0
``fec_tx_first``     input setup            SS     1     +13.8  +13.8
``fec_tx_first``     input hold             FF     1     -11.5  -11.5
``fec_tx_first``     input hold             SS     1     -21.8  -21.8
``fec_tx_ready``     output delay, latest   FF     1     -16.7  -16.7
``fec_tx_ready``     output delay, latest   SS     1     -27.8  -27.8
``fec_tx_ready``     output delay, earliest FF     1     -15.6  -15.6
``fec_tx_ready``     output delay, earliest SS     1     -30.2  -30.2
``fec_tx_valid``     input setup            FF     1     +10.8  +10.8
``fec_tx_valid``     input setup            SS     1     +19.8  +19.8
``fec_tx_valid``     input hold             FF     1     -13.2  -13.2
``fec_tx_valid``     input hold             SS     1     -26.4  -26.4
``pass_east_data``   output delay, latest   FF     511   -35.0  -2.3
``pass_east_data``   output delay, latest   SS     512   -70.7  -13.9
``pass_east_data``   output delay, earliest FF     511   -32.1  -2.8
``pass_east_data``   output delay, earliest SS     512   -58.6  -10.5
``pass_east_valid``  output delay, latest   FF     1     -20.3  -20.3
``pass_east_valid``  output delay, latest   SS     1     -45.1  -45.1
``pass_east_valid``  output delay, earliest FF     1     -20.8  -20.8
``pass_east_valid``  output delay, earliest SS     1     -42.0  -42.0
``pass_west_data``   input setup            FF     444   -4.4   +35.4
``pass_west_data``   input setup            SS     453   -12.5  +71.7
``pass_west_data``   input hold             FF     503   -31.1  -2.2
``pass_west_data``   input hold             SS     512   -60.2  -2.6
``pass_west_valid``  input setup            FF     1     +7.7   +7.7
``pass_west_valid``  input setup            SS     1     +17.6  +17.6
``pass_west_valid``  input hold             FF     1     -11.6  -11.6
``pass_west_valid``  input hold             SS     1     -29.0  -29.0
``rst_n``            input setup            FF     1     -3.0   -3.0
``rst_n``            input setup            SS     1     -13.3  -13.3
``rst_n``            input hold             FF     1     -3.2   -3.2
``scan_in``          input setup            FF     16    -9.7   +53.1
``scan_in``          input setup            SS     16    -36.3  +106.3
``scan_in``          input hold             FF     16    -48.3  +5.8
``scan_in``          input hold             SS     16    -73.7  +11.7
``scan_out``         output delay, latest   FF     13    -46.4  +30.1
``scan_out``         output delay, latest   SS     15    -83.6  +38.1
``scan_out``         output delay, earliest FF     13    -43.1  +23.0
``scan_out``         output delay, earliest SS     15    -78.8  +28.6
==================== ====================== ====== ===== ====== ======

.. port moves end

Changes in release 2.0
----------------------

Release 2.0 is the same slice closed at 666 ps, and one layout serves two grades: 1.41 GHz (709 ps) against the specification's limits and 1.5 GHz (666 ps) against the grade's, both at SS, 0.63 V, 100 C. The LEF abstract is the same file as in releases 1.1 to 1.4, so either grade drops into the same top. The function is release 1.3's at every port, with the same transfers, a transmit latency of 36 cycles and a receive latency of 9 cycles, from the handshake of a sample beat on ``dsp_sample`` to that of its LLR beat on ``fec_llr`` with ``fec_llr_ready`` high (interface document, section Flow control and throughput). The port budgets are the same picoseconds at both grades (285, 320 and 390 ps), so at 666 ps the block keeps 360, 325 and 255 ps inside.

Inside, the shell engines form their three differences in the read cycle, the demap lanes take their first minimum stage from one level of comparisons, the codeword bus's stage 1 has clock gates of 16 flip-flops, each demap lane's clock gates hang on one buffer of their own, and the chains are cut so that every spare flip-flop has a link of a shortest chain within 25 um (smd_slice specification, sections Shell recursion, Demapper, Clocking, Scan and test). The layout, the clock tree and every port figure are new.

Both grades are signed off on the same build (runs 17 and 18). Power and drop are at TT over each grade's sustained traffic, the bench clocked at the grade's period; the SRAM figures rest on the kit's typical-only views and are estimates.

================================================== ================== ================== ==================
figure                                             release 1.4,       release 2.0,       release 2.0,
                                                   709 ps             709 ps             666 ps
================================================== ================== ================== ==================
setup slack at SS, mode func                       +10.1 ps           +48.8 ps           +5.8 ps
hold slack at FF                                   +6.5 ps            +6.7 ps            +6.7 ps
shell recursion, worst of its three paths (report) +20.1 ps           +68.5 ps           +25.5 ps
power, SRAMs at their views' energy                115.0 mW           116.8 mW           124.2 mW
SRAMs at their views' energy                       62.1 mW            62.2 mW            66.1 mW
power goal, SRAMs at the requirements' figures     68.1 mW (72.0)     69.8 mW (72.0)     74.3 mW (76.6)
static drop, VDD / VSS                             1.91% / 2.06%      2.45% / 2.29%      2.61% / 2.44%
================================================== ================== ================== ==================

Release 1.4's recursion figure is its decision half, the only path its report timed. The drop rose with the full-rate power at each clock and with the new placement, and stays under the 3% per rail at both grades on release 1.4's grid. Power over the whole workload run was not measured for release 2.0.

The clock tree is new, with one more buffer level ahead of each demap lane's gates (smd_slice specification, section Clocking), so the tree is later than in release 1.4 while its skew is about the same:

================================================ ================== ==================
figure, SS / FF                                  release 1.4        release 2.0
================================================ ================== ==================
``clk`` pin capacitance                          14.70 / 14.93 fF   11.59 / 11.82 fF
mean register arrival (sign-off)                 299.6 / 174.2 ps   338.0 / 195.1 ps
register skew at SS (sign-off)                   37.9 ps            36.4 ps
port registers from the mean (sign-off)          17.67 ps           13.28 ps
clock slew at TT (sign-off)                      32.3 ps            36.8 ps
worst input setup time                           46.81 / 15.58 ps   -7.12 / -15.61 ps
worst input hold time                            237.50 / 144.97 ps 265.79 / 158.01 ps
latest output delay                              590.81 / 338.71 ps 590.70 / 348.73 ps
earliest output delay                            338.89 / 199.78 ps 393.55 / 224.52 ps
================================================ ================== ==================

Every arc of the models counts from the ``clk`` pin, so nearly every port figure moved with the new tree and placement: 6,571 of the 6,728 figures of mode func by more than 2 ps. runs/port_moves_1_4_to_2_0.tsv lists each of them with its release 1.4 and release 2.0 value, from the views readback's flat figures of release 1.4's layout (rebuilt from commit ``e784e58``) and of release 2.0's, and the table below gives them by port group. A negative move means an earlier arrival or a smaller setup or hold time. A top built on the release 1.4 models must time again with those of release 2.0. The models serve both grades, since no arc depends on the period; the constraint views of mode func come for each grade. The abutment hold bound is now 19.9 ps (section Port budgets).

.. release 2.0's port moves, generated by flow/port_moves.py from the views readback's flat figures of runs 15 and 18

==================== ====================== ====== ===== ====== ======
ports                figure                 corner moved least  most
==================== ====================== ====== ===== ====== ======
``dsp_sample``       input setup            FF     122   -19.1  +22.4
``dsp_sample``       input setup            SS     123   -38.2  +53.7
``dsp_sample``       input hold             FF     113   -15.3  +19.3
``dsp_sample``       input hold             SS     122   -32.8  +42.9
``dsp_sample_ready`` output delay, latest   FF     1     +20.8  +20.8
``dsp_sample_ready`` output delay, latest   SS     1     +43.4  +43.4
``dsp_sample_ready`` output delay, earliest FF     1     +18.2  +18.2
``dsp_sample_ready`` output delay, earliest SS     1     +40.5  +40.5
``dsp_sample_valid`` input setup            FF     1     -24.7  -24.7
``dsp_sample_valid`` input setup            SS     1     -47.3  -47.3
``dsp_sample_valid`` input hold             FF     1     +27.1  +27.1
``dsp_sample_valid`` input hold             SS     1     +52.0  +52.0
``dsp_symbol``       output delay, latest   FF     48    +6.6   +45.0
``dsp_symbol``       output delay, latest   SS     48    +6.8   +95.3
``dsp_symbol``       output delay, earliest FF     48    +6.2   +40.5
``dsp_symbol``       output delay, earliest SS     48    +4.8   +85.3
``dsp_symbol_ready`` input setup            FF     1     -41.7  -41.7
``dsp_symbol_ready`` input setup            SS     1     -73.0  -73.0
``dsp_symbol_ready`` input hold             FF     1     +21.9  +21.9
``dsp_symbol_ready`` input hold             SS     1     +39.1  +39.1
``dsp_symbol_valid`` output delay, latest   FF     1     +24.3  +24.3
``dsp_symbol_valid`` output delay, latest   SS     1     +37.7  +37.7
``dsp_symbol_valid`` output delay, earliest FF     1     +17.6  +17.6
``dsp_symbol_valid`` output delay, earliest SS     1     +35.8  +35.8
``fec_label``        input setup            FF     47    -30.6  +25.8
``fec_label``        input setup            SS     48    -66.0  +71.9
``fec_label``        input hold             FF     45    -18.4  +30.5
``fec_label``        input hold             SS     45    -42.1  +64.2
``fec_label_first``  input setup            FF     1     +5.4   +5.4
``fec_label_first``  input setup            SS     1     +31.5  +31.5
``fec_label_first``  input hold             FF     1     +2.8   +2.8
``fec_label_first``  input hold             SS     1     -11.3  -11.3
``fec_label_ready``  output delay, latest   FF     1     +10.0  +10.0
``fec_label_ready``  output delay, earliest FF     1     +25.9  +25.9
``fec_label_ready``  output delay, earliest SS     1     +52.8  +52.8
``fec_label_valid``  input setup            FF     1     -34.3  -34.3
``fec_label_valid``  input setup            SS     1     -63.7  -63.7
``fec_label_valid``  input hold             FF     1     +37.9  +37.9
``fec_label_valid``  input hold             SS     1     +69.5  +69.5
``fec_llr``          output delay, latest   FF     285   -3.1   +53.8
``fec_llr``          output delay, latest   SS     287   -15.5  +103.2
``fec_llr``          output delay, earliest FF     286   -2.4   +47.7
``fec_llr``          output delay, earliest SS     287   -13.9  +92.3
``fec_llr_ready``    input setup            FF     1     -34.8  -34.8
``fec_llr_ready``    input setup            SS     1     -74.9  -74.9
``fec_llr_ready``    input hold             FF     1     +17.7  +17.7
``fec_llr_ready``    input hold             SS     1     +28.3  +28.3
``fec_llr_valid``    output delay, latest   FF     1     +16.2  +16.2
``fec_llr_valid``    output delay, latest   SS     1     +41.2  +41.2
``fec_llr_valid``    output delay, earliest SS     1     -4.4   -4.4
``fec_rx_bits``      output delay, latest   FF     48    -11.7  +47.8
``fec_rx_bits``      output delay, latest   SS     48    -15.5  +97.1
``fec_rx_bits``      output delay, earliest FF     48    -11.1  +43.4
``fec_rx_bits``      output delay, earliest SS     48    -15.5  +92.9
``fec_rx_first``     output delay, latest   FF     1     +20.9  +20.9
``fec_rx_first``     output delay, latest   SS     1     +30.8  +30.8
``fec_rx_first``     output delay, earliest FF     1     +16.8  +16.8
``fec_rx_first``     output delay, earliest SS     1     +23.1  +23.1
``fec_rx_ready``     input setup            FF     1     -31.2  -31.2
``fec_rx_ready``     input setup            SS     1     -53.9  -53.9
``fec_rx_ready``     input hold             FF     1     +26.2  +26.2
``fec_rx_ready``     input hold             SS     1     +34.4  +34.4
``fec_rx_valid``     output delay, latest   FF     1     +24.1  +24.1
``fec_rx_valid``     output delay, latest   SS     1     +38.7  +38.7
``fec_rx_valid``     output delay, earliest FF     1     +20.1  +20.1
``fec_rx_valid``     output delay, earliest SS     1     +30.0  +30.0
``fec_tx_bits``      input setup            FF     46    -61.2  +6.9
``fec_tx_bits``      input setup            SS     47    -134.8 +10.1
``fec_tx_bits``      input hold             FF     48    +2.7   +57.9
``fec_tx_bits``      input hold             SS     48    +22.8  +123.1
``fec_tx_first``     input setup            FF     1     -37.2  -37.2
``fec_tx_first``     input setup            SS     1     -72.2  -72.2
``fec_tx_first``     input hold             FF     1     +35.5  +35.5
``fec_tx_first``     input hold             SS     1     +71.2  +71.2
``fec_tx_ready``     output delay, latest   FF     1     +16.4  +16.4
``fec_tx_ready``     output delay, latest   SS     1     +31.9  +31.9
``fec_tx_ready``     output delay, earliest FF     1     +29.5  +29.5
``fec_tx_ready``     output delay, earliest SS     1     +49.5  +49.5
``fec_tx_valid``     input setup            FF     1     -26.9  -26.9
``fec_tx_valid``     input setup            SS     1     -46.3  -46.3
``fec_tx_valid``     input hold             FF     1     +28.0  +28.0
``fec_tx_valid``     input hold             SS     1     +47.5  +47.5
``pass_east_data``   output delay, latest   FF     512   +10.2  +34.9
``pass_east_data``   output delay, latest   SS     512   +27.0  +76.8
``pass_east_data``   output delay, earliest FF     512   +10.8  +33.0
``pass_east_data``   output delay, earliest SS     512   +26.0  +69.5
``pass_east_valid``  output delay, latest   FF     1     +26.7  +26.7
``pass_east_valid``  output delay, latest   SS     1     +57.4  +57.4
``pass_east_valid``  output delay, earliest FF     1     +24.9  +24.9
``pass_east_valid``  output delay, earliest SS     1     +51.5  +51.5
``pass_west_data``   input setup            FF     435   -37.8  +6.7
``pass_west_data``   input setup            SS     496   -76.6  +14.0
``pass_west_data``   input hold             FF     502   +2.3   +37.7
``pass_west_data``   input hold             SS     512   +2.3   +74.8
``pass_west_valid``  input setup            FF     1     -26.2  -26.2
``pass_west_valid``  input setup            SS     1     -55.2  -55.2
``pass_west_valid``  input hold             FF     1     +32.4  +32.4
``pass_west_valid``  input hold             SS     1     +72.0  +72.0
``rst_n``            input setup            FF     1     +3.8   +3.8
``rst_n``            input setup            SS     1     +16.3  +16.3
``rst_n``            input hold             FF     1     +4.1   +4.1
``rst_n``            input hold             SS     1     -2.7   -2.7
``scan_in``          input setup            FF     16    -44.1  +7.8
``scan_in``          input setup            SS     16    -96.8  +33.7
``scan_in``          input hold             FF     15    -3.1   +42.1
``scan_in``          input hold             SS     16    -11.7  +85.3
``scan_out``         output delay, latest   FF     15    -13.2  +72.0
``scan_out``         output delay, latest   SS     16    -33.3  +120.1
``scan_out``         output delay, earliest FF     15    -11.3  +61.2
``scan_out``         output delay, earliest SS     16    -28.2  +98.1
==================== ====================== ====== ===== ====== ======

.. end of release 2.0's port moves

Changes in release 1.4
----------------------

Release 1.4 is a re-spin of release 1.3 for the static drop at full rate, with release 1.3's function and abstract. The function is release 1.3's, sequence bit included, built from its RTL with no patched copy. The LEF abstract is the same file as in releases 1.1 to 1.3: outline, signal pins with their shapes, layers, edges and order, and the M9 supply pins, on which the top's grid lands. Inside, the block was built anew on a grid with two more M5 pairs in each engine channel (section Power and IR drop), and sign-off now judges power and drop over the workload's sustained traffic, where every output stream carries four symbols a cycle.

================================================== ================== ==================
figure (TT, full rate unless named)                release 1.3        release 1.4
================================================== ================== ==================
static drop, VDD                                   2.44%              1.91%
static drop, VSS                                   3.30%              2.06%
power, SRAMs at their views' energy                115.4 mW           115.0 mW
power, SRAMs at the requirements' figures          68.5 mW            68.1 mW
power over the whole workload run                  59.8 mW            59.4 mW
static drop over the whole run, VDD / VSS          1.62% / 1.90%      1.45% / 1.30%
================================================== ================== ==================

The clock tree and placement are new, so the clock pin's load and the tree's insertion delays changed:

================================================ ================== ==================
figure, SS / FF                                  release 1.3        release 1.4
================================================ ================== ==================
``clk`` pin capacitance                          10.99 / 11.22 fF   14.70 / 14.93 fF
insertion delay, earliest register               247.7 / 144.5 ps   258.7 / 153.3 ps
insertion delay, latest register                 316.7 / 185.3 ps   310.4 / 181.3 ps
mean register arrival (sign-off)                 288.8 / 166.1 ps   299.6 / 174.2 ps
worst input setup time                           57.24 / 23.84 ps   46.81 / 15.58 ps
worst input hold time                            224.47 / 129.62 ps 237.50 / 144.97 ps
latest output delay                              562.87 / 314.78 ps 590.81 / 338.71 ps
earliest output delay                            333.05 / 190.58 ps 338.89 / 199.78 ps
================================================ ================== ==================

Every arc of the models counts from the ``clk`` pin, so nearly every port figure moved with the new tree and placement: 5,760 of the 6,728 figures of mode func by more than 2 ps. runs/port_moves_1_3_to_1_4.tsv lists each of them with its release 1.3 and release 1.4 value, and the table below gives them by port group. A negative move means an earlier arrival or a smaller setup or hold time. A top built on the release 1.3 models must time again with those of release 1.4. The SDC views counted the budgets from other reference registers, and the abutment hold bound was 13.8 ps.

.. release 1.4's port moves, generated by flow/port_moves.py from the views readback's flat figures of runs 13 and 15

==================== ====================== ====== ===== ===== ======
ports                figure                 corner moved least most
==================== ====================== ====== ===== ===== ======
``dsp_sample``       input setup            FF     128   -30.0 -2.8
``dsp_sample``       input setup            SS     128   -56.5 -2.4
``dsp_sample``       input hold             FF     128   +3.2  +28.3
``dsp_sample``       input hold             SS     128   -2.5  +47.7
``dsp_sample_ready`` output delay, latest   FF     1     +9.8  +9.8
``dsp_sample_ready`` output delay, latest   SS     1     +10.9 +10.9
``dsp_sample_ready`` output delay, earliest SS     1     -10.1 -10.1
``dsp_sample_valid`` input setup            FF     1     +22.1 +22.1
``dsp_sample_valid`` input setup            SS     1     +57.6 +57.6
``dsp_sample_valid`` input hold             FF     1     -14.8 -14.8
``dsp_sample_valid`` input hold             SS     1     -43.1 -43.1
``dsp_symbol``       output delay, latest   FF     38    -14.6 +26.4
``dsp_symbol``       output delay, latest   SS     43    -41.8 +50.2
``dsp_symbol``       output delay, earliest FF     36    -12.6 +23.5
``dsp_symbol``       output delay, earliest SS     43    -37.4 +46.2
``dsp_symbol_ready`` input setup            FF     1     -2.5  -2.5
``dsp_symbol_ready`` input hold             FF     1     +17.2 +17.2
``dsp_symbol_ready`` input hold             SS     1     +29.3 +29.3
``dsp_symbol_valid`` output delay, latest   FF     1     +5.8  +5.8
``dsp_symbol_valid`` output delay, latest   SS     1     +8.4  +8.4
``fec_label``        input setup            FF     40    -38.5 +25.2
``fec_label``        input setup            SS     45    -87.2 +76.1
``fec_label``        input hold             FF     37    -14.9 +37.4
``fec_label``        input hold             SS     44    -44.1 +67.3
``fec_label_first``  input setup            FF     1     -18.3 -18.3
``fec_label_first``  input setup            SS     1     -31.8 -31.8
``fec_label_first``  input hold             FF     1     +15.9 +15.9
``fec_label_first``  input hold             SS     1     +28.1 +28.1
``fec_label_ready``  output delay, latest   FF     1     +30.0 +30.0
``fec_label_ready``  output delay, latest   SS     1     +52.6 +52.6
``fec_label_ready``  output delay, earliest FF     1     +4.1  +4.1
``fec_label_ready``  output delay, earliest SS     1     +7.6  +7.6
``fec_label_valid``  input setup            FF     1     -4.1  -4.1
``fec_label_valid``  input setup            SS     1     -7.3  -7.3
``fec_label_valid``  input hold             FF     1     +4.9  +4.9
``fec_label_valid``  input hold             SS     1     +21.0 +21.0
``fec_llr``          output delay, latest   FF     242   -34.0 +35.3
``fec_llr``          output delay, latest   SS     261   -77.6 +65.7
``fec_llr``          output delay, earliest FF     236   -30.0 +31.4
``fec_llr``          output delay, earliest SS     259   -71.0 +58.6
``fec_llr_ready``    input setup            FF     1     -18.5 -18.5
``fec_llr_ready``    input setup            SS     1     -16.9 -16.9
``fec_llr_valid``    output delay, latest   FF     1     +25.3 +25.3
``fec_llr_valid``    output delay, latest   SS     1     +44.8 +44.8
``fec_llr_valid``    output delay, earliest FF     1     +18.6 +18.6
``fec_llr_valid``    output delay, earliest SS     1     +42.5 +42.5
``fec_rx_bits``      output delay, latest   FF     46    +3.2  +79.0
``fec_rx_bits``      output delay, latest   SS     44    -22.3 +128.7
``fec_rx_bits``      output delay, earliest FF     45    +5.2  +69.0
``fec_rx_bits``      output delay, earliest SS     45    -25.3 +110.9
``fec_rx_first``     output delay, latest   FF     1     +11.7 +11.7
``fec_rx_first``     output delay, latest   SS     1     +31.4 +31.4
``fec_rx_first``     output delay, earliest FF     1     +11.6 +11.6
``fec_rx_first``     output delay, earliest SS     1     +29.6 +29.6
``fec_rx_ready``     input setup            FF     1     -8.3  -8.3
``fec_rx_ready``     input setup            SS     1     -9.9  -9.9
``fec_rx_ready``     input hold             FF     1     -2.8  -2.8
``fec_rx_valid``     output delay, latest   FF     1     -3.6  -3.6
``fec_rx_valid``     output delay, earliest FF     1     +3.5  +3.5
``fec_rx_valid``     output delay, earliest SS     1     +14.5 +14.5
``fec_tx_bits``      input setup            FF     41    -31.7 +27.0
``fec_tx_bits``      input setup            SS     47    -43.9 +69.5
``fec_tx_bits``      input hold             FF     40    -23.0 +31.7
``fec_tx_bits``      input hold             SS     44    -59.5 +34.0
``fec_tx_first``     input setup            FF     1     +21.2 +21.2
``fec_tx_first``     input setup            SS     1     +56.4 +56.4
``fec_tx_first``     input hold             FF     1     -10.7 -10.7
``fec_tx_first``     input hold             SS     1     -37.1 -37.1
``fec_tx_ready``     output delay, latest   FF     1     +8.2  +8.2
``fec_tx_ready``     output delay, latest   SS     1     -4.1  -4.1
``fec_tx_ready``     output delay, earliest FF     1     -3.4  -3.4
``fec_tx_ready``     output delay, earliest SS     1     -24.8 -24.8
``fec_tx_valid``     input setup            FF     1     +7.5  +7.5
``fec_tx_valid``     input setup            SS     1     +19.8 +19.8
``fec_tx_valid``     input hold             FF     1     -4.7  -4.7
``fec_tx_valid``     input hold             SS     1     -11.5 -11.5
``pass_east_data``   output delay, latest   FF     361   -11.7 +29.1
``pass_east_data``   output delay, latest   SS     470   -40.0 +48.6
``pass_east_data``   output delay, earliest FF     269   -11.0 +26.5
``pass_east_data``   output delay, earliest SS     462   -32.9 +39.2
``pass_east_valid``  output delay, latest   SS     1     -3.4  -3.4
``pass_east_valid``  output delay, earliest SS     1     -3.0  -3.0
``pass_west_data``   input setup            FF     432   -40.0 +7.9
``pass_west_data``   input setup            SS     475   -79.6 +18.0
``pass_west_data``   input hold             FF     428   -7.3  +34.0
``pass_west_data``   input hold             SS     494   -17.0 +59.0
``pass_west_valid``  input setup            SS     1     +7.4  +7.4
``pass_west_valid``  input hold             SS     1     +4.7  +4.7
``rst_n``            input setup            FF     1     -8.9  -8.9
``rst_n``            input setup            SS     1     -17.7 -17.7
``rst_n``            input hold             FF     1     +10.9 +10.9
``rst_n``            input hold             SS     1     +21.3 +21.3
``scan_in``          input setup            FF     14    -44.2 +36.4
``scan_in``          input setup            SS     15    -94.3 +99.5
``scan_in``          input hold             FF     13    -27.2 +36.0
``scan_in``          input hold             SS     15    -45.6 +51.1
``scan_out``         output delay, latest   FF     16    -51.3 +27.2
``scan_out``         output delay, latest   SS     16    -79.1 +56.6
``scan_out``         output delay, earliest FF     16    -41.8 +22.2
``scan_out``         output delay, earliest SS     16    -76.3 +47.5
==================== ====================== ====== ===== ===== ======

.. end of release 1.4's port moves

Changes in release 1.3
----------------------

Release 1.3 adds one function: status bit 2 of every frame on ``fec_rx`` is a sequence bit. The first frame that ``fec_rx`` carries after reset has 0, and every later frame, flagged frames included, has the inverse of the frame before it. Reset restarts the count (smd_slice interface, sections Inverse mapping and Reset). Status bits 5:3 stay zero, and nothing else at the ports changed.

It was made as a metal-only change on the routed layout of release 1.2: every cell keeps its master and place, fill included, and only signal wires and vias changed. The LEF abstract is the same file as in releases 1.1 and 1.2, and the clock pin's load and the tree's insertion delays are release 1.2's to the 0.01 ps of the models. The new logic uses spare cells:

========== ============================================== ================================================
cluster    cells used                                     function
========== ============================================== ================================================
38         NAND2 (2), INVx2, XOR2, OA21, NOR2, BUFx4,     sequence register and its toggle, cleared by the
           SDFHx1                                         output unit's reset copy; the buffer delays its
                                                          scan input
44         AO22                                           status bit 2: the sequence bit in beat 0, else
                                                          the frame's bit
02         XOR2, INVx2, NOR2                              the function of the OA331 behind
                                                          ``dsp_symbol_ready``, rebuilt for the timing
                                                          models (section Views)
========== ============================================== ================================================

The 12 cells are 1.8% of the 658 spares, and 646 stay unused, each cluster but these three whole. The sequence register takes the clock leaf ``clknet_leaf_166_clk``, whose buffer drove one register before, and is on scan chain 12 (section Scan). The OA331x1 that it replaces keeps its place and input wires, with its output open, and two gates behind ``fec_rx_ready`` had two like inputs swapped.

Only four port figures of mode func moved by more than 2 ps. runs/port_moves_1_2_to_1_3.tsv lists them with their release 1.2 and release 1.3 values, and the table below gives them by port group. Both valid outputs are ANDed with their unit's reset copy, and each copy's net gained a load and was routed again: the sequence register's OA21 on that of ``fec_rx``, and the inverter of the rebuilt OA331 on that of ``dsp_symbol``. The latest output of ``fec_rx_valid`` and the earliest of ``dsp_symbol_valid`` came later. The timing models of ``dsp_symbol_ready`` and ``fec_rx_ready`` moved by more than their flat figures, since they now agree with them (section Views).

.. release 1.3's port moves, generated by flow/port_moves.py from the views readback's flat figures of runs 11 and 13

==================== ====================== ====== ===== ===== ====
ports                figure                 corner moved least most
==================== ====================== ====== ===== ===== ====
``dsp_symbol_valid`` output delay, earliest FF     1     +4.0  +4.0
``dsp_symbol_valid`` output delay, earliest SS     1     +7.1  +7.1
``fec_rx_valid``     output delay, latest   FF     1     +3.6  +3.6
``fec_rx_valid``     output delay, latest   SS     1     +6.6  +6.6
==================== ====================== ====== ===== ===== ====

.. end of release 1.3's port moves

The SDC views count the budgets from other reference registers, since the new register moved the mean clock arrival by less than a picosecond and another register is now nearest it (section Views). A top built on the release 1.2 views can take those of release 1.3 in their place.

Changes in release 1.2
----------------------

Release 1.2 is a re-spin of release 1.1 for power, with release 1.1's function and abstract. The LEF abstract is the same file: outline, signal pins with their shapes, layers, edges and order, and the M9 supply pins are release 1.1's, and sign-off's ``rebuilt`` check holds the abstract that the build writes equal to it. Inside, the block was built anew: each SRAM is clocked through a clock gate of its own, the clock tree's buffers are sized to their loads, and the codeword bus has smaller drivers (smd_slice specification). Power at TT under the bench workload fell from 96.0 to 59.7 mW (section Power and IR drop).

The clock tree is new, and the clock reaches the registers earlier:

================================================ ================== ==================
figure, SS / FF                                  release 1.1        release 1.2
================================================ ================== ==================
``clk`` pin capacitance                          13.95 / 14.18 fF   10.99 / 11.22 fF
insertion delay, earliest register               274.8 / 167.3 ps   247.7 / 144.5 ps
insertion delay, latest register                 332.8 / 203.9 ps   316.7 / 185.3 ps
mean register arrival (sign-off)                 315.8 / 184.9 ps   288.8 / 166.1 ps
worst input setup time                           25.85 / -1.71 ps   57.24 / 23.14 ps
worst input hold time                            260.74 / 152.02 ps 224.47 / 129.62 ps
latest output delay                              586.48 / 345.57 ps 562.88 / 314.79 ps
earliest output delay                            359.67 / 213.91 ps 333.05 / 190.58 ps
================================================ ================== ==================

Every arc of the models counts from the ``clk`` pin, so nearly every port figure moved with the new tree and placement: 6,653 of the 6,728 figures of mode func by more than 2 ps. runs/port_moves_1_1_to_1_2.tsv lists each of them with its release 1.1 and release 1.2 value, and the table below gives them by port group. A figure here is the block's own time at the pin, as under Port budgets, and a negative move means an earlier arrival or a smaller setup or hold time. A top built on the release 1.1 models must time again with those of release 1.2. The SDC views count the budgets from other reference registers (section Views), and the abutment hold bound is 22.5 ps (section Port budgets).

.. release 1.2's port moves, generated by flow/port_moves.py from the views readback's flat figures of runs 09 and 11

==================== ====================== ====== ===== ===== ======
ports                figure                 corner moved least most
==================== ====================== ====== ===== ===== ======
``dsp_sample``       input setup            FF     128   +2.7  +41.3
``dsp_sample``       input setup            SS     123   -9.1  +71.0
``dsp_sample``       input hold             FF     128   -39.3 -8.1
``dsp_sample``       input hold             SS     128   -63.7 -2.3
``dsp_sample_ready`` output delay, latest   FF     1     -49.8 -49.8
``dsp_sample_ready`` output delay, latest   SS     1     -58.3 -58.3
``dsp_sample_ready`` output delay, earliest FF     1     -26.1 -26.1
``dsp_sample_ready`` output delay, earliest SS     1     -38.0 -38.0
``dsp_sample_valid`` input setup            SS     1     -12.1 -12.1
``dsp_sample_valid`` input hold             FF     1     -3.7  -3.7
``dsp_sample_valid`` input hold             SS     1     -2.4  -2.4
``dsp_symbol``       output delay, latest   FF     48    -44.1 -6.8
``dsp_symbol``       output delay, latest   SS     48    -84.8 -3.9
``dsp_symbol``       output delay, earliest FF     48    -39.4 -5.5
``dsp_symbol``       output delay, earliest SS     47    -77.9 -5.2
``dsp_symbol_ready`` input setup            FF     1     +23.7 +23.7
``dsp_symbol_ready`` input setup            SS     1     +38.7 +38.7
``dsp_symbol_ready`` input hold             FF     1     -27.2 -27.2
``dsp_symbol_ready`` input hold             SS     1     -42.5 -42.5
``dsp_symbol_valid`` output delay, latest   FF     1     -8.2  -8.2
``dsp_symbol_valid`` output delay, latest   SS     1     +2.7  +2.7
``dsp_symbol_valid`` output delay, earliest FF     1     -8.7  -8.7
``dsp_symbol_valid`` output delay, earliest SS     1     +2.7  +2.7
``fec_label``        input setup            FF     47    -29.5 +44.3
``fec_label``        input setup            SS     45    -96.4 +74.1
``fec_label``        input hold             FF     46    -50.8 +19.8
``fec_label``        input hold             SS     44    -84.3 +67.0
``fec_label_first``  input setup            FF     1     +12.7 +12.7
``fec_label_first``  input setup            SS     1     -2.5  -2.5
``fec_label_first``  input hold             FF     1     -15.8 -15.8
``fec_label_first``  input hold             SS     1     -11.4 -11.4
``fec_label_ready``  output delay, latest   FF     1     -36.8 -36.8
``fec_label_ready``  output delay, latest   SS     1     -48.2 -48.2
``fec_label_ready``  output delay, earliest FF     1     -12.7 -12.7
``fec_label_ready``  output delay, earliest SS     1     -17.1 -17.1
``fec_label_valid``  input setup            FF     1     +42.4 +42.4
``fec_label_valid``  input setup            SS     1     +71.1 +71.1
``fec_label_valid``  input hold             FF     1     -40.4 -40.4
``fec_label_valid``  input hold             SS     1     -70.4 -70.4
``fec_llr``          output delay, latest   FF     287   -60.5 +2.5
``fec_llr``          output delay, latest   SS     275   -95.8 +27.7
``fec_llr``          output delay, earliest FF     286   -54.6 -2.6
``fec_llr``          output delay, earliest SS     276   -88.3 +28.5
``fec_llr_ready``    input setup            FF     1     +31.1 +31.1
``fec_llr_ready``    input setup            SS     1     +51.8 +51.8
``fec_llr_ready``    input hold             FF     1     -17.6 -17.6
``fec_llr_ready``    input hold             SS     1     -16.1 -16.1
``fec_llr_valid``    output delay, latest   SS     1     +7.1  +7.1
``fec_llr_valid``    output delay, earliest FF     1     -26.2 -26.2
``fec_llr_valid``    output delay, earliest SS     1     -26.2 -26.2
``fec_rx_bits``      output delay, latest   FF     48    -53.3 -7.2
``fec_rx_bits``      output delay, latest   SS     47    -92.6 -4.0
``fec_rx_bits``      output delay, earliest FF     48    -44.9 -4.5
``fec_rx_bits``      output delay, earliest SS     44    -77.8 +7.1
``fec_rx_first``     output delay, latest   FF     1     -15.4 -15.4
``fec_rx_first``     output delay, latest   SS     1     -16.3 -16.3
``fec_rx_first``     output delay, earliest FF     1     -16.5 -16.5
``fec_rx_first``     output delay, earliest SS     1     -21.1 -21.1
``fec_rx_ready``     input setup            FF     1     +24.8 +24.8
``fec_rx_ready``     input setup            SS     1     +30.1 +30.1
``fec_rx_ready``     input hold             FF     1     -18.3 -18.3
``fec_rx_ready``     input hold             SS     1     -16.6 -16.6
``fec_rx_valid``     output delay, latest   FF     1     -20.4 -20.4
``fec_rx_valid``     output delay, latest   SS     1     -25.8 -25.8
``fec_rx_valid``     output delay, earliest FF     1     -12.5 -12.5
``fec_rx_valid``     output delay, earliest SS     1     -13.4 -13.4
``fec_tx_bits``      input setup            FF     47    -4.7  +55.9
``fec_tx_bits``      input setup            SS     47    -15.2 +103.1
``fec_tx_bits``      input hold             FF     47    -49.2 +7.3
``fec_tx_bits``      input hold             SS     45    -85.2 +19.9
``fec_tx_first``     input setup            FF     1     +28.6 +28.6
``fec_tx_first``     input setup            SS     1     +47.6 +47.6
``fec_tx_first``     input hold             FF     1     -31.1 -31.1
``fec_tx_first``     input hold             SS     1     -43.9 -43.9
``fec_tx_ready``     output delay, latest   FF     1     -17.1 -17.1
``fec_tx_ready``     output delay, earliest FF     1     -13.9 -13.9
``fec_tx_ready``     output delay, earliest SS     1     -3.0  -3.0
``fec_tx_valid``     input setup            FF     1     +24.5 +24.5
``fec_tx_valid``     input setup            SS     1     +31.4 +31.4
``fec_tx_valid``     input hold             FF     1     -26.4 -26.4
``fec_tx_valid``     input hold             SS     1     -29.9 -29.9
``pass_east_data``   output delay, latest   FF     510   -36.8 -2.2
``pass_east_data``   output delay, latest   SS     511   -57.6 +13.0
``pass_east_data``   output delay, earliest FF     511   -34.7 -2.2
``pass_east_data``   output delay, earliest SS     512   -49.4 +11.2
``pass_east_valid``  output delay, latest   FF     1     -22.9 -22.9
``pass_east_valid``  output delay, latest   SS     1     -16.4 -16.4
``pass_east_valid``  output delay, earliest FF     1     -18.0 -18.0
``pass_east_valid``  output delay, earliest SS     1     -12.6 -12.6
``pass_west_data``   input setup            FF     512   +21.9 +52.6
``pass_west_data``   input setup            SS     512   +37.2 +107.2
``pass_west_data``   input hold             FF     512   -46.5 -19.7
``pass_west_data``   input hold             SS     512   -85.1 -28.2
``pass_west_valid``  input setup            FF     1     +14.9 +14.9
``pass_west_valid``  input setup            SS     1     +25.0 +25.0
``pass_west_valid``  input hold             FF     1     -27.2 -27.2
``pass_west_valid``  input hold             SS     1     -46.9 -46.9
``rst_n``            input setup            FF     1     +18.4 +18.4
``rst_n``            input setup            SS     1     +25.5 +25.5
``rst_n``            input hold             FF     1     -22.1 -22.1
``rst_n``            input hold             SS     1     -27.5 -27.5
``scan_in``          input setup            FF     13    -15.4 +44.3
``scan_in``          input setup            SS     16    -63.2 +93.3
``scan_in``          input hold             FF     16    -43.0 +7.9
``scan_in``          input hold             SS     15    -70.0 +38.0
``scan_out``         output delay, latest   FF     14    -54.0 +33.4
``scan_out``         output delay, latest   SS     13    -74.6 +71.3
``scan_out``         output delay, earliest FF     14    -45.2 +29.1
``scan_out``         output delay, earliest SS     14    -68.0 +65.0
==================== ====================== ====== ===== ===== ======

.. end of release 1.2's port moves

Release 1.1 changed the function in one respect: no LLR on ``fec_llr`` is -32, and the LLRs range from -31 to +31 (smd_slice interface, section Demapping). It was made as an ECO on the routed layout of release 1.0. Release 1.2 has that function in its RTL.

Outline and pins
----------------

The block uses M1 to M7 for signals and M1, M2, M5, M6, M8 and M9 for its supply grid. The SRAMs' pins are on M4. The LEF abstract covers M1 to M8 over the whole die, except for an opening around each signal pin on that pin's layer, so the top may route over the block only on M9, between the block's supply straps. The openings reach the layer's wide-metal spacing (72 nm) beyond each pin. Neighbouring codeword pins stand closer than twice that spacing, so their openings merge, and each of the west and east edges has 42 openings between y 58.296 and 141.672 um, 0.142 um deep. A strip of cover stays between two bits only where their pins stand 192 nm or more apart.

The pin table below is generated from the final DEF by ``flow/pin_table.py`` and is replaced by ``make pin-table``. It gives the pins of run 07, which releases 1.1 and 1.2 keep. Exact pin shapes are in the LEF abstract.

Both pins of each codeword bit lie on an M6 track of its own, so every pair ``pass_west_*`` and ``pass_east_*`` stands at equal heights and slices placed side by side meet pin to pin. The pins are 70 nm deep and lie inside the die, the west pins from x 0 to 0.070 um and the east pins from x 233.210 to 233.280 um, so the pins of abutted slices touch without overlap. The bits run in order from the bottom, ``pass_*_data[0]`` at y 58.384 um and ``pass_*_data[511]`` at y 141.456 um, with ``pass_*_valid`` on top at y 141.584 um. The pins of neighbouring bits are 128 nm to 1.024 um apart, centre to centre.

.. pin table start: generated by flow/pin_table.py from the final DEF, do not edit by hand

The die is 233.28 x 155.52 um with its origin at the south-west corner. A position is the pin's centre along its edge. Pin shapes, width along the edge by depth into the die, in um: M5 0.024 x 0.084, 0.024 x 0.200; M6 0.032 x 0.070; M7 0.032 x 0.069.

512 of 512 codeword bits have their west and east pins at equal heights, and the valid pins are at equal heights.

===================== ====== ===== ==================== =================================
port                  layer  edge  position (um)        bit order
===================== ====== ===== ==================== =================================
fec_tx_bits[47:0]     M5, M7 north x 24.848 to 177.804  mixed, as placed
fec_llr[287:0]        M5, M7 north x 52.112 to 218.128  mixed, as placed
fec_rx_bits[47:0]     M5, M7 north x 53.776 to 177.132  mixed, as placed
fec_label[47:0]       M5, M7 north x 57.036 to 176.460  mixed, as placed
fec_label_first       M7     north x 101.648
fec_label_ready       M5     north x 101.676
fec_label_valid       M5     north x 101.772
fec_rx_first          M7     north x 101.776
fec_rx_ready          M5     north x 101.868
fec_rx_valid          M7     north x 101.904
fec_tx_first          M5     north x 101.964
fec_tx_ready          M7     north x 102.032
fec_tx_valid          M5     north x 102.060
fec_llr_valid         M7     north x 131.600
fec_llr_ready         M5     north x 131.628
pass_east_data[511:0] M6     east  y 58.384 to 141.456  bit 0 southmost, rising northward
pass_east_valid       M6     east  y 141.584
dsp_symbol[47:0]      M5, M7 south x 44.364 to 176.460  mixed, as placed
dsp_sample[127:0]     M5, M7 south x 55.952 to 213.900  mixed, as placed
dsp_symbol_ready      M7     south x 101.648
dsp_symbol_valid      M5     south x 101.676
rst_n                 M5     south x 101.772
scan_in[15:0]         M5, M7 south x 101.776 to 131.532 mixed, as placed
scan_out[15:0]        M5, M7 south x 108.108 to 108.944 mixed, as placed
scan_enable           M7     south x 113.808
clk                   M5     south x 116.652
dsp_sample_valid      M7     south x 131.600
dsp_sample_ready      M5     south x 131.628
pass_west_data[511:0] M6     west  y 58.384 to 141.456  bit 0 southmost, rising northward
pass_west_valid       M6     west  y 141.584
===================== ====== ===== ==================== =================================

.. pin table end

Clock
-----

``clk`` enters on M5 in the middle of the south edge and drives a tree of BUFx4 to BUFx12 cells, each sized to its load, to the 12,616 flip-flops, the clock gates and the 16 SRAMs. Each SRAM is clocked through a clock gate of its own and one BUFx12 behind it, and each demap lane's ten clock gates hang on one BUFx12 of their own. The spare flip-flops are not clocked. The timing models give the pin's load and the tree's insertion delay, the earliest register's early arrival and the latest register's late arrival, at a clock slew of 0 ps:

========================================= ============ ============ ============
figure (views of release 2.1)             SS           TT           FF
========================================= ============ ============ ============
``clk`` pin capacitance                   11.91 fF     12.00 fF     12.14 fF
insertion delay, earliest register        272.7 ps     200.4 ps     158.7 ps
insertion delay, latest register          331.5 ps     244.5 ps     194.3 ps
mean register arrival (sign-off)          312.4 ps     228.9 ps     181.5 ps
========================================= ============ ============ ============

Sign-off found a register skew of 47.8 ps at SS, every port register within 24.63 ps of the mean arrival, and a clock slew of 33.2 ps at TT, at both grades (release 2.0: 36.4 ps, 13.28 ps and 36.8 ps). A top whose ports meet no registers of its own cannot count the block's port budgets from its own mean register arrival, and should take the mean arrivals above, counted from the ``clk`` pin.

Every arc of the timing models counts from the edge at the ``clk`` pin, with the block's clock tree delay inside. OpenSTA subtracts the tree delay again while the top's clock is ideal, so the models give the block's real port timing only with a propagated clock, once the top's tree is built. The top's tree should reach ``clk`` about one insertion delay ahead of the top's own registers that exchange data with the block, as it would a macro with a clock tree path.

Port budgets
------------

The port budgets of the smd_slice interface document count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. The block's SDC sets each port delay against a reference register whose arrival is nearest that mean (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). Every port has a minimum delay of 0 ps.

====================================== ============= ============ ============== ==============
ports                                  edge          max delay    inside, 709 ps inside, 666 ps
====================================== ============= ============ ============== ==============
``fec_*``                              north         285 ps       403 ps         360 ps
``dsp_*``, ``rst_n``, ``scan_*``       south         320 ps       368 ps         325 ps
``pass_*``                             west, east    390 ps       298 ps         255 ps
====================================== ============= ============ ============== ==============

What is left inside is the period less the budget and the setup uncertainty of 21 ps. The budgets are the same picoseconds at both grades, since the neighbours' clock-to-output delays and wires do not shrink with the clock. The block's own times at its pins, from the clock edge at ``clk``, with the 5% derates and without uncertainty, are the following. These come from OpenSTA on the final netlist with sign-off's parasitics, as the views readback times them.

======================================= ============ ============ ============
worst figure over the ports (2.1)       SS           TT           FF
======================================= ============ ============ ============
input setup time                        5.62 ps      -2.15 ps     -2.19 ps
input hold time                         230.65 ps    172.08 ps    141.97 ps
output delay, latest                    569.48 ps    417.15 ps    331.36 ps
output delay, earliest                  343.54 ps    251.58 ps    198.88 ps
======================================= ============ ============ ============

The hold times are large because the block's tree delays its registers' clock by about 310 ps at SS. They are met by a top whose tree leads the block's ``clk`` pin as described under Clock. The setup and hold checks of the timing models already include the block's derates. Their delay arcs do not, and take the top's derates, so the top must set the same 5% cell and net derates as the block's SDC.

Slices placed side by side exchange the codeword bus pin to pin, from stage 2 of one slice into stage 1 of its east neighbour, with nothing of the top between them. The seam's timing depends only on the offset between the two slices' ``clk`` pins. ``make check-abutment`` times two copies with the east one's clock later than the west one's by an offset, flat from two copies of the final netlist with their parasitics and by the timing models, with the block's 5% derates and its uncertainty (8 ps hold, 21 ps setup), at FF for hold and at SS for setup (smd_slice project checks, section Abutment). The two agree within 0.6 ps.

============================================== ============ ============
seam, ``pass_east_*`` into ``pass_west_*``     flat         models
============================================== ============ ============
hold slack at FF, offset 0                     61.92 ps     61.93 ps
setup slack at SS, offset 0, 709 ps            327.70 ps    327.18 ps
setup slack at SS, offset 0, 666 ps            284.70 ps    284.18 ps
============================================== ============ ============

Hold slack falls by the offset and setup slack grows by it, so a slice's ``clk`` pin may trail that of its west neighbour by at most 61.9 ps at FF, at either grade, and lead it by at most 327.7 ps at 709 ps or 284.7 ps at 666 ps. The worst hold path ends at ``u_pass_through.g_slice[6].west_stage[11]`` of the east slice. The bound includes the block's hold uncertainty, and the top's own crosstalk and tree variation come out of it. Release 2.0's notes gave 19.9 ps, the hold slack of the ``pass_west_*`` inputs against the mean register arrival with an input delay of 0; the west slice's data leaves about 43 ps after that mean at FF, which the seam's own timing counts (64.0 ps on release 2.0's views, run 19).

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V (TT) and 0.77 V (FF). Its pins are the M9 straps of its mesh, 1.6 um wide and running the full height of the core (y 1.071 to 154.449 um). The straps alternate every 5.832 um, so each net has a pitch of 11.664 um, a twentieth of the slice's width, and slices placed side by side continue the same pattern across the seam.

======= ======= ==================================================
net     straps  left edges (um)
======= ======= ==================================================
VDD     20      7.632 + 11.664 k, k = 0 to 19 (7.632 to 229.248)
VSS     20      1.8 + 11.664 k, k = 0 to 19 (1.8 to 223.416)
======= ======= ==================================================

The top's grid must reach the block on M9. Its straps over the block must lie on the block's straps, of the same net and at least as wide, and they must not leave M9 shapes of the other net over a strap. The block's M8 mesh also ends at the west and east edges, and these ends appear as M8 pin shapes, but M8 is covered over the block and the top joins it only on M9. The grid inside the block has M1 and M2 rails, M5 and M6 straps every 10.8 um with two more M5 pairs in each engine channel and in each codeword column, and M5 straps over each SRAM that join its M4 supply pins. Up to release 2.0 the M9 straps stood every 10.8 um for each net (21 VDD, 22 VSS), which broke their pitch at the seam; the rest of the abstract is that of releases 1.1 to 2.0.

Reset and configuration
-----------------------

``rst_n`` is synchronous and active low, and one sampled low level resets the whole block. If ``m`` is the first cycle at whose end ``rst_n`` is sampled high again, ``dsp_sample_ready`` and ``fec_label_ready`` are high from cycle ``m + 3`` and ``fec_tx_ready`` from cycle ``m + 5``, once each shell engine has read its root word. The pass-through stages are not reset and pass the codeword bus in reset too. The full sequence is given in the smd_slice interface document, section Reset.

Reset keeps the SRAM contents, which are undefined after power-up. Before traffic the top sends configuration packets on ``fec_tx`` (frame kind 1) in this order:

1. count table words (target 0), all 240 addresses ``16 p + w`` with ``p`` from 0 to 15 and ``w`` from 0 to 14, which cover every read of the mapper and the inverse engines;
2. forward codebook words (target 1) and inverse codebook words (target 2) for every ring and index that traffic uses;
3. ring priors (target 3) and the LLR shift (target 4), which reset sets to zero.

Traffic must not start before every address that it reads has been written. Packets are ordered with the data frames on ``fec_tx``, so data may follow the last packet without a gap. The drain of each packet is described in the smd_slice interface document, section Configuration packets.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 788 or 789 muxed-D flip-flops each (release 2.1). Chains 1, 5, 7, 9, 10, 12, 14 and 15 hold 789 and the others 788, so a top that joins the chains of several slices in series keeps them within one flip-flop of each other by joining a long chain of one slice to a short chain of the next. The chains are stitched again after the clock tree is built, leaf by leaf, so that most links join two flip-flops on one leaf buffer, and the eight chains of 788 are chosen so that every spare flip-flop lies within 25 um of one of them. ``scan_enable`` high shifts the chains and forces every clock gate open. The SRAMs and the 48 spare flip-flops are outside the chains. Eight chains invert their data between ``scan_in`` and ``scan_out``. The layout is new, so a tester's patterns must be made again from release 2.1's netlist. Mode ``shift`` times ``clk`` at 10 ns (100 MHz) with ``scan_enable`` high at both grades, and ``scan_*`` ports keep the south edge's budget of 320 ps.

The timing models of mode ``shift`` (``smd_slice_shift_SS.lib``, ``smd_slice_shift_TT.lib`` and ``smd_slice_shift_FF.lib``) time ``clk`` at 10 ns with ``scan_enable`` held high, with every port at its edge's budget (``scan_*`` at 320 ps). Their port arcs equal those of the models of mode ``func`` within 0.01 ps, because the kit's scan flip-flops keep their data arcs whatever ``scan_enable`` is. Neither mode has an arc for ``scan_enable``, which each holds constant.

Power and IR drop
-----------------

Sign-off judges power and static drop at full rate, over the workload run's sustained traffic at each grade's clock: cycles 5561 to 9532, 3943.1 to 6758.5 ns at 709 ps and 3704.0 to 6348.6 ns at 666 ps, in which all three output streams carry four symbols a cycle. ``make check-power-window`` derives each window from its grade's run log and holds the configuration to it. All figures are at TT and rest on the kit's typical SRAM views, so they are estimates.

================================================== ============= =============
figure (release 2.1, TT)                           709 ps        666 ps
================================================== ============= =============
block, sign-off (SRAMs at their views' power)      117.0 mW      124.4 mW
SRAMs at their views' power                        62.2 mW       66.1 mW
block less its SRAMs                               54.8 mW       58.3 mW
block with the SRAMs at the requirements' figures  70.0 mW       74.5 mW
power goal (at most)                               72.0 mW       76.6 mW
static drop, VDD                                   1.94%         2.07%
static drop, VSS                                   2.08%         2.22%
whole workload run, SRAMs at their views' power    60.6 mW       64.3 mW
static drop over the whole run, VDD / VSS          1.31% / 1.31% 1.39% / 1.39%
================================================== ============= =============

The power goal is the full-rate power with the SRAMs at the requirements' figures, 1.4 mW for each 256x128 and 0.5 mW for each 256x32 macro, 15.2 mW in all at 1.41 GHz and 16.18 mW at 1.5 GHz (``power_full_rate_mw``). The views charge each macro 1.345 pJ for every clock edge, and each macro is clocked only in a cycle with an access, which at full rate is 93 to 100% of the cycles, so the clock gates save little there. Release 2.0 drew 116.8 mW at 709 ps (69.8 mW with the stated SRAM figures). The whole workload run, table loads, idle stretches and drain included, comes from the same layout with the power window left open (``signoff/smd_slice_whole_run.toml`` and ``signoff/smd_slice_1g5_whole_run.toml``, ``--only power,ir``, run 20); release 1.4 gave 59.4 mW at 709 ps.

The static drop is computed with ideal supplies at every one of the M9 pin straps, against a limit of 3% per rail, with the SRAMs at their views' energy, which is above the requirements' figures and so bounds their case. The grid is release 1.4's with the M9 straps every 11.664 um. Release 2.0 gave 2.45% and 2.29% at 709 ps and 2.61% and 2.44% at 666 ps; release 2.1 draws about the same power, and its new placement puts both rails' worst points in demap lane 2 near the south edge, 0.4 to 0.5 points lower. The top's drop down to the straps comes on top of the block's, and the 3% is the block's share.

Views
-----

``make views`` writes every view of release 2.1 into ``build/flow/views`` from the final layout (``build/flow/eco``) and its GDS. Each view that has a comment syntax begins with lines that name it and say that ``make views`` generated it. ``make check-views`` reads them back as the top will. The LEF abstract and the six timing models of release 2.1 are also committed under ``views/``, the same files that ``make views`` wrote from its layout; the models serve both grades. The LEF abstract is release 1.1's file with the M9 pins of release 2.1.

Both grades share the block's name, its GDS and its views, but each has a sign-off run of its own (``build/signoff/smd_slice`` at 709 ps and ``build/signoff/smd_slice_1g5`` at 666 ps). A top that names the block's passing run must name the report of the grade that the top is signed off at.

=============================== ========================================================================
file                            content
=============================== ========================================================================
``smd_slice.gds``               layout of the gds target, with the kit's cell layouts; the kit's SRAMs
                                have no layout of their own, so their 16 instances are empty cells
``smd_slice.lef``               LEF abstract: outline, signal pins, VDD and VSS pins, cover of M1 to M8
``smd_slice_SS.lib``            timing model at SS, 0.63 V, 100 C, maximum RC, mode func
``smd_slice_TT.lib``            timing model at TT, 0.70 V, 25 C, nominal RC, mode func
``smd_slice_FF.lib``            timing model at FF, 0.77 V, 0 C, minimum RC, mode func
``smd_slice_shift_SS.lib``      timing model at SS, mode shift
``smd_slice_shift_TT.lib``      timing model at TT, mode shift
``smd_slice_shift_FF.lib``      timing model at FF, mode shift
``smd_slice.v``                 final netlist without fill, decap and tap cells
``smd_slice_pg.v``              final netlist with supply pins, every instance included
``smd_slice_maxrc.spef``        parasitics at maximum RC
``smd_slice_nomrc.spef``        parasitics at nominal RC
``smd_slice_minrc.spef``        parasitics at minimum RC
``smd_slice_func_SS.sdc``       SDC of mode func at SS and 709 ps, the constraints of sign-off there
``smd_slice_func_FF.sdc``       SDC of mode func at FF and 709 ps
``smd_slice_shift_SS.sdc``      SDC of mode shift at SS, both grades
``smd_slice_shift_FF.sdc``      SDC of mode shift at FF, both grades
``smd_slice_1g5_func_SS.sdc``   SDC of mode func at SS at 666 ps, the 1.5 GHz grade
``smd_slice_1g5_func_FF.sdc``   SDC of mode func at FF at 666 ps
``smd_slice_recursion.rpt``     worst setup slack of the shell recursion at SS and 709 ps by path (read
                                half, decision half, dispatch), engine and context, and its worst paths
``smd_slice_1g5_recursion.rpt`` the same at 666 ps
=============================== ========================================================================

The parasitics are OpenROAD's extraction with the platform's rules, as sign-off makes them. The kit has one set of rules, so the maximum, nominal and minimum RC files are the same. The layout tool's own extraction of run 07 gives 7% more capacitance in all, and 16% more on the median net. With that extraction the port figures of run 05 differed from sign-off's by up to 19 ps. Each timing model is written in a session of its own, with one corner loaded, from the SDC of its mode less its ``set_driving_cell`` lines, which the model writer would count into every port's arcs. The sessions of mode shift read the SEQ libraries with the clock gates' open-state condition taken off, as the SDC views' sessions do (below).

The SDC views source nothing and call no command outside SDC, so the top reads them with the other views and the kit's libraries alone. Each is written by OpenSTA's ``write_sdc``, in an OpenROAD session of its own for one mode and one corner, after the block's SDC of that mode has been read on the final layout with its propagated clock tree and its parasitics. A view begins with a line that names the constraints file, the layout and the corner it was generated from, and a ``set_units`` line for its ps and fF. It keeps the clock, the uncertainty, the case analysis, the derates, the drivers and the loads, and gives each of the 3,364 port budgets, a maximum and a minimum for every port bit but ``clk`` and ``scan_enable``, with ``-clock clk -reference_pin`` on the clock pin of the register nearest the mean clock arrival at that corner. Both modes count from the same pins:

====== ================================================================= =================================================================
corner reference pin, release 2.1, both grades                           release 2.0 (run 18)
====== ================================================================= =================================================================
SS     ``g_shell[2].u_shell_engine.root_count[38]$_DFF_P_/CLK``          ``g_inverse[3].u_inverse_engine.over$_DFF_P_/CLK``
FF     ``u_tx_symbol_out.g_skid[2].entry_q[24]$_DFF_P_/CLK``             ``u_label_in.g_entry[3].g_beat[2].fields_q[35]$_DFF_P_/CLK``
====== ================================================================= =================================================================

These are the pins of sign-off of each run, and each view holds, line for line, the constraints that sign-off read at its mode and corner, which sign-off records in ns. The pins are picked in OpenSTA, as at sign-off, because the layout tool's slightly different delays put other registers nearest the mean. In OpenSTA the kit's ICG cells pass no rising edge while ``ENA`` or ``SE`` is held at 1, so with the kit's SEQ libraries as they are, mode shift leaves the registers behind the clock gates untimed, and only 305 of release 1.2's 12,603 registers reached the mean at SS (run 11). Sign-off, and the sessions that write the SDC views, read the SEQ libraries with the condition ``(ENA) + (!ENA * SE)`` taken off the ``CLK`` to ``GCLK`` arc. A top that times mode shift in OpenSTA needs the same change to the libraries.

The models keep early and late clock-to-output times apart: each output arc has two timing groups, and the one with an ``sdf_cond`` holds the early times. OpenSTA takes the larger of the two for late paths and the smaller for early ones. A reader that treats ``sdf_cond`` as a condition needs the early group made explicit.

``make check-views`` first reads each SDC view on its own and fails if one sources a file, calls a command that it does not define, or sets a port budget without a reference pin on a register clock pin (smd_slice project checks, section Views readback). It then times the final netlist flat with its parasitics in OpenSTA in both modes at SS, TT and FF, reads the LEF and the six models behind a wrapper and compares the setup and hold time of every input and the latest and earliest arrival of every output, per mode and corner. It fails when the worst figure of a kind differs by more than 1 ps, or when a model is optimistic at any port by more than 1 ps or pessimistic by more than 5 ps. A model that is 1 to 5 ps pessimistic at a port is safe for the top, and the port is printed. In the table below the difference is the model's worst figure less OpenSTA's. A port's margin is how much more the model asks of the top than the block needs, negative where the model is optimistic. The views of release 2.1 give, in mode func and the same in mode shift, at both grades:

====== =========== ========== ========== ========== ============= ============== ===== =======
corner figure      model (ps) block (ps) difference lowest margin highest margin ports failing
====== =========== ========== ========== ========== ============= ============== ===== =======
SS     input setup 5.69       5.62       0.07       -0.14         0.19           762   0
SS     input hold  230.61     230.65     -0.04      -0.17         4.77           762   0
SS     output max  569.51     569.48     0.04       -0.15         0.41           920   0
SS     output min  343.41     343.54     -0.14      -0.08         0.51           920   0
TT     input setup -2.10      -2.15      0.05       -0.18         0.11           762   0
TT     input hold  172.19     172.08     0.11       -0.12         7.43           762   1
TT     output max  417.48     417.15     0.33       -0.05         0.62           920   0
TT     output min  251.54     251.58     -0.04      -0.08         0.27           920   0
FF     input setup -2.17      -2.19      0.02       -0.18         0.06           762   0
FF     input hold  142.05     141.97     0.08       -0.04         4.86           762   0
FF     output max  331.53     331.36     0.17       0.00          0.50           920   0
FF     output min  198.87     198.88     -0.02      -0.10         0.19           920   0
====== =========== ========== ========== ========== ============= ============== ===== =======

One port misses: the models put the input hold time of ``fec_llr_ready`` 4.77 ps (SS), 7.43 ps (TT) and 4.86 ps (FF) above the block's own timing, in both modes, so the check fails at TT and the miss is listed in signoff/pending. A top that uses the models gives that port up to about 7 ps more hold than it needs. Its path enters an AO332 that timing repair rebuilt, on three inputs from one net, and the layout tool that writes the models times such inputs as switching together. In release 2.0 the miss was at ``dsp_symbol_ready`` in mode shift (7.14 ps at SS, 5.22 ps at TT), through the two enables of each skid entry's clock gate, which take the port in both polarities; release 1.2 missed on that port too (7.64 ps). On release 2.1's layout ``dsp_symbol_ready`` reads back within 1 ps. Two other forms of those ports were tried for release 2.0 and left the models further off (run 17).

Estimates and open items
------------------------

- SRAM timing rests on the kit's typical-only views with a 10% derate, and SRAM power on the same views. Both are estimates.
- The GDS has no SRAM layout, and LVS of the block treated the SRAMs as black boxes.
- The LEF abstract of run 05 was read by OpenROAD and placed once in a trial top, where the router found an access point on every one of its 1,686 pins. The LEF abstract of release 2.1, with the same 1,686 pins, was read back by ``make check-views`` and placed twice side by side by ``make check-abutment``, and the router's pin access has not been tried on it. No top was routed or given a grid with it.
- The timing models cover modes func and shift at SS, TT and FF, and carry no power data.
- Hold slack inside the block is 6.0 ps at FF (sign-off), which leaves little for the top's own crosstalk and tree variation. The seam between abutted slices has 61.9 ps, which bounds their clock offset as given under Port budgets.
- At 666 ps the setup slack at SS is 8.2 ps, on the codeword inputs ``pass_west_data`` into stage 1, and the ready inputs that reach clock gate enables are among the tightest paths too. A top at the 1.5 GHz grade must keep their arrivals within the 390, 320 and 285 ps budgets.
- The views readback misses its bound at one port at TT (section Views).
- The static drop is judged at full rate with the SRAMs at their views' energy, at each grade's clock: 2.22% at most at 666 ps.
- The block holds 48 clusters of 14 spare cells (672 cells) for metal-only changes, placed and fixed, with their inputs tied low and their outputs open. Their contents, names and the procedure for using them are given in the smd_slice specification, section Spare cells. All 672 are unused in release 2.1. A spare flip-flop joins only a chain of the shortest length, and every spare flip-flop of release 2.1 lies within 8.9 um of a flip-flop of such a chain.
- A spare gate on the recursion's decision half took 19.3 ps on release 2.0's layout, more than the 15 ps that the recursion keeps after routing (run 19). Release 2.1 keeps 54.4 ps or more on every engine's decision half at 666 ps, and 23.9 ps on the read half.
