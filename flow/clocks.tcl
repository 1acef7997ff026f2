# rising arrival at a clock pin, early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# mean of the midpoints between early and late arrival, as sign-off takes it
proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times [clock_arrival $pin $corner]
    if {$times eq ""} continue
    set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

# count, earliest, mean and latest arrival of a group, and the spread of the
# midpoints; the last column is the farthest midpoint from the given mean
proc group_line {channel label pins corner reference} {
  set early_min ""
  set late_max ""
  set middles {}
  foreach pin $pins {
    set times [clock_arrival $pin $corner]
    if {$times eq ""} continue
    lassign $times early late
    lappend middles [expr {($early + $late) / 2}]
    if {$early_min eq "" || $early < $early_min} { set early_min $early }
    if {$late_max eq "" || $late > $late_max} { set late_max $late }
  }
  if {![llength $middles]} {
    puts $channel [format "%-34s %-5s no clocked pins" $label $corner]
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set offset [expr {$reference eq "" ? "" : [format %+7.1f [expr {max(abs($low - $reference), abs($high - $reference))}]]}]
  puts $channel [format "%-34s %-5s %6d %8.1f %8.1f %8.1f %7.1f %8s" \
    $label $corner [llength $middles] $early_min $mean $late_max [expr {$high - $low}] $offset]
  return $mean
}

# arrival by group: engines and lanes with their SRAMs, port registers by edge
proc report_clock_groups {file} {
  set channel [open $file w]
  puts $channel "rising clock arrival in ps at register and SRAM clock pins, early and late, derates included"
  puts $channel "spread: range of (early + late) / 2 in the group; from mean: farthest such midpoint from the mean of all registers"
  puts $channel ""
  puts $channel [format "%-34s %-5s %6s %8s %8s %8s %7s %8s" group corner pins earliest mean latest spread "from mean"]
  set all_pins [register_clock_pins [all_registers -edge_triggered]]
  foreach corner {slow fast} {
    set means($corner) [group_line $channel "all registers" $all_pins $corner ""]
  }

  for {set e 0} {$e < 4} {incr e} {
    foreach {unit sram} {
      g_shell u_shell_engine.u_table.u_macro
      g_inverse u_inverse_engine.u_table.u_macro
      g_inverse u_inverse_lane.u_table.u_macro
      g_symbol u_symbol_lane.u_codebook.u_macro
    } {
      set owner "${unit}\[$e\].[lindex [split $sram .] 0]"
      set pins [register_clock_pins [get_cells -quiet "$owner.*"]]
      set sram_pin [get_pins "${unit}\[$e\].$sram/clk"]
      foreach corner {slow fast} {
        group_line $channel $owner $pins $corner $means($corner)
        group_line $channel "  SRAM clock pin" $sram_pin $corner $means($corner)
      }
    }
  }

  puts $channel ""
  foreach {edge ports} {
    north {fec_*}
    south {dsp_* rst_n}
    west {pass_west_*}
    east {pass_east_*}
  } {
    set cells [concat [get_fanout -from [get_ports $ports] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]]
    set pins [register_clock_pins [lsort -unique $cells]]
    foreach corner {slow fast} {
      group_line $channel "$edge port registers" $pins $corner $means($corner)
    }
  }
  close $channel
}

proc report_clock_skew_file {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel "corner $corner"
    foreach command {{report_clock_skew -setup} {report_clock_skew -hold} report_clock_latency} {
      with_output_to_variable text [list {*}$command -scenes $corner -digits 1]
      puts $channel $text
    }
  }
  close $channel
}

