source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS_DIR)/cts/smd_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# markers in a report of the router or of global routing's congestion
proc markers {file} {
  if {![file exists $file]} {
    return 0
  }
  regexp -all {violation type} [read [open $file]]
}

# codeword bus, stage 1 to stage 2 on M6
source [file dirname [info script]]/codeword.tcl
codeword_repeaters
set codeword_nets [codeword_nets]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# signals on M2 to M7, supplies alone above
# Over the SRAM row M6 is the only horizontal layer, and the codeword bus takes
# 512 of its tracks there. With the usual quarter held back on M6 and M7 the
# row overflowed by some 2,400 tracks; nothing below them needs their room for
# pin access, so only M2 to M5 keep the reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0
file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_repaired.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt

# repair on global routes
# Timing repair rebuffers the scan enable tree, which case analysis holds
# constant, so repair_design sees it only with the case lifted; left alone,
# one of its buffers drove 17 loads over 78 um with a slew of 398 ps.
source [file dirname [info script]]/margins.tcl
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
recursion_margin_on
repair_timing -setup -setup_margin 5
recursion_margin_off
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

set overflow [markers $report_dir/route_congestion_repaired.rpt]
puts "route: $overflow gcell edges over capacity"
estimate_parasitics -global_routing
set stage route_global
source [file dirname [info script]]/reports.tcl

# fillers in every row, placed before detailed routing so that it routes around them
# The clock gates are RVT, whose implant needs fillers of its own flavor.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R
  DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R}
check_placement

# antennas: the technology LEF of ASAP7 has none of their rules
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

file delete {*}[glob -nocomplain $report_dir/route_drc*.rpt]
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1 {*}$route_args
# a second pass keeps the sound wires and reroutes round what is left
set drc_markers_first [markers $report_dir/route_drc.rpt]
if {$drc_markers_first > 0} {
  file rename -force $report_dir/route_drc.rpt $report_dir/route_drc_first.rpt
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 {*}$route_args
}
# Markers that a pass leaves come back on the same wires, since the nets
# around them stay put. Every net with wire within 0.3 um of a marker loses it
# and is routed again, at most twice.
for {set round 0} {$round < 2 && [markers $report_dir/route_drc.rpt] > 0} {incr round} {
  set channel [open $report_dir/route_drc.rpt]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  file rename -force $report_dir/route_drc.rpt $report_dir/route_drc_pass[expr {$round + 2}].rpt
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.3 * $dbu)}]
  set windows {}
  foreach {match x0 y0 x1 y1} $boxes {
    lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        odb::dbWire_destroy [$net getWire]
        incr taken
        break
      }
    }
  }
  puts "route: [llength $windows] markers, $taken nets around them routed again"
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 {*}$route_args
}
set drc_markers [markers $report_dir/route_drc.rpt]

global_connect

file mkdir $::env(RESULTS_DIR)/route
write_db $::env(RESULTS_DIR)/route/smd_slice.odb
write_def $::env(RESULTS_DIR)/route/smd_slice.def

# extracted timing, one rule set for both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route/smd_slice.spef
read_spef $::env(RESULTS_DIR)/route/smd_slice.spef
set stage route
source [file dirname [info script]]/final_reports.tcl
