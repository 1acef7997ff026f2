# The shell recursion must keep 15 ps of setup slack after routing, for late
# ECOs, on its three paths: into the operand registers (read half and dispatch
# path) and into the table and the context registers (decision half). Repair
# sees their ends against a clock 15 ps less certain, and the reports
# afterwards against the constraints alone.
set recursion_margin_ps 15

proc recursion_clock_pins {} {
  set cells [get_cells -quiet {g_shell*.u_shell_engine.u_table.u_macro g_shell*.u_shell_engine.g_context*
    g_shell*.u_shell_engine.context_* g_shell*.u_shell_engine.g_context*.u_*_gate.u_cell
    g_shell*.u_shell_engine.u_table.u_clock_gate.u_cell g_shell*.u_shell_engine.operand_*
    g_shell*.u_shell_engine.u_operand_gate.u_cell}]
  set pins [get_pins -quiet -of_objects $cells -filter "is_clock"]
  if {[llength $pins] == 0} {
    error "margins: no clock pins at the recursion's ends"
  }
  return $pins
}

proc recursion_margin_on {} {
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $text -> uncertainty]} {
    error "margins: no setup uncertainty of clk in $::env(SDC_FILE)"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $::recursion_margin_ps}] [recursion_clock_pins]
}

proc recursion_margin_off {} {
  unset_clock_uncertainty -setup [recursion_clock_pins]
}
