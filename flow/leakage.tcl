set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "leakage: corner $corner, not SS or FF"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# cells at the corner, every Vt
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# the SRAMs have a typical view only, so their leakage is the typical one at both corners
foreach lib [glob $lib_dir/fakeram*.lib] {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# every instance linked to a view
set insts [sta::network_leaf_instances]
foreach inst $insts {
  if {[$inst liberty_cell] eq "NULL"} {
    error "leakage: no $corner view of [get_property $inst ref_name] ([get_full_name $inst])"
  }
}

# No activity is set, so OpenSTA propagates its default input duty of 0.5
# through the cells. It weights each conditional leakage state by the product
# of its pins' duties, the output's included, so a cell's weights add up to
# less than one and its figure falls below the Liberty state average.
set channel [open $::env(OUT) w]
puts $channel "# corner $corner, netlist $::env(NETLIST)"
puts $channel "# states from no activity, input duty [lindex [get_property [lindex [get_ports *] 0] activity] 1] propagated through the cells"
puts $channel "instance\tcell\tleakage_w"
set total 0.0
set srams {}
foreach inst $insts {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell] && $cell ni $srams} {
    lappend srams $cell
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  puts $channel "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$leakage"
  set total [expr {$total + $leakage}]
}
puts $channel "# SRAMs [join $srams {, }] at their typical leakage, the only view of them"
close $channel
puts [format "leakage: %d instances, %.4f mW at %s" [llength $insts] [expr {$total * 1e3}] $corner]
