source [file dirname [info script]]/setup.tcl

read_db $::env(RESULTS_DIR)/floorplan/smd_slice.odb
read_sdc $::env(SDC_FILE)

# a first placement gives the scan chains their order
global_placement -timing_driven -density 0.6
source [file dirname [info script]]/scan.tcl
scan_stitch_chains 16

# port buffers, and one on scan_enable, which buffer_ports passes over under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports scan_enable]] \
  -buffer_name scan_enable_port -net_name scan_enable_buffered

# Routability drives the second placement too: at 666 ps the repairs crowd the
# north band's middle, where label_in, rx_bits_out and llr_out meet, and
# global routing there asked for more than its reserved tracks.
global_placement -timing_driven -routability_driven -incremental -density 0.6

# cells on a codeword bit's path: downstream the port buffer, the stage register
# and the bus driver after it, upstream back to the stage register
proc codeword_cells {net direction levels} {
  set cells {}
  for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "down" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
          && ($level < 2 ? ![string match ICG* $master] : [string match INV* $master])} {
        lappend cells $inst
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set next [$output getNet]
      } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
        lappend cells $inst
        set input [lindex [lmap pin [$inst getITerms] {
          expr {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A D} ? $pin : [continue]}}] 0]
        set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
      }
    }
    if {[llength $cells] && [string match SDFH* [[[lindex $cells end] getMaster] getName]] && $direction eq "up"} break
    set net $next
  }
  return $cells
}

# codeword cells onto their tracks
# The placer leaves the port buffers outside the column regions, up to 85 um
# from their pins and registers, and the stage registers anywhere in their
# column. Each bit's port buffer, stage register and bus driver go to the row
# that holds its pin's M6 track, so that the bus climbs straight onto it. The
# bus drivers and the stage 2 registers are fixed there, before the tree and
# the hold buffers fill the columns and the legalizer moves them a row.
source [file dirname [info script]]/codeword.tcl
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y0 [[$block getCoreArea] yMin]
foreach {side pattern} {west pass_west_* east pass_east_*} {
  set region [$block findRegion pass_$side]
  set box [lindex [$region getBoundaries] 0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffers 0
  set moved 0
  set fixed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set row [expr {$row_y0 + round(($pin_y - $row_y0 - $row_height / 2.0) / $row_height) * $row_height}]
    set row [expr {max([$box yMin], min([$box yMax] - $row_height, $row))}]
    set cells [codeword_cells [$bterm getNet] [expr {$side eq "west" ? "down" : "up"}] 3]
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {($side eq "west" && [string match INV* $master]) || ($side eq "east" && [string match SDFH* $master])} {
        codeword_row_place $inst $row [$box xMin] [$box xMax]
        incr fixed
      } elseif {[$inst getRegion] eq "NULL"} {
        $inst setLocation $middle $row
        $region addInst $inst
        incr buffers
      } else {
        $inst setLocation [lindex [$inst getLocation] 0] $row
        incr moved
      }
    }
  }
  puts "place: $buffers port buffers into pass_$side, $moved column cells onto their tracks' rows, $fixed fixed there"
}

# The east stage's clock gates follow the valid that enables them, 20 um off
# their column; they go to the middle of their registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set regions {}
  set heights {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend regions [[$iterm getInst] getRegion]
      lappend heights [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  set region [lindex $regions 0]
  if {$region eq "NULL" || [llength [lsort -unique $regions]] != 1} continue
  set box [lindex [$region getBoundaries] 0]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  $region addInst $inst
  puts "place: [$inst getName] into [$region getName]"
}

# spare clusters go in only now, since the chains take every scan flop
source [file dirname [info script]]/spares.tcl

# the scan enable fans out to every flop, so its tree is built here too
# Repair passes over nets that case analysis holds constant, so the case on
# scan_enable is lifted while the design is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup

detailed_placement
improve_placement
check_placement

global_connect
file mkdir $::env(RESULTS_DIR)/place
write_db $::env(RESULTS_DIR)/place/smd_slice.odb
write_def $::env(RESULTS_DIR)/place/smd_slice.def

estimate_parasitics -placement
set stage placed
source [file dirname [info script]]/reports.tcl
