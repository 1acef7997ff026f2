proc eco_stop {message} {
  error "metal eco: readback: $message"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_stop "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_iterms {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_cell {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# as attach, and an output may be left open
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  set new_name (open)
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
    set new_name [$net getName]
  }
  lappend ::readback_edits "[$inst getName]/$pin $old_name $new_name"
}

# combinational cells within a few stages of a port, sequential cells not crossed
proc port_cone {block port depth} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    eco_stop "no port $port"
  }
  set found {}
  set front [list [$bterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[dict exists $found $inst]} continue
        dict set found $inst $level
        if {[[$inst getMaster] isSequential]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# dsp_symbol_ready: the OA331 that takes a signal on two OR inputs and its
# complement on two others
set matches {}
foreach inst [port_cone $block dsp_symbol_ready 4] {
  if {![is_cell $inst OA331x1_*]} continue
  set signal [net_of $inst A2]
  set complement [net_of $inst B2]
  set other [net_of $inst B1]
  if {$signal ne [net_of $inst A3] || $complement ne [net_of $inst B3]} continue
  if {[llength [load_iterms [net_of $inst Y]]] == 0} continue
  set inverter [driver_inst $complement]
  set other_inverter [driver_inst [net_of $inst A1]]
  if {$inverter eq "NULL" || ![is_cell $inverter INVx*] || [net_of $inverter A] ne $signal} continue
  if {$other_inverter eq "NULL" || ![is_cell $other_inverter INVx*] || [net_of $other_inverter A] ne $other} continue
  lappend matches $inst
}
if {[llength $matches] != 1} {
  eco_stop "[llength $matches] OA331 cells with tied complementary inputs behind dsp_symbol_ready, one expected"
}
set gate [lindex $matches 0]
set signal [net_of $gate A2]
set other [net_of $gate B1]
set enable [net_of $gate C1]
set output [net_of $gate Y]

# The gate is (!b + n)(b + !n)C1, the XNOR of b and n with C1. The layout
# tool times n and !n on one gate as switching together, OpenSTA does not,
# and the model's hold time differs by 6 to 8 ps. The same function is built
# from the nearest cluster's spares as NOR2(XOR2(b, n), INV(C1)), and the
# OA331 is left without a load.
lassign [middle $gate] gate_x gate_y
set candidates {}
foreach tie [$block getInsts] {
  if {![regexp {^(spare_\d+)_tielo$} [$tie getName] -> cluster]} continue
  set low [net_of $tie L]
  set spares {}
  foreach {role name} {xor xor2 inverter inv_0 nor nor2_0} {
    set cell [$block findInst ${cluster}_$name]
    if {$cell eq "NULL"} break
    set free 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} break
    dict set spares $role $cell
  }
  if {[dict size $spares] != 3} continue
  lassign [middle $tie] tie_x tie_y
  lappend candidates [list [expr {abs($tie_x - $gate_x) + abs($tie_y - $gate_y)}] $cluster $spares]
}
if {[llength $candidates] == 0} {
  eco_stop "no cluster with a free XOR2, inverter and NOR2"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance cluster spares
set distance [expr {$distance / double([$block getDbUnitsPerMicron])}]
if {$distance > $::reach_um} {
  eco_stop [format "the nearest cluster with a free XOR2, inverter and NOR2 is %.1f um from [$gate getName]" $distance]
}
puts [format "metal eco: readback: %s rebuilt from %s, %.1f um away" [$gate getName] $cluster $distance]

foreach cell [dict values $spares] {
  $cell setDoNotTouch 0
}
set xor [dict get $spares xor]
set inverter [dict get $spares inverter]
set nor [dict get $spares nor]
set xor_net [new_net [$xor getName]_y]
set inverter_net [new_net [$inverter getName]_y]
move_pin $gate Y NULL
move_pin $xor A $other
move_pin $xor B $signal
move_pin $xor Y $xor_net
move_pin $inverter A $enable
move_pin $inverter Y $inverter_net
move_pin $nor A $xor_net
move_pin $nor B $inverter_net
move_pin $nor Y $output

# fec_rx_ready: the model writer does not follow the FAx1's arc from CON to
# SN. Where CON's XOR2 and SN's inverter meet at one OR4, the inverter takes
# the OR4's fastest input and CON the XOR2's slower one, so that the path
# through the XOR2, which both tools see, is the longer of the two.
set matches {}
foreach adder [port_cone $block fec_rx_ready 10] {
  if {![is_cell $adder FAx1_*]} continue
  set carry [net_of $adder CON]
  set inverted_sum [load_iterms [net_of $adder SN]]
  if {[llength $inverted_sum] != 1} continue
  set inverter [[lindex $inverted_sum 0] getInst]
  if {![is_cell $inverter INVx*]} continue
  set sum [net_of $inverter Y]
  foreach iterm [load_iterms $carry] {
    set xor [$iterm getInst]
    if {![is_cell $xor XOR2x*]} continue
    foreach gate_iterm [load_iterms [net_of $xor Y]] {
      set gate [$gate_iterm getInst]
      if {![is_cell $gate OR4x*]} continue
      foreach pin {A B C D} {
        if {[net_of $gate $pin] eq $sum} {
          lappend matches [list $adder $xor $gate $pin]
        }
      }
    }
  }
}
if {[llength $matches] != 1} {
  eco_stop "[llength $matches] FAx1 cells whose SN and CON meet at one OR4 behind fec_rx_ready, one expected"
}
lassign [lindex $matches 0] adder xor gate sum_pin
set carry [net_of $adder CON]
if {$sum_pin ne "A"} {
  set first [net_of $gate A]
  set sum [net_of $gate $sum_pin]
  move_pin $gate A $sum
  move_pin $gate $sum_pin $first
}
if {[net_of $xor A] eq $carry} {
  set second [net_of $xor B]
  move_pin $xor A $second
  move_pin $xor B $carry
}
puts "metal eco: readback: [$adder getName] SN to [$gate getName]/A, CON to [$xor getName]/B"
