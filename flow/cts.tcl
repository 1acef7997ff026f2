source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/scan.tcl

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

# tree on M5 estimates, leaves of 16 sinks within 30 um
# The builder takes the SRAM clock pins as sinks of the register tree, each on
# a leaf of its own, and balances them with the registers, so they stay on it;
# held off and joined to a leaf afterwards they came 17 to 44 ps late. Leaves
# of up to 64 sinks spread the registers over 34 to 38 ps before routing.
# Leaves that reached 50 to 70 um across the SRAM row came up to 22 ps later
# once routed than the estimate had them.
# Each buffer is sized to its load from BUFx4 up. With BUFx12 throughout, the
# tree's buffers took 3.9 mW of internal power at TT, and a BUFx12 leaf drives
# its 16 clock pins no faster than a BUFx4 or BUFx6f once the wire is counted.
estimate_parasitics -placement
set_cts_config -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30

# one clock branch for each demap lane, ahead of the lane's stage gates
# The lanes' worst paths run between stages behind different gates, whose
# clock paths parted near the root, so the 5% derates counted on nearly the
# whole insertion delay: their capture clock came about 45 ps before their
# launch clock. Behind one buffer, a lane's paths share the clock down to it,
# which gave back about 8 ps of pessimism on the 400 worst lane paths.
for {set lane 0} {$lane < 4} {incr lane} {
  set gates [get_cells -filter "ref_name =~ ICG*" "g_demap\\\[$lane\\\].u_demap_lane.*"]
  set pins [get_pins -of_objects $gates -filter "name == CLK"]
  set xs 0
  set ys 0
  foreach gate $gates {
    lassign [[$block findInst [string map {[ \\[ ] \\]} [get_full_name $gate]]] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $gates]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$xs / $count / 1000.0}] [expr {$ys / $count / 1000.0}]] \
    -buffer_name lane_clock_$lane -net_name lane_clock_$lane
  puts "cts: lane $lane clock branch ahead of $count gates"
}

if {[info exists ::env(CLOCK_TREE_TCL)]} {
  source $::env(CLOCK_TREE_TCL)
} else {
  clock_tree_synthesis
}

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

# one more buffer ahead of each leaf that the builder left early
# The few registers without a clock gate lie scattered, and some get a leaf of
# their own, up to 17 ps ahead of the mean. One BUFx4 adds about 26 ps, so
# only leaves more than half of that early get one.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [register_clock_pins [all_registers -edge_triggered]]
set mean [mean_arrival $registers slow]
set leaves {}
foreach pin $registers {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
}
set trimmed 0
dict for {leaf pins} $leaves {
  set inst [$block findInst $leaf]
  if {![string match BUF* [[$inst getMaster] getName]]
      || [llength [[[$inst findITerm Y] getNet] getITerms]] != [llength $pins] + 1
      || [mean_arrival $pins slow] > $mean - 13} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $leaf/A] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_trim -net_name clock_trim
  incr trimmed
}
puts "cts: $trimmed early leaves trimmed"

# The same for an SRAM clock pin that the builder left early against its own
# unit's registers: one BUFx12 ahead of it. A BUFx4 there, on the wire to the
# SRAM's pin, made three SRAMs 26 to 30 ps late instead. An early SRAM clock
# takes its capture edge of the recursion earlier, out of the recursion's margin.
estimate_parasitics -placement
set trimmed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regsub {\.u_[a-z]+\.u_macro$} [string map {\\ {}} $name] {} unit
  set offset [expr {[mean_arrival [get_pins $name/clk] slow] - [mean_arrival [register_clock_pins [get_cells "$unit.*"]] slow]}]
  if {$offset > -12} continue
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_trim -net_name clock_trim
  puts [format "cts: %s clocked %+.1f ps from its registers, one buffer ahead of it" $name $offset]
  incr trimmed
}
puts "cts: $trimmed early SRAM clock pins trimmed"

# port budgets from the mean arrival of the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $report_dir/cts_tree_clock_groups.txt

# a buffer between each SRAM's clock gate and its macro
# The macro's clock pin is 25 fF, on which the ICGx1 alone gives a slew of
# 385 ps at SS. The builder puts a buffer on every gated net, this one too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] has no buffer ahead of it"
  }
}

# SRAMs within 25 ps of their units' registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regsub {\.u_[a-z]+\.u_macro$} [string map {\\ {}} $name] {} unit
  set registers [register_clock_pins [get_cells "$unit.*"]]
  foreach corner {slow fast} {
    set offset [expr {[mean_arrival [get_pins $name/clk] $corner] - [mean_arrival $registers $corner]}]
    if {abs($offset) > 25} {
      error [format "cts: %s clocked %+.1f ps from its registers at %s" $name $offset $corner]
    }
  }
}

# scan chains again, leaf by leaf
scan_stitch_by_leaves 16
estimate_parasitics -placement

# setup at the slow corner, then hold at the fast one with the delay cells
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# tree cells and clock gates stay where the tree put them
# Later timing repair moves cells off sagging supply rails. Around the middle
# of the die it took 71 tree cells up to 21 um away, and the registers behind
# them came 25 ps late. Registers that a clock gate drives without a buffer
# stay too: two that moved 21 um from an ICGx1 saw a clock slew of 64 ps.
set nets [list [[$block findBTerm clk] getNet]]
set fixed 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } elseif {!($gated && [string match SDFH* $master])} {
        continue
      }
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  set nets $next
}
puts "cts: $fixed tree cells, clock gates and gated registers fixed"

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
