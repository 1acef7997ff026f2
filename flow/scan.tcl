# Every DFFHQNx1-3 becomes the SDFHx1-3 of its flavor. The scan cell has more
# pins, so odb refuses swapMaster (ODB-0045): the cell is made again under its
# own name, and its data, clock and output keep their nets.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_enable] getNet]

  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_S?L)$} $master_name {SDFH\1} twin]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }

  # clock gates: the RTL ties SE to scan_enable, and a gate that lost it would
  # hold its registers still during shift
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $enable} {
      error "scan: clock gate [$inst getName] has SE off scan_enable"
    }
    incr gates
  }

  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
  if {$left > 0} {
    error "scan: $left flops or latches have no scan twin"
  }
  puts "scan: $count flops swapped, $gates clock gates on scan_enable"
}

# Chains of scan_in[i] to scan_out[i], stitched by place: the flops are cut
# into 16 vertical strips of equal count, and each chain runs up the west half
# of its strip and down the east half, so that both ends lie on the south edge.
# The scan cells have only QN, so data is inverted at every stage.
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]

  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $up $down]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the RTL ties scan_out low; the tie cell goes and the port joins the last stage
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    $port connect $previous

    lappend lengths [llength $order]
    set start $end
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    error "scan: chains of $shortest to $longest flops"
  }
  puts "scan: $total flops in $chains chains of $shortest to $longest"
}

# Chains again once the clock tree stands. The flops are taken leaf by leaf in
# the order of the tree, nearest first, and the order is cut into equal chains.
# A link between two flops of one leaf buffer shares the whole clock path, so
# it meets hold without delay cells; between leaves the derates on the paths
# below their common buffer made most links need one or two. Each chain keeps
# its ports and their buffers.
proc scan_stitch_by_leaves {chains} {
  set block [ord::get_db_block]

  # the clock network, from the clock port down to the flops
  set root [[$block findBTerm clk] getNet]
  set order {}
  set cursor [list 0 0]
  scan_visit_net $root order cursor

  set flops $order
  set total [llength $flops]

  # every other scan flop must be a spare, its clock on a tie cell
  set reached {}
  foreach inst $flops {
    dict set reached [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $reached [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "scan: [$inst getName] is neither on the clock tree nor a spare"
    }
  }

  # A spare flip-flop joins only a chain of the shortest length, within its
  # reach, so the short chains are chosen to lie near every spare.
  set lengths [scan_chain_lengths $flops $chains]

  set lengths_made {}
  set released {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {$start + [lindex $lengths $chain]}]
    set members [lrange $flops $start [expr {$end - 1}]]

    # the first flop's scan input net, behind the port and its buffers
    set previous [scan_port_sink_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        lappend released [[$pin getNet] getName]
      }
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the output port's first cell, or the port itself, joins the last flop
    set object [scan_port_source [$block findBTerm "scan_out\[$chain\]"]]
    lappend released [[$object getNet] getName]
    $object disconnect
    $object connect $previous

    lappend lengths_made [llength $members]
    set start $end
  }
  set lengths $lengths_made

  # nets that the old links leave without loads, and the buffers behind them
  set removed 0
  while {[llength $released]} {
    set net [$block findNet [lindex $released end]]
    set released [lrange $released 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend released [[$input getNet] getName]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      } else {
        $iterm disconnect
      }
    }
    odb::dbNet_destroy $net
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    error "scan: chains of $shortest to $longest flops"
  }
  puts "scan: $total flops in $chains chains of $shortest to $longest, in the order of the clock tree;\
    $removed buffers of old links removed"
}

# Chain lengths in flops. With N = q * chains + r flops, r chains take q + 1
# and the rest q. The short ones are those that leave the fewest spare
# flip-flops farther than ::scan_spare_reach_um from a flop of a short chain,
# and of those the nearest for the farthest spare.
set ::scan_spare_reach_um 25.0

proc scan_chain_lengths {flops chains} {
  set total [llength $flops]
  set short [expr {$total / $chains}]
  set long_count [expr {$total % $chains}]
  set short_count [expr {$chains - $long_count}]
  if {$long_count == 0} {
    return [lrepeat $chains $short]
  }

  # distance from each spare flop to the nearest flop of each chain, cut evenly
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[string match SDFH* [[$inst getMaster] getName]] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend spares $inst
          break
        }
      }
    }
  }
  if {[llength $spares] == 0} {
    return [scan_even_lengths $total $chains]
  }
  set reach [expr {$::scan_spare_reach_um * $dbu}]
  set near {}
  foreach spare $spares {
    lassign [scan_center $spare] sx sy
    set row {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      set best ""
      foreach inst [lrange $flops $first $last] {
        lassign [scan_center $inst] x y
        set distance [expr {hypot($x - $sx, $y - $sy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      lappend row $best
    }
    lappend near $row
  }

  # every set of short chains, in order of their first chain
  set chosen ""
  set chosen_misses 0
  set chosen_worst 0
  set all {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend all $chain
  }
  foreach set [scan_combinations $all $short_count] {
    set misses 0
    set worst 0
    foreach row $near {
      set distance [tcl::mathfunc::min {*}[lmap chain $set {lindex $row $chain}]]
      if {$distance > $reach} {
        incr misses
      }
      set worst [expr {max($worst, $distance)}]
    }
    if {$chosen eq "" || $misses < $chosen_misses || ($misses == $chosen_misses && $worst < $chosen_worst)} {
      set chosen $set
      set chosen_misses $misses
      set chosen_worst $worst
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$chain in $chosen ? $short : $short + 1}]
  }
  puts [format "scan: short chains %s of %d flops; farthest spare flop %.1f um from one of them, %d beyond %.0f um" \
    [join $chosen ", "] $short [expr {$chosen_worst / $dbu}] $chosen_misses \
    $::scan_spare_reach_um]

  # With few short chains no choice may reach every spare. The metal-only
  # stage refuses a spare flip-flop beyond the reach, so these are named.
  foreach spare $spares row $near {
    set distance [tcl::mathfunc::min {*}[lmap chain $chosen {lindex $row $chain}]]
    if {$distance > $reach} {
      puts [format "scan: %s is %.1f um from the nearest flop of a short chain, beyond the reach" \
        [$spare getName] [expr {$distance / $dbu}]]
    }
  }
  return $lengths
}

proc scan_even_lengths {total chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  }
  return $lengths
}

proc scan_combinations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  for {set i 0} {$i <= [llength $items] - $count} {incr i} {
    foreach rest [scan_combinations [lrange $items [expr {$i + 1}] end] [expr {$count - 1}]] {
      lappend result [list [lindex $items $i] {*}$rest]
    }
  }
  return $result
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# depth first through the clock network; at each net the flop or subtree
# nearest to the last flop taken comes next
proc scan_visit_net {net order_name cursor_name} {
  upvar 1 $order_name order $cursor_name cursor
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend items [list flop $inst [$inst getLocation]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]
              || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items [list net [$output getNet] [scan_net_center [$output getNet]]]
        }
      }
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i 2] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind object location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set cursor $location
    } else {
      scan_visit_net $object order cursor
    }
  }
}

# mean place of the flops that a clock net reaches
proc scan_net_center {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lassign [$inst getLocation] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  if {$count == 0} {
    return [list 0 0]
  }
  list [expr {round($xs / $count)}] [expr {round($ys / $count)}]
}

# the net behind an input port and its chain of buffers
proc scan_port_sink_net {bterm} {
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
}

# the first cell ahead of an output port, through buffers that serve the port
# alone: its input pin, or the port itself where the flop drives it
proc scan_port_source {bterm} {
  set object $bterm
  set net [$bterm getNet]
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} {
      error "scan: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {$loads + [llength [$net getBTerms]] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $object
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set object $iterm
      }
    }
    set net [$object getNet]
  }
}
