# The codeword bus: each bit's net from its strong driver in the west column
# to its stage 2 register in the east column, left without repeaters.
proc codeword_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] != 512} {
    error "codeword: [llength $nets] nets, not 512"
  }
  return $nets
}
