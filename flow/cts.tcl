source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS_DIR)/place/smd_slice.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# column regions lifted for the tree
# The builder keeps its buffers out of regions, and placed those of the
# codeword registers beyond the neighbouring table, 40 to 55 ps late. The
# regions come back with the same cells and the tree's cells inside them.
set columns {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend columns [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getRegionInsts]]
  odb::dbRegion_destroy $region
}

# tree on M5 estimates, BUFx12 throughout, skew bounded, gates kept
# The builder takes the SRAM clock pins as sinks of the register tree, each on
# a leaf of its own, and balances them with the registers, so they stay on it;
# held off and joined to a leaf afterwards they came 17 to 44 ps late. Built
# for timing, the tree left some SRAMs 50 ps early.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -max_skew 60 -no_gate_clones -no_timing

foreach column $columns {
  lassign $column name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getRegion] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]
        && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      $region addInst $inst
    }
  }
}

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $report_dir/cts_tree_clock_groups.txt

# SRAMs within 25 ps of their units' registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regsub {\.u_[a-z]+\.u_macro$} $name {} unit
  set registers [register_clock_pins [get_cells "$unit.*"]]
  foreach corner {slow fast} {
    set offset [expr {[mean_arrival [get_pins $name/clk] $corner] - [mean_arrival $registers $corner]}]
    if {abs($offset) > 25} {
      error [format "cts: %s clocked %+.1f ps from its registers at %s" $name $offset $corner]
    }
  }
}

# setup at the slow corner, then hold at the fast one with the delay cells
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

global_connect
file mkdir $::env(RESULTS_DIR)/cts
write_db $::env(RESULTS_DIR)/cts/smd_slice.odb
write_def $::env(RESULTS_DIR)/cts/smd_slice.def

estimate_parasitics -placement
report_clock_groups $report_dir/cts_clock_groups.txt
report_clock_skew_file $report_dir/cts_clock_skew.txt
report_cts -out_file $report_dir/cts_tree.txt
set stage cts
source [file dirname [info script]]/reports.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
