source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/codeword.tcl

read_db $::env(RESULTS_DIR)/route/smd_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/route/smd_slice.spef
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
file mkdir $::env(RESULTS_DIR)/eco

# Threshold voltage. The specification allows SLVT on at most a quarter of the
# logic cells, and repair at 666 ps takes SLVT wherever it gains a little: the
# first layouts of release 2.0 had 25.4%. SLVT cells whose outputs all keep
# more than 40 ps of setup slack at SS go back to the LVT cell of the same
# footprint, so the wires stay, in rounds of 500 with the slack timed again in
# between, until a fifth of the logic cells is SLVT or none is left with room.
proc threshold_recovery {} {
  set db [ord::get_db]
  set logic 0
  set slvt_cells 0
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} continue
    if {[string match DECAP* $name] || [string match FILL* $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
      if {![$inst isDoNotTouch] && ![$inst isFixed]} {
        lappend candidates $inst
      }
    }
  }
  set target [expr {int(0.20 * $logic)}]
  set swapped 0
  while {$slvt_cells - $swapped > $target} {
    set ranked {}
    foreach inst $candidates {
      if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "" && $worst > 40.0} {
        lappend ranked [list $worst $inst]
      }
    }
    set round 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      if {$round == 500 || $slvt_cells - $swapped <= $target} break
      set inst [lindex $entry 1]
      set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
      if {$lvt eq "NULL"} continue
      $inst swapMaster $lvt
      incr round
      incr swapped
    }
    if {$round == 0} break
  }
  puts [format "eco: %d of %d SLVT cells back to LVT, %.1f%% of %d logic cells left SLVT" $swapped $slvt_cells \
    [expr {100.0 * ($slvt_cells - $swapped) / $logic}] $logic]
}

# ends that still fail on the routed parasitics, the recursion's within its margin
source [file dirname [info script]]/margins.tcl
recursion_margin_on
proc failing_ends {delay corner} {
  llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
}
set setup_ends [expr {[failing_ends max slow] + [failing_ends max fast]}]
set hold_ends [expr {[failing_ends min fast] + [failing_ends min slow]}]
puts "eco: $setup_ends setup and $hold_ends hold ends fail"

# Hold repair on global routes can put a weak delay cell ahead of a long net:
# in release 2.2 an HB1xp67 drove two SRAMs' write data pins 27 fF away, with a
# slew of 507 ps at SS. The route stage's repair_design comes before it.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins over their slew or capacitance limit"

# Codeword halves that the router took across off M6 between the columns,
# as the flow's gate measures them, are routed again on their own. The router
# sent one such half of the first layout of release 1.4 through an engine
# channel on M4 and M5, and alone it found a path on M6.
set strays_file $report_dir/eco_codeword_strays.txt
file delete $strays_file
catch {exec python3 [file dirname [info script]]/gate.py --stage route --results $::env(RESULTS_DIR) \
  --pending /dev/null --strays $strays_file}
if {![file exists $strays_file]} {
  error "eco: the gate wrote no list of codeword strays"
}
set channel [open $strays_file]
set strays [split [string trim [read $channel]]]
close $channel
puts "eco: [llength $strays] codeword nets run across off M6"

set drc_markers 0
if {$setup_ends + $hold_ends + $electrical + [llength $strays] > 0} {
  # cells as they stand, so that the wires of changed ones can be taken up
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set codeword_nets [codeword_nets]
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0

  remove_fillers
  global_route -start_incremental
  if {$electrical > 0} {
    unset_case_analysis [get_ports scan_enable]
    repair_design
    set_case_analysis 0 [get_ports scan_enable]
    set setup_ends [expr {[failing_ends max slow] + [failing_ends max fast]}]
    set hold_ends [expr {[failing_ends min fast] + [failing_ends min slow]}]
    puts "eco: after repair_design $setup_ends setup and $hold_ends hold ends fail"
  }
  if {$setup_ends > 0} {
    repair_timing -setup -setup_margin 2
  }
  if {$hold_ends > 0} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 2
  }
  recursion_margin_off
  detailed_placement
  check_placement

  # wires of every net whose pins were added, moved or resized
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $strays {
    dict set touched $name [$block findNet $name]
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 {*}$route_args

  # A codeword half routed together with the repair's nets can leave M6 again;
  # alone, with every other wire in place, it keeps to its track.
  for {set round 0} {$round < 2} {incr round} {
    set check_def $::env(RESULTS_DIR)/eco/strays_check.def
    write_def $check_def
    file delete $strays_file
    catch {exec python3 [file dirname [info script]]/gate.py --stage route --results $::env(RESULTS_DIR) \
      --pending /dev/null --def $check_def --strays $strays_file}
    file delete $check_def
    if {![file exists $strays_file]} {
      error "eco: the gate wrote no list of codeword strays"
    }
    set channel [open $strays_file]
    set strays [split [string trim [read $channel]]]
    close $channel
    if {[llength $strays] == 0} break
    puts "eco: [llength $strays] codeword nets still off M6, routed again on their own"
    foreach name $strays {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
      -verbose 1 {*}$route_args
  }
    if {[file exists $report_dir/eco_drc.rpt]} {
    set drc_markers [regexp -all {violation type} [read [open $report_dir/eco_drc.rpt]]]
  }
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R
    DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R}
  check_placement
  global_connect

  recursion_margin_on
  threshold_recovery
  recursion_margin_off
  write_db $::env(RESULTS_DIR)/eco/smd_slice.odb
  write_def $::env(RESULTS_DIR)/eco/smd_slice.def
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/eco/smd_slice.spef
  read_spef $::env(RESULTS_DIR)/eco/smd_slice.spef
} else {
  # nothing to mend: the routed layout goes on as it is, but for thresholds
  threshold_recovery
  recursion_margin_off
  if {[file exists $report_dir/route_drc.rpt]} {
    set drc_markers [regexp -all {violation type} [read [open $report_dir/route_drc.rpt]]]
  }
  write_db $::env(RESULTS_DIR)/eco/smd_slice.odb
  write_def $::env(RESULTS_DIR)/eco/smd_slice.def
  file copy -force $::env(RESULTS_DIR)/route/smd_slice.spef $::env(RESULTS_DIR)/eco/smd_slice.spef
}

set stage eco
source [file dirname [info script]]/final_reports.tcl
