set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setup at SS
report_worst_slack -max -digits 1 > $report_dir/${stage}_timing.txt
report_tns -max -digits 1 >> $report_dir/${stage}_timing.txt
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report_dir/${stage}_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  >> $report_dir/${stage}_timing.txt

# recursion: operand registers to the SRAM address and the context registers
# (decision half), and everything into the operand registers (read half and
# dispatch path)
set read_registers [get_cells {g_shell*u_shell_engine.operand_*}]
set decision_ends [concat [get_pins {g_shell*u_table.u_macro/addr_in*}] [get_pins {g_shell*.g_context*/D}]]
set operand_ends [concat [get_pins {g_shell*u_shell_engine.operand_*/D}] \
  [get_pins {g_shell*u_shell_engine.u_operand_gate.u_cell/ENA}]]
report_checks -corner slow -path_delay max -from $read_registers -to $decision_ends \
  -group_path_count 8 -format end > $report_dir/${stage}_recursion.txt
report_checks -corner slow -path_delay max -from $read_registers -to $decision_ends \
  -fields {slew cap fanout} >> $report_dir/${stage}_recursion.txt
report_checks -corner slow -path_delay max -to $operand_ends \
  -group_path_count 8 -format end >> $report_dir/${stage}_recursion.txt
report_checks -corner slow -path_delay max -to $operand_ends \
  -fields {slew cap fanout} >> $report_dir/${stage}_recursion.txt

# area, outline and cells by threshold flavor
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    set kind [dict get {L LVT SL SLVT R RVT} $flavor]
  } else {
    set kind other
  }
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set logic 0
set used 0.0
foreach kind [dict keys $counts] {
  if {$kind ni {macro tap}} {
    incr logic [dict get $counts $kind]
  }
  set used [expr {$used + [dict get $areas $kind]}]
}
set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "die %.2f x %.2f um, aspect ratio %.3f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
puts $summary [format "core area %.1f um2, utilization %.1f %% (cells, taps and macros)" $core_area [expr {100 * $used / $core_area}]]
puts $summary [format "%-6s %8s %10s" kind cells area_um2]
foreach kind [lsort [dict keys $counts]] {
  puts $summary [format "%-6s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "SLVT share %.1f %% of %d logic cells (limit 25 %%)" \
  [expr {100.0 * ([dict exists $counts SLVT] ? [dict get $counts SLVT] : 0) / $logic}] $logic]
close $summary

# density of the engine channels between each table pair
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend tables [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
  }
}
set tables [lsort -integer -index 0 $tables]
set channels {}
foreach left [lrange $tables 0 end-1] right [lrange $tables 1 end] {
  if {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"} {
    lappend channels [list [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]]
  }
}
set summary [open $report_dir/${stage}_summary.txt a]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set filled 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts $summary [format "channel %.1f to %.1f um: %.1f %% filled" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {100 * $filled / (double($x1 - $x0) * ($y1 - $y0))}]]
}
close $summary

# slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
