set_units -time ps -capacitance fF

# One layout serves two grades, 709 ps (1.41 GHz) and 666 ps (1.5 GHz). The
# grade's period comes from PERIOD_PS, which the flow and each sign-off mode set.
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads at every port
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 4.0 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, fec streams
set north_inputs [get_ports {fec_tx_bits[*] fec_tx_first fec_tx_valid fec_label[*] fec_label_first fec_label_valid fec_rx_ready fec_llr_ready}]
set north_outputs [get_ports {fec_tx_ready fec_label_ready fec_rx_bits[*] fec_rx_first fec_rx_valid fec_llr[*] fec_llr_valid}]
set_input_delay {*}$outside -max 285 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 285 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge, samples, symbols and reset
set south_inputs [get_ports {dsp_sample[*] dsp_sample_valid dsp_symbol_ready rst_n}]
set south_outputs [get_ports {dsp_sample_ready dsp_symbol[*] dsp_symbol_valid}]
set_input_delay {*}$outside -max 320 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 320 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# south edge, scan chains, timed like the other south ports
set_input_delay {*}$outside -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# west and east edges, codeword bus
set pass_inputs [get_ports {pass_west_data[*] pass_west_valid}]
set pass_outputs [get_ports {pass_east_data[*] pass_east_valid}]
set_input_delay {*}$outside -max 390 $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
set_output_delay {*}$outside -max 390 $pass_outputs
set_output_delay {*}$outside -min 0 $pass_outputs
