# the flow's libraries and wire settings, then the layout
# openroad refuses set_wire_rc and set_dont_use until a design is linked, so
# the setup's calls are held here and made once the DEF is read
set held_calls {}
foreach command {set_wire_rc set_dont_use} {
  rename $command ${command}_linked
  proc $command {args} "lappend ::held_calls \[list $command {*}\$args\]"
}
source flow/setup.tcl
foreach command {set_wire_rc set_dont_use} {
  rename $command {}
  rename ${command}_linked $command
}

set layout $::env(CHECK_DEF)
if {![file readable $layout]} {
  error "no layout at $layout"
}
read_def $layout
foreach call $held_calls {
  {*}$call
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
