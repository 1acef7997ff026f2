set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cluster contents, two rows of 58 sites, west to east
set spare_rows {
  {TIELOx1 tielo SDFHx1 sdfh ICGx1 icg XOR2x1 xor2}
  {TIEHIx1 tiehi INVx2 inv_0 INVx2 inv_1 NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1
    AO22x1 ao22 OA21x2 oa21 BUFx4 buf}
}
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach {cell role} $row {
    incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {2 * $row_height}]

# cluster grid
set pitch [expr {round(24.0 * $dbu)}]
set min_segment [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]
set tiles_x [expr {round(double([$core dx]) / $pitch)}]
set tiles_y [expr {round(double([$core dy]) / $pitch)}]
set tile_width [expr {[$core dx] / $tiles_x}]
set tile_height [expr {[$core dy] / $tiles_y}]

# rows long enough for a cluster; narrow ones are the gaps between table
# pairs, which hold the codeword repeaters, and the strips beside the macros
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $min_segment} {
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}

# fixed cells by row, other cells in 2 um buckets
set fixed {}
set bucket [expr {2 * $dbu}]
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend movable $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_fits {x y} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x < $x1 && $x + $::cluster_width > $x0 && $y < $y1 && $y + $::cluster_height > $y0} {
      return 0
    }
  }
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {![dict exists $::fixed $row_y]} continue
    foreach span [dict get $::fixed $row_y] {
      if {$x < [lindex $span 1] && $x + $::cluster_width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# area of other cells under a cluster at x y
proc spare_overlap {x y} {
  set x1 [expr {$x + $::cluster_width}]
  set y1 [expr {$y + $::cluster_height}]
  set seen {}
  set area 0
  for {set bx [expr {$x / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      if {![dict exists $::movable $bx,$by]} continue
      foreach box [dict get $::movable $bx,$by] {
        if {[dict exists $seen $box]} continue
        dict set seen $box 1
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y, $by0)}]
        if {$dx > 0 && $dy > 0} {
          incr area [expr {$dx * $dy}]
        }
      }
    }
  }
  return $area
}

# legal spots of a tile: both rows of the cluster on one long segment each,
# on the site grid, clear of taps and the codeword columns
proc spare_spots {x0 y0 x1 y1 middle_x middle_y} {
  set spots {}
  dict for {row_y spans} $::segments {
    set upper_y [expr {$row_y + $::row_height}]
    if {$row_y < $y0 || $upper_y + $::row_height > $y1 || ![dict exists $::segments $upper_y]} continue
    foreach lower $spans {
      foreach upper [dict get $::segments $upper_y] {
        set low [expr {max([lindex $lower 0], [lindex $upper 0], $x0)}]
        set high [expr {min([lindex $lower 1], [lindex $upper 1], $x1) - $::cluster_width}]
        set base [lindex $lower 0]
        set x [expr {$base + (($low - $base + $::site_width - 1) / $::site_width) * $::site_width}]
        for {} {$x <= $high} {incr x [expr {4 * $::site_width}]} {
          if {![spare_fits $x $row_y]} continue
          set distance [expr {abs($x + $::cluster_width / 2 - $middle_x) + abs($upper_y - $middle_y)}]
          lappend spots [list $distance $x $row_y [lindex $lower 2] [lindex $upper 2]]
        }
      }
    }
  }
  return $spots
}

# one cluster a tile, at the emptiest spot within 2 um of the legal spot
# nearest the tile's middle; tiles whose middle is on logic go first, and a
# tile whose spot lies within half a pitch of an earlier cluster has none
set choices {}
for {set i 0} {$i < $tiles_x} {incr i} {
  for {set j 0} {$j < $tiles_y} {incr j} {
    set x0 [expr {[$core xMin] + $i * $tile_width}]
    set y0 [expr {[$core yMin] + $j * $tile_height}]
    set middle_x [expr {$x0 + $tile_width / 2}]
    set middle_y [expr {$y0 + $tile_height / 2}]
    set spots [lsort -integer -index 0 [spare_spots $x0 $y0 [expr {$x0 + $tile_width}] \
      [expr {$y0 + $tile_height}] $middle_x $middle_y]]
    if {![llength $spots]} continue
    set nearest [lindex $spots 0 0]
    set best {}
    foreach spot $spots {
      if {[lindex $spot 0] > $nearest + 2 * $dbu} break
      set overlap [spare_overlap [lindex $spot 1] [lindex $spot 2]]
      if {$best eq "" || $overlap < [lindex $best 0]} {
        set best [concat $overlap $spot]
      }
    }
    lappend choices [concat $nearest [lrange $best 0 end]]
  }
}

set clusters {}
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice nearest overlap distance x y lower_orient upper_orient
  set middle_x [expr {$x + $cluster_width / 2}]
  set middle_y [expr {$y + $row_height}]
  set close 0
  foreach cluster $clusters {
    lassign $cluster other_x other_y
    if {hypot($other_x + $cluster_width / 2 - $middle_x, $other_y + $row_height - $middle_y) < $pitch / 2} {
      set close 1
      break
    }
  }
  if {$close || ![spare_fits $x $y]} continue
  lappend clusters [list $x $y $lower_orient $upper_orient $overlap]
  dict lappend fixed $y [list $x [expr {$x + $cluster_width}]]
  dict lappend fixed [expr {$y + $row_height}] [list $x [expr {$x + $cluster_width}]]
}

# numbered south to north, then west to east
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]

# cells, every input on the cluster's low tie, outputs open
# The high tie is left open as a constant for a change to take. Every cell is
# fixed, and all but the flop are dont_touch as well, since the tree builder
# stops at a dont_touch flop.
set spare_cells 0
set untouched {}
set report [open $::env(REPORTS_DIR)/place_spares.txt w]
puts $report [format "%-8s %9s %9s %12s" cluster x_um y_um overlap_um2]
set number 0
foreach cluster $clusters {
  lassign $cluster x y lower_orient upper_orient overlap
  set prefix [format spare_%02d $number]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach row $spare_rows row_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
    set cell_x $x
    foreach {cell role} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      if {$cell ne "SDFHx1"} {
        lappend untouched $inst
      }
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        } elseif {$cell eq "TIELOx1"} {
          $iterm connect $low
        }
      }
      incr spare_cells
    }
  }
  puts $report [format "%-8s %9.3f %9.3f %12.3f" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$overlap / double($dbu) / $dbu}]]
  incr number
}

# odb refuses to connect a dont_touch cell, so supplies come first
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# distance from each placed logic cell to the nearest cluster's middle
set middles {}
foreach cluster $clusters {
  lappend middles [list [expr {[lindex $cluster 0] + $cluster_width / 2}] [expr {[lindex $cluster 1] + $row_height}]]
}
set reaches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach middle $middles {
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend reaches $nearest
}
set reaches [lsort -integer $reaches]

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set per_cluster [expr {[llength [lindex $spare_rows 0]] / 2 + [llength [lindex $spare_rows 1]] / 2}]
puts $report ""
puts $report "spare_clusters [llength $clusters]"
puts $report "spare_cells $spare_cells"
puts $report "spare_cells_per_cluster $per_cluster"
puts $report [format "spare_area_um2 %.1f" $area]
foreach {label share} {median 0.5 90 0.9 max 1.0} {
  set index [expr {min([llength $reaches] - 1, int($share * [llength $reaches]))}]
  puts $report [format "spare_reach_%s_um %.1f" $label [expr {[lindex $reaches $index] / double($dbu)}]]
}
close $report
puts [format "spares: %d cells in %d clusters of %d, tiles of %.2f x %.2f um" $spare_cells [llength $clusters] \
  $per_cluster [expr {$tile_width / double($dbu)}] [expr {$tile_height / double($dbu)}]]
