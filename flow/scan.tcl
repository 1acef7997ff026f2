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

  set lengths {}
  set released {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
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

    lappend lengths [llength $members]
    set start $end
  }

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
