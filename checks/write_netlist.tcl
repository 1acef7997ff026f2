source [file dirname [info script]]/read_layout.tcl

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "netlist of $layout: $::env(CHECK_NETLIST)"
