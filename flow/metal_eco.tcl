source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/codeword.tcl

if {![info exists ::env(METAL_ECO_CHANGE)] || $::env(METAL_ECO_CHANGE) eq ""} {
  error "metal eco: no change in eco/ to make"
}
set start_dir $::env(ECO_START)
set out_dir $::env(METAL_ECO_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir $out_dir

# the start is the released routed layout, known by the hash of its DEF
set channel [open $::env(ECO_START_HASH)]
set expected [lindex [read $channel] 0]
close $channel
set found [lindex [exec sha256sum $start_dir/eco/smd_slice.def] 0]
if {$found ne $expected} {
  error "metal eco: $start_dir/eco/smd_slice.def has sha256 $found, not the release's $expected"
}
puts "metal eco: start $start_dir/eco/smd_slice.def, sha256 $found, as recorded"

read_db $start_dir/eco/smd_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $start_dir/eco/smd_slice.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 25.0

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name in the start"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: [$inst getName]/$pin has no net"
  }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# cells and places as the start has them, fill included
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Spares. A cell is free while each input is on its cluster's tie net and no
# output drives a net.
proc free_spare {cluster kind} {
  set inst [$::block findInst spare_${cluster}_$kind]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return ""
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
      return ""
    }
  }
  return $inst
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tielo$} [$inst getName] -> cluster]} {
    dict set clusters $cluster [center $inst]
  }
}
puts "metal eco: [dict size $clusters] spare clusters"

# Each group of the change takes the nearest cluster that holds all its
# functions free, within the reach of a spare tile. Otherwise the stage stops
# and names what was missing, since a metal-only change adds no cell.
proc pick_cluster {group kinds anchor} {
  set best ""
  set best_distance 0
  set nearest_by_kind {}
  dict for {cluster place} $::clusters {
    set distance [distance_um $place $anchor]
    set complete 1
    foreach kind $kinds {
      if {[free_spare $cluster $kind] eq ""} {
        set complete 0
      } elseif {![dict exists $nearest_by_kind $kind] || $distance < [dict get $nearest_by_kind $kind]} {
        dict set nearest_by_kind $kind $distance
      }
    }
    if {$complete && ($best eq "" || $distance < $best_distance)} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::reach_um} {
    foreach kind $kinds {
      if {![dict exists $nearest_by_kind $kind]} {
        puts "metal eco: $group: no free spare $kind anywhere"
      } elseif {[dict get $nearest_by_kind $kind] > $::reach_um} {
        puts [format "metal eco: %s: nearest free spare %s at %.1f um, beyond %.0f um" $group $kind \
          [dict get $nearest_by_kind $kind] $::reach_um]
      }
    }
    if {$best ne ""} {
      puts [format "metal eco: %s: nearest cluster with all of %s is %s at %.1f um" $group $kinds $best $best_distance]
    }
    error "metal eco: the spares within $::reach_um um cannot carry $group; no cell is added"
  }
  puts [format "metal eco: %s on cluster %s, %.1f um from its logic" $group $best $best_distance]
  return $best
}
proc mean_place {insts} {
  set xs [lmap inst $insts { lindex [center $inst] 0 }]
  set ys [lmap inst $insts { lindex [center $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# the spares of one group of the change, from its cluster
set spare [dict create]
set spare_anchor [dict create]
proc take_spares {group kinds anchor} {
  set cluster [pick_cluster $group $kinds $anchor]
  foreach kind $kinds {
    if {[dict exists $::spare $kind]} {
      error "metal eco: two groups of the change take a spare $kind"
    }
    set inst [free_spare $cluster $kind]
    $inst setDoNotTouch 0
    dict set ::spare $kind $inst
    dict set ::spare_anchor $kind $anchor
  }
}

# a clock leaf near the spare flip-flop, driven from clk by buffers alone
proc ungated {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# the ungated leaf whose buffer is nearest to a spare flip-flop
set leaf ""
proc clock_leaf {flop} {
  set flop_place [center $flop]
  set best ""
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    if {[distance_um [center $inst] $flop_place] > $::reach_um} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {![ungated $net]} continue
    set distance [distance_um [center [driver_of $net]] $flop_place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no ungated clock leaf within $::reach_um um of [$flop getName]"
  }
  puts [format "metal eco: clock from leaf %s, its buffer %.1f um away" [$best getName] $best_distance]
  set ::leaf $best
  set ::leaf_sinks_before [expr {[llength [$best getITerms]] - 1}]
  set ::leaf_slew_before [leaf_slew $best]
  return $best
}

# the scan chains, from scan_in to scan_out, to find a link to cut
# A link may pass port, hold or repair buffers and inverters on its way to the
# next SI.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set next [chain_next $output]
    if {$next ne ""} {
      return $next
    }
  }
  return ""
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set members {}
  set links {}
  set net [$bterm getNet]
  while {[set iterm [chain_next $net]] ne ""} {
    set inst [$iterm getInst]
    lappend members $inst
    lappend links [list [$iterm getNet] $iterm]
    set net [pin_net $inst QN]
  }
  dict set chains $index [list $members $links]
}
if {[dict size $chains] != 16} {
  error "metal eco: [dict size $chains] scan chains traced, not 16"
}
set lengths [lmap {index chain} $chains { llength [lindex $chain 0] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "metal eco: chains of $shortest to $longest flip-flops"


# A spare flip-flop joins one of the shortest chains, so that the chains stay
# balanced within one flip-flop, at the link whose next flip-flop is nearest,
# and no farther than a spare may be.
set link_chain ""
proc scan_link {flop} {
  set flop_place [center $flop]
  set link ""
  dict for {index chain} $::chains {
    lassign $chain members links
    if {[llength $members] != $::shortest} continue
    foreach entry $links {
      set distance [distance_um [center [[lindex $entry 1] getInst]] $flop_place]
      if {$link eq "" || $distance < $link_distance} {
        set link $entry
        set link_distance $distance
        set ::link_chain $index
      }
    }
  }
  if {$link eq ""} {
    error "metal eco: no chain of $::shortest flip-flops to join"
  }
  if {$link_distance > $::reach_um} {
    error [format "metal eco: the nearest link of a chain of %d flip-flops is %.1f um from %s, beyond %.0f um" \
      $::shortest $link_distance [$flop getName] $::reach_um]
  }
  lassign $link link_net link_iterm
  set ::link_next [$link_iterm getInst]
  set scan_branch [pin_net $::link_next SE]
  puts [format "metal eco: chain %s cut before %s, %.1f um away; scan enable from %s" $::link_chain \
    [$::link_next getName] $link_distance [$scan_branch getName]]
  return [list $link_net $::link_next $scan_branch]
}

# slew on the leaf before the flip-flop joins it
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# The codeword bus keeps its wires. The route stage's layer rule for it stays
# in the database, and the router would route again every bit that leaves M6
# for a pin (25 nets with no change at all), so the rule is dropped here.
set_net_routing -reset [get_nets [codeword_nets]]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0
global_route -start_incremental

# the change, by metal alone
set touched {}
set new_nets {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  touch $net
  return $net
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The change comes from eco/: it takes spares with take_spares, a clock leaf
# and a scan link for a spare flip-flop with clock_leaf and scan_link, joins
# them with attach, and lists in report_pins the pins whose timing it reports.
set report_pins {}
foreach change $::env(METAL_ECO_CHANGE) {
  puts "metal eco: change $change"
  source $change
}
puts "metal eco: [dict size $spare] spares connected, [llength $new_nets] nets added"

# only the nets whose pins changed are routed again
set count 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "metal eco: wires of $count nets removed, [dict size $touched] nets to route"
global_route -end_incremental
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
set drc $report_dir/metal_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 {*}$route_args
set drc_markers [expr {[file exists $drc] ? [regexp -all {violation type} [read [open $drc]]] : 0}]

# every cell where and as it was, fill included
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "metal eco: cell $name added"
    incr changed_cells
    continue
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
    puts "metal eco: cell $name moved or changed"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "metal eco: $changed_cells cells added, moved or changed"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/smd_slice.spef
read_spef $out_dir/smd_slice.spef
write_db $out_dir/smd_slice.odb
write_def $out_dir/smd_slice.def

# what the change used, and the timing of the pins it touched
set channel [open $report_dir/metal_eco_change.txt w]
puts $channel "start_def_sha256 $found"
puts $channel "drc_markers $drc_markers"
puts $channel "nets_routed [dict size $touched]"
puts $channel "nets_added [llength $new_nets]"
dict for {kind inst} $spare {
  puts $channel [format "spare %s %s %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [distance_um [center $inst] [dict get $spare_anchor $kind]]]
}
if {$leaf ne ""} {
  puts $channel "leaf [$leaf getName] sinks $leaf_sinks_before to [expr {[llength [$leaf getITerms]] - 1}]"
  puts $channel [format "leaf_slew_ps %.1f to %.1f" $leaf_slew_before [leaf_slew $leaf]]
}
if {$link_chain ne ""} {
  puts $channel "scan_chain $link_chain cut before [$link_next getName], $shortest to [expr {$shortest + 1}] flip-flops"
}
foreach {check delay corner} {setup max slow hold min fast hold min slow} {
  foreach pin $report_pins {
    set path [lindex [find_timing_paths -to [sta::find_pin $pin] -path_delay $delay -corner $corner] 0]
    puts $channel [format "slack %s %s %s %.1f ps" $check $corner $pin [get_property $path slack]]
  }
}
close $channel
if {[llength $report_pins]} {
  report_checks -to $report_pins -path_delay max -corner slow -fields {slew cap fanout} -digits 1 \
    > $report_dir/metal_eco_paths.txt
  report_checks -to $report_pins -path_delay min -corner fast -fields {slew cap fanout} -digits 1 \
    >> $report_dir/metal_eco_paths.txt
}

set views_dir $report_dir/metal_eco
set recursion_origin "Written by the metal-only ECO stage from the changed layout and its extracted parasitics."
file mkdir $views_dir
source [file dirname [info script]]/views_recursion.tcl

set stage metal_eco
set ::env(RESULTS_DIR) $out_dir
source [file dirname [info script]]/final_reports.tcl
