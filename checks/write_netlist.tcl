source [file dirname [info script]]/read_layout.tcl

# Fill, decap, tap and end cells carry no logic, and the kit has no model of
# some of them (DECAPx2b), so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist of $layout: $::env(CHECK_NETLIST)"
