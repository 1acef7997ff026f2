source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/codeword.tcl

set start_dir $::env(ECO_START)
set out_dir $::env(METAL_ECO_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir $out_dir

# the start is release 1.2's routed layout, known by the hash of its DEF
set channel [open $::env(ECO_START_HASH)]
set expected [lindex [read $channel] 0]
close $channel
set found [lindex [exec sha256sum $start_dir/eco/smd_slice.def] 0]
if {$found ne $expected} {
  error "metal eco: $start_dir/eco/smd_slice.def has sha256 $found, not release 1.2's $expected"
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

# the logic that the change joins, in the received frame's output unit
set beat_0 [cell {u_rx_bits_out.beat[0]$_DFFE_PP_}]
set beat_1 [cell {u_rx_bits_out.beat[1]$_DFFE_PP_}]
set status_2 [cell {u_rx_bits_out.bits_q[2]$_DFF_P_}]
set bits_gate [cell u_rx_bits_out.u_bits_gate.u_cell]
# reset copy 16 is the output unit's (RESET_RX_OUT)
set unit_reset [cell {u_reset_ctrl.reset[16]$_DFF_P_}]

# The registers keep their polarity (synthesis holds it), so QN is the
# complement of the register's value.
set beat_0_n [pin_net $beat_0 QN]
set beat_1_n [pin_net $beat_1 QN]
set unit_reset_n [pin_net $unit_reset QN]
set load [pin_net $bits_gate ENA]
set status_2_old [pin_net $status_2 D]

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
set sequence_kinds {nand2_0 inv_0 nand2_1 xor2 oa21 nor2_0 buf sdfh}
set status_kinds {ao22}
set sequence_cluster [pick_cluster "the sequence register" $sequence_kinds [mean_place [list $beat_0 $beat_1 $unit_reset]]]
set status_cluster [pick_cluster "the status bit's select" $status_kinds [center $status_2]]
foreach kind $sequence_kinds {
  dict set spare $kind [free_spare $sequence_cluster $kind]
}
foreach kind $status_kinds {
  dict set spare $kind [free_spare $status_cluster $kind]
}
set flop [dict get $spare sdfh]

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
set flop_place [center $flop]
set leaf ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  if {[distance_um [center $inst] $flop_place] > $reach_um} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {![ungated $net]} continue
  set distance [distance_um [center [driver_of $net]] $flop_place]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "metal eco: no ungated clock leaf within $reach_um um of [$flop getName]"
}
puts [format "metal eco: clock from leaf %s, its buffer %.1f um away" [$leaf getName] $leaf_distance]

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

# The flip-flop joins a chain that stays within two of the shortest once it
# is one longer, at the link whose next flip-flop is nearest.
set link ""
dict for {index chain} $chains {
  lassign $chain members links
  if {[llength $members] + 1 - $shortest > 2} continue
  foreach entry $links {
    set distance [distance_um [center [[lindex $entry 1] getInst]] $flop_place]
    set cost [expr {$distance + ([llength $members] > $shortest ? 5.0 : 0.0)}]
    if {$link eq "" || $cost < $link_cost} {
      set link $entry
      set link_cost $cost
      set link_chain $index
      set link_distance $distance
    }
  }
}
lassign $link link_net link_iterm
set link_next [$link_iterm getInst]
set scan_branch [pin_net $link_next SE]
puts [format "metal eco: chain %s cut before %s, %.1f um away; scan enable from %s" $link_chain \
  [$link_next getName] $link_distance [$scan_branch getName]]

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
set leaf_sinks_before [expr {[llength [$leaf getITerms]] - 1}]
set leaf_slew_before [leaf_slew $leaf]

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
foreach inst [dict values $spare] {
  $inst setDoNotTouch 0
}
set zero_n [new_net u_rx_bits_out.eco_beat_zero_n]
set zero [new_net u_rx_bits_out.eco_beat_zero]
set take_n [new_net u_rx_bits_out.eco_sequence_take_n]
set toggled [new_net u_rx_bits_out.eco_sequence_toggled]
set sequence_next [new_net u_rx_bits_out.eco_sequence_next]
set sequence_n [new_net u_rx_bits_out.eco_sequence_n]
set select [new_net u_rx_bits_out.eco_status_2_sequence]
set status_2_new [new_net u_rx_bits_out.eco_status_2_next]

# beat 0 moving in, from the beat counter
attach [dict get $spare nand2_0] A $beat_0_n
attach [dict get $spare nand2_0] B $beat_1_n
attach [dict get $spare nand2_0] Y $zero_n
attach [dict get $spare inv_0] A $zero_n
attach [dict get $spare inv_0] Y $zero
attach [dict get $spare nand2_1] A $load
attach [dict get $spare nand2_1] B $zero
attach [dict get $spare nand2_1] Y $take_n

# sequence register: toggled as beat 0 moves in, cleared by the unit's reset;
# OA21's A2 stays on the tie-low
attach [dict get $spare xor2] A $sequence_n
attach [dict get $spare xor2] B $take_n
attach [dict get $spare xor2] Y $toggled
attach [dict get $spare oa21] A1 $toggled
attach [dict get $spare oa21] B $unit_reset_n
attach [dict get $spare oa21] Y $sequence_next
attach $flop D $sequence_next
attach $flop CLK $leaf
attach $flop QN $sequence_n

# Scan: the link's input now goes through the new flip-flop. The spare
# buffer delays its scan input, since the flip-flop's leaf can be earlier
# than the one before it in the chain (2 ps of hold at FF without it).
set scan_delayed [new_net u_rx_bits_out.eco_sequence_scan_in]
attach [dict get $spare buf] A $link_net
attach [dict get $spare buf] Y $scan_delayed
attach $flop SI $scan_delayed
attach $flop SE $scan_branch
attach $link_next SI $sequence_n

# Status bit 2 takes the sequence bit in beat 0. AO22's B2 takes beat 0 as
# well, which the select implies, in place of a tie-high: sign-off counts a
# spare tie cell with an open output as no cell, and would count it added.
attach [dict get $spare nor2_0] A $zero_n
attach [dict get $spare nor2_0] B $sequence_n
attach [dict get $spare nor2_0] Y $select
attach [dict get $spare ao22] A1 $zero_n
attach [dict get $spare ao22] A2 $status_2_old
attach [dict get $spare ao22] B1 $select
attach [dict get $spare ao22] B2 $zero
attach [dict get $spare ao22] Y $status_2_new
attach $status_2 D $status_2_new
puts "metal eco: [dict size $spare] spares connected for the sequence bit"

# the timing models' two ports that the readback failed in release 1.2
set readback_edits {}
source [file dirname [info script]]/metal_eco_readback.tcl
puts "metal eco: [llength $readback_edits] pins moved for the readback, [llength $new_nets] nets added in all"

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
foreach kind [dict keys $spare] {
  set inst [dict get $spare $kind]
  puts $channel [format "spare %s %s %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [distance_um [center $inst] [expr {$kind in $status_kinds ? [center $status_2] : [mean_place [list $beat_0 $beat_1 $unit_reset]]}]]]
}
puts $channel "leaf [$leaf getName] sinks $leaf_sinks_before to [expr {[llength [$leaf getITerms]] - 1}]"
puts $channel [format "leaf_slew_ps %.1f to %.1f" $leaf_slew_before [leaf_slew $leaf]]
puts $channel "scan_chain $link_chain cut before [$link_next getName], [llength [lindex [dict get $chains $link_chain] 0]] to [expr {[llength [lindex [dict get $chains $link_chain] 0]] + 1}] flip-flops"
foreach {check delay corner} {setup max slow hold min fast hold min slow} {
  foreach pin [list [$flop getName]/D [$flop getName]/SI [$status_2 getName]/D [$link_next getName]/SI] {
    set path [lindex [find_timing_paths -to [sta::find_pin $pin] -path_delay $delay -corner $corner] 0]
    puts $channel [format "slack %s %s %s %.1f ps" $check $corner $pin [get_property $path slack]]
  }
}
foreach edit $readback_edits {
  puts $channel "readback_edit $edit"
}
close $channel
report_checks -to [list [$flop getName]/D [$status_2 getName]/D] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 1 > $report_dir/metal_eco_paths.txt
report_checks -to [list [$flop getName]/D [$status_2 getName]/D] -path_delay min -corner fast -fields {slew cap fanout} \
  -digits 1 >> $report_dir/metal_eco_paths.txt

set views_dir $report_dir/metal_eco
set recursion_origin "Written by the metal-only ECO stage from the changed layout and its extracted parasitics."
file mkdir $views_dir
source [file dirname [info script]]/views_recursion.tcl

set stage metal_eco
set ::env(RESULTS_DIR) $out_dir
source [file dirname [info script]]/final_reports.tcl
