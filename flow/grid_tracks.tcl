# Signal tracks that the supply grid takes, layer by layer, on a DEF: the
# length of each routing track that lies within a supply shape, its spacing
# and half a minimum wire, merged along the track, against all track length.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(TRACKS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layers {M1 M2 M3 M4 M5 M6 M7}

# supply shapes by layer, vias taken apart into their metal boxes
set shapes [dict create]
foreach layer $layers {
  dict set shapes $layer {}
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach part [$via getBoxes] {
          set name [[$part getTechLayer] getName]
          if {$name in $layers} {
            dict lappend shapes $name [list [expr {[$part xMin] + $via_x}] [expr {[$part yMin] + $via_y}] \
              [expr {[$part xMax] + $via_x}] [expr {[$part yMax] + $via_y}]]
          }
        }
      } else {
        set name [[$box getTechLayer] getName]
        if {$name in $layers} {
          dict lappend shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

set channel [open $::env(TRACKS_OUT) w]
puts $channel [format "%-6s %-10s %8s %14s %14s %8s" layer direction tracks track_um taken_um taken_pct]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    set length [expr {[$die xMax] - [$die xMin]}]
  } else {
    set tracks [$grid getGridX]
    set length [expr {[$die yMax] - [$die yMin]}]
  }
  if {[llength $tracks] == 0} {
    error "grid_tracks: no $layer tracks"
  }
  set tracks [lsort -integer -unique $tracks]
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]

  # intervals along each track that a shape reaches
  set taken [dict create]
  foreach box [dict get $shapes $layer] {
    lassign $box x0 y0 x1 y1
    if {$horizontal} {
      set across_low [expr {$y0 - $reach}]
      set across_high [expr {$y1 + $reach}]
      set along [list $x0 $x1]
    } else {
      set across_low [expr {$x0 - $reach}]
      set across_high [expr {$x1 + $reach}]
      set along [list $y0 $y1]
    }
    set index [expr {[lsearch -sorted -integer -bisect $tracks $across_low] + 1}]
    for {} {$index < [llength $tracks] && [lindex $tracks $index] < $across_high} {incr index} {
      if {[lindex $tracks $index] <= $across_low} continue
      dict lappend taken $index $along
    }
  }
  set taken_length 0
  dict for {index intervals} $taken {
    set end -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {$low > $end} {
        incr taken_length [expr {$high - $low}]
        set end $high
      } elseif {$high > $end} {
        incr taken_length [expr {$high - $end}]
        set end $high
      }
    }
  }
  set total [expr {double([llength $tracks]) * $length}]
  puts $channel [format "%-6s %-10s %8d %14.1f %14.1f %8.2f" $layer [expr {$horizontal ? "horizontal" : "vertical"}] \
    [llength $tracks] [expr {$total / $dbu}] [expr {$taken_length / double($dbu)}] [expr {100.0 * $taken_length / $total}]]
}
close $channel
puts [exec cat $::env(TRACKS_OUT)]
