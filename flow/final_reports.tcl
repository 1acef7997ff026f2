set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set figures [open $report_dir/${stage}_figures.txt w]

# worst slack and failing ends by check and corner
foreach {name delay corner} {setup_slow max slow setup_fast max fast hold_fast min fast hold_slow min slow} {
  set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
  set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $figures [format "%s_wns_ps %.1f" $name [get_property $worst slack]]
  puts $figures [format "%s_tns_ps %.1f" $name $total]
  puts $figures [format "%s_failing %d" $name [llength $failing]]
}

source [file dirname [info script]]/reports.tcl
report_checks -corner fast -path_delay min -group_path_count 30 -format end -digits 1 >> $report_dir/${stage}_timing.txt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $report_dir/${stage}_timing.txt

# recursion, as reports.tcl times it
set read_registers [get_cells {g_shell*u_shell_engine.operand_*}]
set decision_ends [concat [get_pins {g_shell*u_table.u_macro/addr_in*}] [get_pins {g_shell*.g_context*/D}]]
set recursion [lindex [find_timing_paths -from $read_registers -to $decision_ends -path_delay max -corner slow] 0]
puts $figures [format "recursion_slow_ps %.1f" [get_property $recursion slack]]
set recursion [lindex [find_timing_paths -to $operand_ends -path_delay max -corner slow] 0]
puts $figures [format "recursion_operands_slow_ps %.1f" [get_property $recursion slack]]

# constraints: check_setup prints its warnings, with the pins behind them
with_output_to_variable text {check_setup -verbose}
set channel [open $report_dir/${stage}_check_setup.txt w]
puts $channel $text
close $channel
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "check_setup_warnings [regexp -all -line {^Warning} $text]"

# wiring: signal nets of two or more pins without a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $figures "unrouted_nets [llength $unrouted]"
set channel [open $report_dir/${stage}_unrouted.txt w]
puts $channel [join $unrouted \n]
close $channel

# supplies: every supply pin on its net, and each net's grid joined up
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
puts $figures "loose_supply_pins $loose"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $report_dir/${stage}_grid_$net.txt} message]
  puts $figures "grid_${net}_failed $failed"
  if {$failed} {
    puts "$stage: check_power_grid $net: $message"
  }
}

# size
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
if {[info exists overflow]} {
  puts $figures "global_route_overflow $overflow"
}
if {[info exists drc_markers_first]} {
  puts $figures "drc_markers_first_pass $drc_markers_first"
}
if {[info exists drc_markers]} {
  puts $figures "drc_markers $drc_markers"
}
# cells by what put them there, for the size figures
set classes {macro tap fill spare clock hold port codeword repair logic}
foreach class $classes {
  set class_cells($class) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^(BUF|INV)} $master_name] && $output ne "" && [$output getNet] ne "NULL"
            && [[$output getNet] getSigType] eq "CLOCK"} {
    set class clock
  } elseif {[string match hold* $name] || [string match HB* $master_name]} {
    set class hold
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set class port
  } elseif {[string match codeword_repeater* $name]} {
    set class codeword
  } elseif {[regexp {^(_|u_|g_|remap)} $name]} {
    set class logic
  } else {
    set class repair
  }
  incr class_cells($class)
}
set channel [open $report_dir/${stage}_size.txt w]
puts $channel "cells by origin: logic (synthesis and its remapping by repair), repair buffers, port buffers,"
puts $channel "hold delay cells (any HB cell, and buffers named by hold repair), clock tree buffers, codeword"
puts $channel "repeaters, spare cells, taps, fill and decaps, macros"
foreach class $classes {
  puts $channel [format "%-9s %7d" $class $class_cells($class)]
  puts $figures "size_$class $class_cells($class)"
}
close $channel

puts $figures "instances [llength [$block getInsts]]"
puts $figures "logic_cells $cells"
close $figures

report_clock_groups $report_dir/${stage}_clock_groups.txt
report_clock_skew_file $report_dir/${stage}_clock_skew.txt
puts [read [open $report_dir/${stage}_figures.txt]]
