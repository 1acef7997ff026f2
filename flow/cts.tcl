source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS_DIR)/place/smd_slice.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# SRAMs on the track grid
# The floorplan set the symbol lanes' codebooks on the core's bottom edge,
# 1.08 um up, so that their M4 pins lie half a pitch off the M4 tracks and the
# router reaches none of them (DRT-0073). Each SRAM off the tracks moves up
# onto them, into its halo, and the supply grid is built again around it.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y0 [lindex [$tracks getGridY] 0]
set pitch [expr {[lindex [$tracks getGridY] 1] - $track_y0}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set off [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_y0) % $pitch}]
  if {$off == 0} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $pitch - $off}]
  $inst setPlacementStatus FIRM
  puts "cts: [$inst getName] up from [expr {$y / 1000.0}] to [expr {($y + $pitch - $off) / 1000.0}] um"
  incr moved
}
if {$moved} {
  pdngen -ripup
  pdngen -reset
  source [file dirname [info script]]/pdn.tcl
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ports on the track grid
# The clock pin stood between two M5 tracks, a router marker that no routing
# mends. Each port goes onto its nearest track.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set lines [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set first [lindex $lines 0]
      set step [expr {[lindex $lines 1] - $first}]
      set middle [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set off [expr {($middle - $first) % $step}]
      if {$off == 0} continue
      set shift [expr {$off * 2 < $step ? -$off : $step - $off}]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + ($vertical ? $shift : 0)) / 1000.0}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 + ($vertical ? 0 : $shift)) / 1000.0}]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
        -pin_size [list [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}]]
      puts "cts: port [$bterm getName] moved [expr {$shift / 1000.0}] um onto an [$layer getName] track"
      break
    }
  }
}

# codeword port buffers into their columns
# Placement left them outside the column regions, up to 85 um from their
# pins and registers, or beyond the neighbouring table. Each goes to its pin's
# height in the column.
foreach {side pattern} {west pass_west_* east pass_east_*} {
  set region [$block findRegion pass_$side]
  set box [lindex [$region getBoundaries] 0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getRegion] ne "NULL"} continue
      $inst setLocation $middle [expr {max([$box yMin], min([$box yMax] - 270, $pin_y))}]
      $region addInst $inst
      incr count
    }
  }
  puts "cts: $count port buffers into pass_$side"
}

# The east stage's clock gates sat 20 um off their column, where the valid that
# enables them arrived; they go to the middle of their registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set regions {}
  set heights {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend regions [[$iterm getInst] getRegion]
      lappend heights [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  set region [lindex $regions 0]
  if {$region eq "NULL" || [llength [lsort -unique $regions]] != 1} continue
  set box [lindex [$region getBoundaries] 0]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  $region addInst $inst
  puts "cts: [$inst getName] into [$region getName]"
}
detailed_placement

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
