# Static drop of each supply net on a routed layout, with the instance power
# of a sign-off run, for finding where the drop builds up. IR_IDEAL names
# layers whose resistance is taken as nearly zero, so that the drop that they
# carry shows as the difference to a run without it.

# abstracts and wire resistance only: with the timing corners loaded, the
# solver takes the slow corner's wire values and gives a drop many times
# sign-off's
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
set_cmd_units -time ns -capacitance pF -current mA -voltage V -resistance kOhm -distance um -power mW

read_def $::env(IR_DEF)

# the platform's layer and via resistance; its wire estimates need a library
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[string match "set_layer_rc *" $line]} {
    {*}$line
  }
}
close $channel
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The platform gives M8 and M9 no wire resistance of their own. Sign-off then
# takes them at M7's sheet resistance, and so does this analysis, so that
# the figures compare.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
# The solver takes a layer's resistance from set_layer_rc where it was given,
# and from the database only where not.
foreach layer $ideal {
  [$tech findLayer $layer] setResistance 1e-6
  if {[[$tech findLayer $layer] getType] eq "CUT"} {
    set_layer_rc -via $layer -resistance 1e-9
  } else {
    set_layer_rc -layer $layer -resistance 1e-9
  }
}

# instance power, in watts, from a sign-off power table
set channel [open $::env(IR_POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "ir_map: $::env(IR_POWER) is not a power table: $header"
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
set total 0.0
set missing 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master internal switching leakage watts
  if {![dict exists $by_name $name]} {
    incr missing
    continue
  }
  psm::set_inst_power [dict get $by_name $name] $scene $watts
  set total [expr {$total + $watts}]
}
close $channel
if {$missing} {
  error "ir_map: $missing instances of the power table are not in the layout"
}
puts [format "ir_map: %.3f mW on %d instances, ideal layers: %s" [expr {$total * 1e3}] \
  [llength [$block getInsts]] [expr {$ideal eq {} ? "none" : $ideal}]]

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(IR_OUT)
foreach net $::env(IR_NETS) {
  puts "ir_map: [clock format [clock seconds]] $net"
  analyze_power_grid -net $net -source_type $::env(IR_SOURCE) -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
