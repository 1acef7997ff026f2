source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/codeword.tcl

set start_dir $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir $eco_dir/layout

# the start is a released routed layout, known by the hash of its DEF
set channel [open $::env(ECO_START_HASH)]
set expected [lindex [read $channel] 0]
close $channel
set found [lindex [exec sha256sum $start_dir/eco/smd_slice.def] 0]
if {$found ne $expected} {
  error "functional eco: $start_dir/eco/smd_slice.def has sha256 $found, not the release's $expected"
}
puts "functional eco: start $start_dir/eco/smd_slice.def, sha256 $found, as recorded"

read_db $start_dir/eco/smd_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $start_dir/eco/smd_slice.spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# slack into the changed registers and through the recursion
proc changed_registers {} {
  set names {}
  set channel [open $::env(ECO_PATCH_REPORT)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "register"} {
      lappend names [lindex $line 1]
    }
  }
  close $channel
  return $names
}
set changed [changed_registers]
proc llr_slack {names file} {
  set pins [lmap name $names { sta::find_pin $name/D }]
  if {"NULL" in $pins || "" in $pins} {
    error "functional eco: a changed register has no D pin"
  }
  set channel [open $file w]
  foreach {delay corner} {max slow min fast max fast min slow} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
    puts $channel [format "%s %s %.1f ps %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
  report_checks -to $pins -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $file
}
llr_slack $changed $report_dir/functional_eco_llr_start.txt
set views_dir $report_dir/start
set recursion_origin "Written by the functional ECO stage from the start layout and its parasitics."
file mkdir $views_dir
source [file dirname [info script]]/views_recursion.tcl

# cells and statuses as the start has them
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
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

# the patch: new cells from the new RTL's netlist, and the changed registers' inputs
# The patch names cells and nets as the netlist writer does, without the
# escapes that the database keeps before some brackets.
set touched {}
set added {}
set inst_names {}
foreach inst [$block getInsts] {
  dict set inst_names [string map {\\ {}} [$inst getName]] $inst
}
set net_names {}
foreach net [$block getNets] {
  dict set net_names [string map {\\ {}} [$net getName]] $net
}
proc eco_net {name} {
  if {[dict exists $::net_names $name]} {
    set net [dict get $::net_names $name]
  } else {
    set net [odb::dbNet_create $::block $name]
    dict set ::net_names $name $net
  }
  dict set ::touched [$net getName] $net
  return $net
}
# A pin on a cut may join any start net proved equal to it; it joins the
# first until its cell has a place.
set choices {}
set choice_pins {}
proc eco_choice {id nets} {
  dict set ::choices $id $nets
}
proc eco_connect {iterm net} {
  if {[lindex $net 0] eq "choice"} {
    lappend ::choice_pins [list $iterm [lindex $net 1]]
    set net [lindex [dict get $::choices [lindex $net 1]] 0]
  }
  $iterm connect [eco_net $net]
}
proc eco_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "functional eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    eco_connect [$inst findITerm $pin] $net
  }
  lappend ::added $inst
}
proc eco_reconnect {name pin net} {
  set inst [dict get $::inst_names $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
  }
  $iterm disconnect
  eco_connect $iterm $net
}
source $::env(ECO_PATCH_TCL)
puts "functional eco: [llength $added] cells added, [llength $changed] register inputs reconnected"

# The patch against the spares near the demapper lanes' last stage: a
# metal-only ECO needs a spare of each gate's function within reach of the
# changed registers, the 25 um of a spare tile.
proc function_class {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}
set reach [expr {25 * $dbu}]
set register_places [lmap name $changed { [dict get $inst_names $name] getLocation }]
set spare_counts {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(inv|nand2|nor2|oa21|ao22|xor2|buf)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach place $register_places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set class [function_class [[$inst getMaster] getName]]
  dict incr spare_counts $class,all
  if {$nearest <= $reach} {
    dict incr spare_counts $class,near
  }
}
set patch_counts {}
foreach inst $added {
  dict incr patch_counts [function_class [[$inst getMaster] getName]]
}
set short 0
set channel [open $report_dir/functional_eco_spares.txt w]
puts $channel [format "%-8s %6s %12s %10s" function patch "spares 25um" "spares all"]
foreach class [lsort [dict keys $patch_counts]] {
  set near [expr {[dict exists $spare_counts $class,near] ? [dict get $spare_counts $class,near] : 0}]
  set all [expr {[dict exists $spare_counts $class,all] ? [dict get $spare_counts $class,all] : 0}]
  puts $channel [format "%-8s %6d %12d %10d" $class [dict get $patch_counts $class] $near $all]
  incr short [expr {max(0, [dict get $patch_counts $class] - $near)}]
}
close $channel
if {$short == 0} {
  error "functional eco: the spares near the lanes hold the patch, so the ECO must be metal-only, which this stage does not do"
}
puts "functional eco: the spares within 25 um lack $short of the patch's [llength $added] gates, so new cells are added"

# gates left without loads, swept back to the logic that still serves
proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
set queue [dict values $touched]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [loaded $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]} continue
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loaded [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach input [$inst getITerms] {
      set driven [$input getNet]
      if {$driven ne "NULL" && ![$driven isSpecial]} {
        dict set touched [$driven getName] $driven
        $input disconnect
        lappend queue $driven
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "functional eco: [llength $removed] cells swept"
global_connect

# Each new cell starts where its nets' other pins are, found by averaging a
# few times over the patch's own nets.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target {}
foreach inst $added {
  dict set target [$inst getName] {}
}
for {set pass 0} {$pass < 12} {incr pass} {
  set next {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $target [$peer getName]]} {
          set place [dict get $target [$peer getName]]
          if {$place eq ""} continue
        } else {
          set place [center $peer]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] == 0} {
      dict set next [$inst getName] [dict get $target [$inst getName]]
    } else {
      dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set target $next
}

# each pin on a cut joins the equal net with a pin nearest to its cell, and
# leaves the nets that already drive many loads alone where it can
set rejoined 0
foreach entry $choice_pins {
  lassign $entry iterm id
  set inst [$iterm getInst]
  if {[dict exists $target [$inst getName]]} {
    set place [dict get $target [$inst getName]]
  } else {
    set place [center $inst]
  }
  if {$place eq ""} continue
  lassign $place x y
  set best ""
  set best_cost 0
  foreach name [dict get $choices $id] {
    set net [dict get $net_names $name]
    set loads 0
    set nearest ""
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[$other isInputSignal]} {
        incr loads
      }
      lassign [center [$other getInst]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} continue
    set cost [expr {$nearest + 3 * $dbu * $loads}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne "" && $best ne [$iterm getNet]} {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect $best
    dict set touched [$best getName] $best
    incr rejoined
  }
}
puts "functional eco: [llength $choice_pins] pins on cuts, $rejoined joined a nearer equal net"

# legal places beside that logic, with every start cell held
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# A spare of the same function takes a new cell's place where it stands
# nearer to the cell's logic than the free site did.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(inv|nand2|nor2|oa21|ao22|xor2|buf)} [$inst getName]]} {
    dict lappend spares [function_class [[$inst getMaster] getName]] $inst
  }
}
set used_spares {}
set placed {}
set spare_choices {}
foreach inst $added {
  set class [function_class [[$inst getMaster] getName]]
  lassign [dict get $target [$inst getName]] x y
  lassign [center $inst] site_x site_y
  set site_distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
  set best ""
  set best_distance $site_distance
  set nearest_spare ""
  if {[dict exists $spares $class]} {
    foreach spare [dict get $spares $class] {
      if {$spare in $used_spares} continue
      lassign [center $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$nearest_spare eq "" || $distance < $nearest_spare} {
        set nearest_spare $distance
      }
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    lappend spare_choices [format "spare_choice %s %s site %.2f um spare %.2f um" [$inst getName] $class \
      [expr {$site_distance / double($dbu)}] [expr {$nearest_spare / double($dbu)}]]
  }
  if {$best eq ""} {
    lappend placed [list [$inst getName] [$inst getMaster] [expr {$site_distance / double($dbu)}]]
    continue
  }
  lappend used_spares $best
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
    set tie [$spare_iterm getNet]
    if {$tie ne "NULL"} {
      dict set touched [$tie getName] $tie
      $spare_iterm disconnect
    }
    $iterm disconnect
    $spare_iterm connect $net
  }
  puts [format "functional eco: spare %s for %s, %.1f um from its logic, the free site %.1f um" \
    [$best getName] [$inst getName] [expr {$best_distance / double($dbu)}] [expr {$site_distance / double($dbu)}]]
  set added [lsearch -all -inline -not -exact $added $inst]
  odb::dbInst_destroy $inst
}

# Timing repair changes only cells that the start lacks: start cells are
# locked in place and held by dont_touch, and so are the nets outside the
# patch and its fan-in, so that new buffers go only where the patch's timing
# needs them.
set fixed_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set hold_options {}
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# the nets that the patch touches and their fan-in back to registers and ports
proc patch_cone {} {
  set cone {}
  set queue [dict values $::touched]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[$::block findNet [$net getName]] eq "NULL" || [dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] 1
    if {[$net getSigType] ni {SIGNAL}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}
proc hold_start {} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      lappend ::held $inst
      $inst setDoNotTouch 1
    }
  }
  set reach [patch_cone]
  foreach net [$::block getNets] {
    if {[dict exists $reach [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    lappend ::held $net
    $net setDoNotTouch 1
  }
}
proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $::before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# legal places for the new cells, then every start cell where and as it was
proc place_new {} {
  foreach object $::held {
    $object setDoNotTouch 0
  }
  detailed_placement
  set changed_cells 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    lassign [dict get $::before $name] location master status
    $inst setPlacementStatus $status
    if {[list $location $master] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      puts "functional eco: start cell $name moved or changed: $location $master to [$inst getLocation] [[$inst getMaster] getName]"
      incr changed_cells
    }
  }
  if {$changed_cells > 0} {
    error "functional eco: $changed_cells start cells moved or changed"
  }
}

# fill again, route the nets whose pins changed, and extract
proc route_touched {cells} {
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R
    DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R}
  check_placement
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $::touched {
    if {[$::block findNet $name] eq "NULL"} {
      dict unset ::touched $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "functional eco: $count nets routed again"
  global_route -end_incremental
  set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
  set drc $::report_dir/functional_eco_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 {*}$route_args
  set ::drc_markers [expr {[file exists $drc] ? [regexp -all {violation type} [read [open $drc]]] : 0}]
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::eco_dir/layout/smd_slice.spef
  read_spef $::eco_dir/layout/smd_slice.spef
}
proc worst_setup {} {
  get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0] slack
}

# first pass on global routes
hold_start
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 20 {*}$fixed_options
repair_timing -hold -hold_margin 2 {*}$hold_options {*}$fixed_options
place_new
route_touched [concat [new_cells] $used_spares]
set routed_slack [worst_setup]
puts [format "functional eco: worst setup slack at SS %.1f ps after the first route" $routed_slack]

# A second pass on the extracted wires mends what the route took back.
if {$routed_slack < 10} {
  set snapshot {}
  foreach inst [new_cells] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  hold_start
  repair_timing -setup -setup_margin 12 {*}$fixed_options
  repair_timing -hold -hold_margin 2 {*}$hold_options {*}$fixed_options
  place_new
  set moved {}
  foreach inst [new_cells] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]
        || [dict get $snapshot $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $inst
    }
  }
  puts "functional eco: [llength $moved] new cells added or changed in the second pass"
  route_touched $moved
  puts [format "functional eco: worst setup slack at SS %.1f ps after the second route" [worst_setup]]
}
set added [new_cells]
set rerouted [dict size $touched]
set fill_changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr fill_changed
  }
}
write_db $eco_dir/layout/smd_slice.odb
write_def $eco_dir/layout/smd_slice.def

# what the patch did, and the timing after it
set channel [open $report_dir/functional_eco_patch.txt w]
puts $channel "start_def_sha256 $found"
puts $channel "cells_added [llength $added]"
puts $channel "spares_used [llength $used_spares]"
puts $channel "cells_removed [llength $removed]"
puts $channel "nets_rerouted $rerouted"
puts $channel "fill_cells_changed $fill_changed"
puts $channel "drc_markers $drc_markers"
foreach spare $used_spares {
  puts $channel "spare [$spare getName] [[$spare getMaster] getName]"
}
foreach line $spare_choices {
  puts $channel $line
}
foreach entry $placed {
  lassign $entry name master distance
  puts $channel [format "added %s %s %.2f um" $name [$master getName] $distance]
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
llr_slack $changed $report_dir/functional_eco_llr_patched.txt
set views_dir $report_dir/patched
set recursion_origin "Written by the functional ECO stage from the patched layout and its extracted parasitics."
file mkdir $views_dir
source [file dirname [info script]]/views_recursion.tcl

set stage functional_eco
set ::env(RESULTS_DIR) $eco_dir/layout
source [file dirname [info script]]/final_reports.tcl
