# The codeword bus: each bit from its strong driver in the west column to a
# repeater in the middle of the die, and on to its stage 2 register in the
# east column.
proc codeword_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] != 1024} {
    error "codeword: [llength $nets] nets, not 2 x 512"
  }
  return $nets
}

# one repeater for each bit in the gap between the two middle table pairs
# Over 230 um of M6 the extracted slew at the stage 2 pins reached 401 ps at
# SS, and no spacing of the bus fits the row's free tracks. The gap holds no
# SRAM pins, so the bus drops to the repeaters through no M4 or M5 pin tracks.
proc codeword_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]

  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set tables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend tables [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set west [lindex [lsort -integer -index 1 [lmap table $tables {
    if {[lindex $table 1] > $middle} continue
    set table
  }]] end]
  set east [lindex [lsort -integer -index 0 [lmap table $tables {
    if {[lindex $table 0] < $middle} continue
    set table
  }]] 0]
  set x0 [expr {[lindex $west 1] + $halo}]
  set x1 [expr {[lindex $east 0] - $halo}]
  set y0 [lindex $west 2]
  set y1 [lindex $west 3]

  set region [odb::dbRegion_create $block pass_middle]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE

  set nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] != 512} {
    error "codeword: [llength $nets] bus nets before the repeaters, not 512"
  }
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  foreach name $nets {
    set heights {}
    foreach iterm [[$block findNet $name] getITerms] {
      lappend heights [lindex [[$iterm getInst] getLocation] 1]
    }
    set y [expr {min($y1 - 270, max($y0, [tcl::mathop::+ {*}$heights] / [llength $heights])) / double($dbu)}]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
    unset_dont_touch $driver
    unset_dont_touch [get_nets $name]
    set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
      -buffer_name codeword_repeater -net_name codeword_near]
    set inst [$block findInst [get_full_name $repeater]]
    $region addInst $inst
    set_dont_touch $driver
    set_dont_touch $repeater
    foreach pin [get_pins -of_objects $repeater] {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
  puts "codeword: [llength [$region getRegionInsts]] repeaters in pass_middle"
  detailed_placement
  check_placement
}
