source [file dirname [info script]]/read_layout.tcl
read_sdc $::env(SDC_FILE)

# routed layouts: their SPEF, or an extraction of their wires; placed ones: estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {!$routed} {
    error "SPEF $spef given with the unrouted layout $layout"
  }
  read_spef $spef
  set parasitics "parasitics from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "placed layout, parasitics ESTIMATED from placement"
}

# clocks are ideal until the tree is built
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# recursion: operand and read registers, through the decision, to the table
# address, enable and clock gate, and to the context registers and their clock gates
set starts [get_cells {g_shell*.u_shell_engine.operand_*}]
if {[llength $starts] == 0} {
  error "recursion: no operand registers"
}
set ends {}
foreach pattern {
  g_shell*.u_shell_engine.u_table.u_macro/addr_in*
  g_shell*.u_shell_engine.u_table.u_macro/ce_in
  g_shell*.u_shell_engine.u_table.u_clock_gate.u_cell/ENA
  g_shell*.u_shell_engine.g_context*/D
  g_shell*.u_shell_engine.context_*/D
  g_shell*.u_shell_engine.g_context*.u_*_gate.u_cell/ENA
} {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "recursion: no end points $pattern"
  }
  lappend ends {*}$pins
}

set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1000 -sort_by_slack]
if {[llength $paths] == 0} {
  error "recursion: no timed path from the operand registers"
}
set worst [expr {[[lindex $paths 0] slack] * 1e12}]
set count [llength $paths]
report_checks -from $starts -to $ends -path_delay max -corner slow -group_path_count 8 -format end
report_checks -from $starts -to $ends -path_delay max -corner slow -fields {slew cap fanout}

set limit 15.0
set summary [format "worst setup slack %.1f ps at SS, %d registers to %d endpoints, %s, %s" $worst \
  [llength $starts] $count [expr {$tree ? "propagated clocks" : "ideal clocks"}] $parasitics]
if {$worst < $limit} {
  puts "FAIL: recursion $summary, below $limit ps"
  puts "recursion slack check: FAIL"
  exit 1
}
puts "recursion slack check: PASS ($summary, limit $limit ps)"
