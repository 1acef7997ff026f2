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

global_placement -timing_driven -incremental -density 0.6

# codeword port buffers into their columns
# The placer leaves these new cells outside the column regions, up to 85 um
# from their pins and registers. Each goes to its pin's height in the column.
set block [ord::get_db_block]
foreach {side pattern} {west pass_west_* east pass_east_*} {
  set region [$block findRegion pass_$side]
  set box [lindex [$region getBoundaries] 0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getRegion] ne "NULL"} continue
      $inst setLocation $middle [expr {max([$box yMin], min([$box yMax] - 270, $pin_y))}]
      $region addInst $inst
      incr count
    }
  }
  puts "place: $count port buffers into pass_$side"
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

# the scan enable fans out to every flop, so its tree is built here too
estimate_parasitics -placement
repair_design -case_ports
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
