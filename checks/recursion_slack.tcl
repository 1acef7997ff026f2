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

# the recursion's three paths, each with its start pins, its start cells (of
# which only the edge-triggered registers count) and its end points
# The read half and the dispatch path end at the operand registers and their
# clock gate; the read half starts at the table's clock pin and at the index
# and root word registers that the subtractions take, the dispatch path at
# tx_frame_in's registers and the engine's state that form the dispatch request.
set operands {g_shell*.u_shell_engine.operand_*/D g_shell*.u_shell_engine.u_operand_gate.u_cell/ENA}
set paths [dict create \
  read [dict create pins {g_shell*.u_shell_engine.u_table.u_macro/clk} \
    registers {g_shell*.u_shell_engine.g_context*.index_q* g_shell*.u_shell_engine.root_*} ends $operands] \
  decision [dict create pins {} registers {g_shell*.u_shell_engine.operand_*} ends {
    g_shell*.u_shell_engine.u_table.u_macro/addr_in*
    g_shell*.u_shell_engine.u_table.u_macro/ce_in
    g_shell*.u_shell_engine.u_table.u_clock_gate.u_cell/ENA
    g_shell*.u_shell_engine.g_context*/D
    g_shell*.u_shell_engine.context_*/D
    g_shell*.u_shell_engine.g_context*.u_*_gate.u_cell/ENA
  }] \
  dispatch [dict create pins {} registers {u_tx_frame_in.* g_shell*.u_shell_engine.context_*
    g_shell*.u_shell_engine.operand_* g_shell*.u_shell_engine.result_* g_shell*.u_shell_engine.phase*} ends $operands] \
]

# every pattern must match, so that a renamed register fails the check
# instead of dropping out of it
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set unmatched 0
set starts {}
set ends {}
dict for {path patterns} $paths {
  set found {}
  foreach pattern [dict get $patterns pins] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "FAIL: recursion $path: no start pin matches $pattern"
      incr unmatched
    }
    lappend found {*}$pins
  }
  foreach pattern [dict get $patterns registers] {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    if {[llength $cells] == 0} {
      puts "FAIL: recursion $path: no register matches $pattern"
      incr unmatched
    }
    lappend found {*}$cells
  }
  dict set starts $path $found
  foreach pattern [dict get $patterns ends] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "FAIL: recursion $path: no end point matches $pattern"
      incr unmatched
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![regexp {^g_shell\[(\d+)\]\.u_shell_engine\.(.*)$} $name -> engine rest]} {
        error "recursion: $name is in no engine"
      }
      if {[regexp {^g_context\[(\d)\]\.} $rest -> index] || [regexp {^context_\w+\[(\d)\]} $rest -> index]} {
        set context [lindex {A B} $index]
      } else {
        set context "A and B"
      }
      dict lappend ends [list $path $engine $context] $pin
    }
  }
}
if {$unmatched} {
  puts "recursion slack check: FAIL (patterns that match nothing: $unmatched)"
  exit 1
}

# worst setup slack at SS of each path, engine and context
set period [get_property [get_clocks clk] period]
set limit 15.0
set failed 0
set worst {}
puts [format "%-9s %-7s %-8s %5s %10s  %s" path engine context ends "slack ps" "worst end point"]
foreach key [concat {*}[lmap path [dict keys $paths] {lsort -dictionary [dict keys $ends [list $path *]]}]] {
  lassign $key path engine context
  set group [find_timing_paths -from [dict get $starts $path] -to [dict get $ends $key] -path_delay max \
    -corner slow -group_path_count 1]
  if {[llength $group] == 0} {
    puts "FAIL: recursion $path, engine $engine, context $context: no timed path"
    incr failed
    continue
  }
  set slack [get_property [lindex $group 0] slack]
  set end [get_full_name [get_property [lindex $group 0] endpoint]]
  puts [format "%-9s %-7s %-8s %5d %10.1f  %s" $path $engine $context [llength [dict get $ends $key]] $slack $end]
  if {$slack < $limit} {
    puts [format "FAIL: recursion %s, engine %s, context %s: %.1f ps at %s, below %.1f ps" $path $engine $context \
      $slack $end $limit]
    incr failed
  }
  if {![dict exists $worst $path] || $slack < [dict get $worst $path]} {
    dict set worst $path $slack
  }
}

# the worst paths of each
dict for {path patterns} $paths {
  set path_ends [concat {*}[dict values [dict filter $ends key [list $path *]]]]
  puts "\n$path"
  report_checks -from [dict get $starts $path] -to $path_ends -path_delay max -corner slow -group_path_count 8 \
    -format end -digits 1
  report_checks -from [dict get $starts $path] -to $path_ends -path_delay max -corner slow -fields {slew cap fanout} \
    -digits 1
}

set summary [format "worst setup slack at SS %s, clk at %.0f ps, %s, %s" \
  [join [lmap {path slack} $worst {format "%s %.1f ps" $path $slack}] ", "] $period \
  [expr {$tree ? "propagated clocks" : "ideal clocks"}] $parasitics]
if {$failed} {
  puts "recursion slack check: FAIL ($summary, $failed of [dict size $ends] groups below $limit ps or untimed)"
  exit 1
}
puts "recursion slack check: PASS ($summary, limit $limit ps on each)"
