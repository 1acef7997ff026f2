# The codeword bus: each bit from its strong driver in the west column to a
# repeater in the middle of the die, and on to its stage 2 register in the
# east column. The nets are found from the stage 2 registers' data pins, and
# the repeater's input net is taken too once it is in.
proc codeword_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*g_slice\\\[*\\\].east_stage*} [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match codeword_repeater* [[$iterm getInst] getName]]} {
        lappend nets [[[[$iterm getInst] findITerm A] getNet] getName]
      }
    }
  }
  if {[llength $nets] != 512 && [llength $nets] != 1024} {
    error "codeword: [llength $nets] nets, not 512 or 2 x 512"
  }
  return $nets
}

# Cells that must sit in one row take the westmost free place in it between
# x0 and x1, on the site grid of the row's segment there. Taps, end caps and
# fixed cells already in the row are kept clear.
proc codeword_row_place {inst row x0 x1} {
  global codeword_taken codeword_span
  set block [ord::get_db_block]
  if {![info exists codeword_taken($row,$x0)]} {
    set codeword_taken($row,$x0) {}
    set codeword_span($row,$x0) {}
    foreach segment [$block getRows] {
      set box [$segment getBBox]
      if {[$box yMin] == $row && [$box xMax] > $x0 && [$box xMin] < $x1} {
        set codeword_span($row,$x0) [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}] \
          [$box xMin] [[$segment getSite] getWidth] [$segment getOrient]]
      }
    }
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ni {FIXED FIRM LOCKED} && ![string match TAPCELL* [[$other getMaster] getName]]} continue
      set box [$other getBBox]
      if {[$box yMin] < $row + 1 && [$box yMax] > $row + 1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend codeword_taken($row,$x0) [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$codeword_span($row,$x0) eq ""} {
    error "codeword: no row at [expr {$row / 1000.0}] um between [expr {$x0 / 1000.0}] and [expr {$x1 / 1000.0}] um"
  }
  lassign $codeword_span($row,$x0) low high origin site_width orient
  set width [[$inst getMaster] getWidth]
  set x [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
  foreach span [lsort -integer -index 0 $codeword_taken($row,$x0)] {
    if {$x + $width <= [lindex $span 0]} break
    if {$x < [lindex $span 1]} {
      set x [expr {$origin + (([lindex $span 1] - $origin + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > $high} {
    error "codeword: no room for [$inst getName] in the row at [expr {$row / 1000.0}] um"
  }
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus FIRM
  lappend codeword_taken($row,$x0) [list $x [expr {$x + $width}]]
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

  set nets [codeword_nets]
  if {[llength $nets] != 512} {
    error "codeword: [llength $nets] bus nets before the repeaters, not 512"
  }
  # each repeater in the row of its bit's track, the height of the bit's pins
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_y0 [[$block getCoreArea] yMin]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  foreach name $nets {
    set bit ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[regexp {g_slice\\\[(\d+)\\\]\.east_stage\\\[(\d+)\\\]} [[$iterm getInst] getName] -> group index]} {
        set bit [expr {64 * $group + $index}]
      }
    }
    if {$bit eq ""} {
      error "codeword: net $name reaches no stage 2 register"
    }
    set pin [[$block findBTerm "pass_east_data\[$bit\]"] getBBox]
    set track [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row [expr {$row_y0 + round(($track - $row_y0 - $row_height / 2.0) / $row_height) * $row_height}]
    set y [expr {min($y1 - $row_height, max($y0, $row)) / double($dbu)}]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
    unset_dont_touch $driver
    unset_dont_touch [get_nets $name]
    set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
      -buffer_name codeword_repeater -net_name codeword_near]
    set inst [$block findInst [get_full_name $repeater]]
    $region addInst $inst
    codeword_row_place $inst [expr {round($y * $dbu)}] $x0 $x1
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
