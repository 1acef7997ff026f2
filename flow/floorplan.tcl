source [file dirname [info script]]/setup.tcl

read_verilog $::env(RESULTS_DIR)/synth/smd_slice.v
link_design smd_slice
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area for the utilization report
# flops count at the size of their scan twins, since scan.tcl swaps them below
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_S?L)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is frozen with the RTL, at 63% starting utilization and 1.5:1
set die_width 233.28
set die_height 155.52
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macros by master and unit
proc macro_of {master unit lane} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match "$unit\\\[$lane\\\]*" $name]} {
      return $inst
    }
  }
  error "no $master in $unit $lane"
}
set table_width 16.72
set table_height 84.0
set codebook_width 8.36
set codebook_height 42.0
set channel 16.0
set halo 1.08
set column 6.0
set north_band 10.0

# macro origins snap to 0.432 um in x and 2.16 um in y, where the site,
# row and M4/M5 track grids meet, so that the SRAM pins sit on tracks
set grid_x 0.432
set grid_y 2.16
set table_y [expr {floor(($core_y1 - $north_band - $table_height) / $grid_y) * $grid_y}]
set pair_width [expr {2 * $table_width + $channel}]
set lanes 4
set first_x [expr {$core_x0 + $column + $halo}]
set last_x [expr {$core_x1 - $column - $halo - $pair_width}]
set pair_step [expr {($last_x - $first_x) / ($lanes - 1)}]

for {set e 0} {$e < $lanes} {incr e} {
  set pair_x [expr {ceil(($first_x + $e * $pair_step) / $grid_x) * $grid_x}]
  set inverse_x [expr {$pair_x + $table_width + $channel}]
  set channel_middle [expr {$pair_x + $table_width + $channel / 2}]
  set codebook_x [expr {round(($channel_middle - $codebook_width / 2) / $grid_x) * $grid_x}]

  # engine e's table mirrored and inverse engine e's table upright, pins into the channel
  place_macro -macro_name [[macro_of fakeram_256x128 g_shell $e] getName] \
    -location [list $pair_x $table_y] -orientation MY -exact
  place_macro -macro_name [[macro_of fakeram_256x128 g_inverse $e] getName] \
    -location [list $inverse_x $table_y] -orientation R0 -exact

  # inverse codebook under the channel against the row, pins west
  place_macro -macro_name [[macro_of fakeram7_256x32 g_inverse $e] getName] \
    -location [list $codebook_x [expr {$table_y - $codebook_height}]] -orientation R0 -exact

  # forward codebook under the engine's table on the south edge, pins east
  place_macro -macro_name [[macro_of fakeram7_256x32 g_symbol $e] getName] \
    -location [list $pair_x $core_y0] -orientation MY -exact

  lappend pair_spans [list $pair_x [expr {$inverse_x + $table_width}]]
}

# SRAM pins on the M4 tracks
# The core's bottom edge lies half an M4 pitch off the 2.16 um grid, so the
# codebooks placed on it go up onto the next track, into their halo.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y0 [lindex [$tracks getGridY] 0]
set pitch [expr {[lindex [$tracks getGridY] 1] - $track_y0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set off [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_y0) % $pitch}]
  if {$off != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $pitch - $off}]
    puts "floorplan: [$inst getName] up [expr {($pitch - $off) / double($dbu)}] um onto the M4 tracks"
  }
  $inst setPlacementStatus FIRM
}

# scan flops in place of plain ones before rows and grid
source [file dirname [info script]]/scan.tcl
scan_swap_flops

# rows cut around the macros, taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pdn.tcl

# codeword tracks
# The bus crosses the die on M6 over the SRAM row. Its tracks avoid every M6
# shape of the grid, the straps and the landings of the M5 to M8 stacks, so
# that each bit runs straight from edge to edge. Any M6 track that such a
# shape or its spacing touches anywhere along the row is left to other nets.
set table_top [expr {$table_y + $table_height}]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [$block findTrackGrid $m6]
set m6_y0 [lindex [$m6_tracks getGridY] 0]
set m6_pitch [expr {[lindex [$m6_tracks getGridY] 1] - $m6_y0}]
set m6_half [expr {[$m6 getWidth] / 2}]
set row_low [expr {round($table_y * $dbu)}]
set row_high [expr {round($table_top * $dbu)}]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        set shapes {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m6} {
            lappend shapes [list [expr {[$shape yMin] + $via_y}] [expr {[$shape yMax] + $via_y}] \
              [expr {min([$shape dx], [$shape dy])}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m6} {
        set shapes [list [list [$box yMin] [$box yMax] [expr {min([$box dx], [$box dy])}]]]
      } else {
        continue
      }
      foreach shape $shapes {
        lassign $shape low high width
        if {$high < $row_low - $dbu || $low > $row_high + $dbu} continue
        set spacing [$m6 getSpacing $width 0]
        lappend blocked [list [expr {$low - $spacing - $m6_half}] [expr {$high + $spacing + $m6_half}]]
      }
    }
  }
}
set free {}
set track [expr {$m6_y0 + (($row_low - $m6_y0) / $m6_pitch + 1) * $m6_pitch}]
for {} {$track + $m6_half < $row_high} {incr track $m6_pitch} {
  set clear 1
  foreach band $blocked {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $track
  }
}

# codeword pins for abutment
# Each bit's west and east pins share one track, in bit order from the bottom
# with the valid on top, so that slices placed side by side meet pin to pin.
# The bits take every second or third clear track, spread over the row.
set codeword {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend codeword "data\[$bit\]"
}
lappend codeword valid
set count [llength $codeword]
if {[llength $free] < 2 * $count} {
  error "floorplan: [llength $free] clear M6 tracks over the SRAM row for $count codeword bits"
}
set pin_depth 0.070
set pin_height [expr {2 * $m6_half / double($dbu)}]
set index 0
foreach name $codeword {
  set y [expr {[lindex $free [expr {$index * [llength $free] / $count}]] / double($dbu)}]
  place_pin -pin_name pass_west_$name -layer M6 -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_height]
  place_pin -pin_name pass_east_$name -layer M6 -location [list [expr {$die_width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_height]
  incr index
}
puts "floorplan: [llength $free] clear M6 tracks over the SRAM row, $count codeword bits on them"

# pins of the released abstract
# The top level has placed and routed to the abstract of release 1.1, so
# every other signal pin keeps its shape and layer from views/smd_slice.lef,
# which the sign-off's rebuilt check holds equal to the abstract just built.
# That release placed them by lane, over each lane's pair and column, with the
# handshakes, clock, reset and scan in the middle of their edges.
set abstract [open [file dirname [info script]]/../views/smd_slice.lef]
set pin ""
set placed 0
foreach line [split [read $abstract] \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^\s+USE (POWER|GROUND)} $line]} {
    set pin ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {![string match pass_* $pin] && $pin ne "clk"} {
      # the shape as it stands, since place_pin rounds an odd size's centre
      set bterm [$block findBTerm $pin]
      foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
        [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
    set pin ""
  }
}
close $abstract
puts "floorplan: $placed pins from the released abstract"

# The die's middle falls between two M5 tracks, and a pin off the tracks is a
# router marker that no routing mends, so the clock takes the nearest track.
set middle [expr {$die_width / 2}]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x0 [expr {[lindex [$tracks getGridX] 0] / double($dbu)}]
set pitch [expr {[lindex [$tracks getGridX] 1] / double($dbu) - $track_x0}]
set clock_x [expr {$track_x0 + round(($middle - $track_x0) / $pitch) * $pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}

# codeword stages in their edge columns
# the regions are inclusive, so repair buffers on these nets may join them
proc column_region {name x0 y0 x1 y1 cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      $region addInst [$block findInst [get_full_name $cell]]
    }
  }
  puts "floorplan: [llength [$region getRegionInsts]] cells in $name"
}

# one driver for each bit that crosses the die
# The run between the columns is about 230 um of M6 over the SRAM row, with one
# repeater in the middle gap that the route stage adds. Repair must not buffer it
# elsewhere, where repeaters would need the SRAM pins' M4 and M5 tracks. An
# INVx4 drives the 115 um to the repeater within a cycle with room to spare, so
# the INVx8 of release 1.1 only cost power.
set stage_one [get_fanout -from [get_ports {pass_west_data*}] -endpoints_only -only_cells]
set bus_drivers {}
foreach flop $stage_one {
  foreach cell [get_fanout -from [get_pins -of_objects $flop -filter "direction == output"] -levels 1 -only_cells] {
    if {[string match INV* [get_property $cell ref_name]]} {
      replace_cell $cell INVx4_ASAP7_75t_L
      set_dont_touch $cell
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend bus_drivers $cell
    }
  }
}
if {[llength $bus_drivers] != [llength $stage_one]} {
  error "floorplan: [llength $bus_drivers] bus drivers for [llength $stage_one] stage one registers"
}

column_region pass_west $core_x0 $table_y [expr {$core_x0 + $column}] $table_top \
  [concat [get_fanout -from [get_ports {pass_west_*}] -only_cells] $bus_drivers]
column_region pass_east [expr {$core_x1 - $column}] $table_y $core_x1 $table_top \
  [get_fanin -to [get_ports {pass_east_*}] -only_cells]

file mkdir $::env(RESULTS_DIR)/floorplan
write_db $::env(RESULTS_DIR)/floorplan/smd_slice.odb
write_def $::env(RESULTS_DIR)/floorplan/smd_slice.def
