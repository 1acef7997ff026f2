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
