# a view with its own head: the tool's leading comment lines give way to these,
# and to the lines of a preamble
proc write_view {source target opener closer lines {preamble {}}} {
  set channel [open $source]
  set body [split [read $channel] \n]
  close $channel
  while {[llength $body] && [string match "$opener*" [string trimleft [lindex $body 0]]]} {
    set body [lrange $body 1 end]
  }
  set channel [open $target w]
  foreach line $lines {
    puts $channel "$opener $line$closer"
  }
  foreach line $preamble {
    puts $channel $line
  }
  puts -nonewline $channel [join $body \n]
  close $channel
}
