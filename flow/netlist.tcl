read_db $::env(NETLIST_DB)

# taps, fillers, decaps and end caps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
