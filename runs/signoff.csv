name,figure,value
smd_slice,bench_cycles,9625
smd_slice,bench_symbols_per_cycle,4
smd_slice,bench_tx_latency_cycles,36
smd_slice,cell_area_um2,9649.85
smd_slice,core_area_um2,35444.6
smd_slice,die_area_um2,36279.7
smd_slice,excepted_endpoints,0
smd_slice,exceptions,2
smd_slice,hold_slack_ns,0.004248
smd_slice,period_ns,0.709
smd_slice,power_full_rate_mw,70.599
smd_slice,power_mw,117.585
smd_slice,setup_slack_ns,0.054021
smd_slice,synth_cells,46800
smd_slice,timed_endpoints,55706
smd_slice,wire_length_um,619618
smd_slice-eco,bench_cycles,9625
smd_slice-eco,bench_symbols_per_cycle,4
smd_slice-eco,bench_tx_latency_cycles,36
smd_slice-eco,cell_area_um2,9575.43
smd_slice-eco,core_area_um2,35444.6
smd_slice-eco,die_area_um2,36279.7
smd_slice-eco,excepted_endpoints,0
smd_slice-eco,exceptions,2
smd_slice-eco,hold_slack_ns,0.006841
smd_slice-eco,period_ns,0.709
smd_slice-eco,power_mw,96.0419
smd_slice-eco,setup_slack_ns,0.025009
smd_slice-eco,synth_cells,46142
smd_slice-eco,timed_endpoints,55626
smd_slice-eco,wire_length_um,610486
smd_slice_1g5,bench_cycles,9625
smd_slice_1g5,bench_symbols_per_cycle,4
smd_slice_1g5,bench_tx_latency_cycles,36
smd_slice_1g5,cell_area_um2,9649.85
smd_slice_1g5,core_area_um2,35444.6
smd_slice_1g5,die_area_um2,36279.7
smd_slice_1g5,excepted_endpoints,0
smd_slice_1g5,exceptions,2
smd_slice_1g5,hold_slack_ns,0.004248
smd_slice_1g5,period_ns,0.666
smd_slice_1g5,power_full_rate_mw,75.1448
smd_slice_1g5,power_mw,125.033
smd_slice_1g5,setup_slack_ns,0.011021
smd_slice_1g5,synth_cells,46800
smd_slice_1g5,timed_endpoints,55706
smd_slice_1g5,wire_length_um,619618
