source [file dirname [info script]]/setup.tcl

read_db $::env(RESULTS_DIR)/floorplan/smd_slice.odb
read_sdc $::env(SDC_FILE)

# a first placement gives the scan chains their order
global_placement -timing_driven -density 0.6
source [file dirname [info script]]/scan.tcl
scan_stitch_chains 16

# port buffers, and one on scan_enable, which buffer_ports passes over under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports scan_enable]] \
  -buffer_name scan_enable_port -net_name scan_enable_buffered

global_placement -timing_driven -incremental -density 0.6

# the scan enable fans out to every flop, so its tree is built here too
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

detailed_placement
improve_placement
check_placement

global_connect
file mkdir $::env(RESULTS_DIR)/place
write_db $::env(RESULTS_DIR)/place/smd_slice.odb
write_def $::env(RESULTS_DIR)/place/smd_slice.def

estimate_parasitics -placement
set stage placed
source [file dirname [info script]]/reports.tcl
