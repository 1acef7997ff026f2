set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
set periods [expr {[info exists ::env(GRADE_PERIODS)] ? $::env(GRADE_PERIODS) : "709 666"}]
set script [file normalize [info script]]
set session [expr {[info exists ::env(ABUTMENT_SESSION)] ? $::env(ABUTMENT_SESSION) : ""}]
set tolerance 5.0
set failed 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failed
}

proc finish {} {
  if {$::failed} {
    puts "abutment timing: $::failed faults"
    puts "check: FAIL"
    exit 1
  }
  puts "check: PASS"
  exit 0
}

# settings
foreach name {CHECK_DIR ABUTMENT_BOUND_PS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
if {$failed} {
  finish
}
set work_dir $::env(CHECK_DIR)/abutment
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
if {![string is integer -strict $::env(ABUTMENT_BOUND_PS)]} {
  fail "ABUTMENT_BOUND_PS must be an integer number of tenths of a ps, not '$::env(ABUTMENT_BOUND_PS)'"
}
if {[llength $periods] == 0 || [lsearch -not [lmap period $periods {string is double -strict $period}] 1] >= 0} {
  fail "GRADE_PERIODS must list clock periods in ps, not '$periods'"
}
if {$failed} {
  finish
}
set bound [expr {$::env(ABUTMENT_BOUND_PS) / 10.0}]
set offsets [list 0.0 $bound]
file mkdir $work_dir

# inputs
set inputs [list $views_dir/smd_slice.v $views_dir/smd_slice_maxrc.spef $views_dir/smd_slice_minrc.spef \
  $views_dir/smd_slice_SS.lib $views_dir/smd_slice_FF.lib $views_dir/smd_slice.lef \
  $platform_dir/lef/asap7_tech_1x_201209.lef $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]
foreach tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend inputs $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
    }
  }
  foreach vt {LVT SLVT RVT} {
    lappend inputs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
foreach name $inputs {
  if {![file readable $name]} {
    fail "no $name"
  }
}
if {$failed} {
  finish
}

# ports of the block, one entry per bit
set channel [open $views_dir/smd_slice.v]
set netlist [read $channel]
close $channel
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} \
    $netlist] {
  dict set ports $name [list $direction $range]
}
unset netlist
set bits {}
dict for {name port} $ports {
  lassign $port direction range
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  } else {
    dict set bits $name $direction
  }
}

# A copy's port bit reaches the top on a net of this name. The seam nets join
# the west copy's pass_east_* to the east copy's pass_west_*.
proc top_net {side bit} {
  if {$bit eq "clk"} {
    return clk_$side
  }
  if {($side eq "west" && [regexp {^pass_east_(.*)$} $bit -> rest])
      || ($side eq "east" && [regexp {^pass_west_(.*)$} $bit -> rest])} {
    return seam_$rest
  }
  return ${side}_$bit
}

# seam pins, in pairs of equal bits
set seam_nets {}
dict for {bit direction} $bits {
  if {[regexp {^pass_east_(.*)$} $bit -> rest]} {
    if {$direction ne "output" || ![dict exists $bits pass_west_$rest] || [dict get $bits pass_west_$rest] ne "input"} {
      fail "$bit has no input pass_west_$rest to abut"
    }
    lappend seam_nets [top_net west $bit]
  }
}
set seam_nets [lsort -dictionary $seam_nets]
if {[llength $seam_nets] < 513} {
  fail "[llength $seam_nets] seam pins in $views_dir/smd_slice.v, 513 expected"
}
if {$failed} {
  finish
}

# The top's SPEF from the block's: the copies' indices and node ids get a
# trailing 0 (west) or 1 (east), names the instance path, and the port nets
# the top's net names. Each seam net is joined from the west copy's
# pass_east_* net and the east copy's pass_west_* net, whose port nodes, which
# touch, become node 1 of the joined net.
proc top_parasitics {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set map_at [string first "\n*NAME_MAP" $text]
  set ports_at [string first "\n*PORTS" $text]
  set body_at [string first "\n*D_NET " $text]
  if {$map_at < 0 || $ports_at < $map_at || $body_at < $ports_at} {
    error "abutment: $source has no name map, ports and nets in this order"
  }
  set header [string range $text 0 $map_at]
  regsub -line {^\*DESIGN .*$} $header {*DESIGN "abutment_top"} header
  set names [split [string range $text $map_at+1 $ports_at] \n]
  set port_lines [split [string range $text $ports_at+1 $body_at] \n]
  set body [string range $text $body_at+1 end]
  unset text

  # name map
  set out [open $target w]
  puts -nonewline $out $header
  puts $out "*NAME_MAP"
  set seam_index {}
  set junction {}
  foreach {side digit} {west 0 east 1} {
    foreach line $names {
      if {![regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        continue
      }
      if {[dict exists $::bits $name]} {
        dict set junction $side $name "*$index$digit:1"
        set name [top_net $side $name]
        if {[string match seam_* $name]} {
          dict set seam_index $index$digit $name
        }
      } else {
        set name u_$side/$name
      }
      puts $out "*$index$digit $name"
    }
  }

  # ports
  puts $out "\n*PORTS"
  foreach side {west east} {
    foreach line $port_lines {
      if {![regexp {^(\S+) ([IOB])$} $line -> name direction]} {
        continue
      }
      set name [top_net $side $name]
      if {![string match seam_* $name]} {
        puts $out "$name $direction"
      }
    }
  }
  puts $out ""

  # nets; a bare lower case token is a port node
  if {[regexp {\*\d+:[01]\s} $body]} {
    error "abutment: $source has node ids 0 or 1, which the seam's joined nodes need"
  }
  set seam_blocks {}
  foreach {side digit} {west 0 east 1} {
    regsub -all {\*(\d+):(\d+)(?=\s)} $body "@\\1$digit:\\2$digit" text
    regsub -all {\*(\d+)} $text "*\\1$digit" text
    regsub -all {(\s)([a-z]\w*(?:\[\d+\])?)(?=\s)} [string map {@ *} $text] {\1#\2#} text
    set pieces {}
    set odd 0
    foreach piece [split $text #] {
      if {$odd && [dict exists $::bits $piece]} {
        set net [top_net $side $piece]
        set piece [expr {[string match seam_* $net] ? [dict get $junction $side $piece] : $net}]
      }
      lappend pieces $piece
      set odd [expr {!$odd}]
    }
    set text [join $pieces ""]
    unset pieces
    foreach net [split [string map [list "\n*D_NET " "\n\x01*D_NET "] $text] \x01] {
      if {![regexp {^\*D_NET \*(\d+) } $net -> index]} {
        error "abutment: unparsed net in $source: [string range $net 0 80]"
      }
      if {[dict exists $seam_index $index]} {
        dict set seam_blocks [dict get $seam_index $index] $side $net
      } else {
        puts -nonewline $out $net
      }
    }
  }

  # seam nets
  dict for {net sides} $seam_blocks {
    if {[dict size $sides] != 2} {
      error "abutment: seam net $net found on one side only in $source"
    }
    regexp {^\*D_NET (\*\d+) (\S+)} [dict get $sides west] -> west_name west_total
    regexp {^\*D_NET (\*\d+) (\S+)} [dict get $sides east] -> east_name east_total
    set east [string map [list "$east_name:" "$west_name:"] [dict get $sides east]]
    set node "$west_name:1"
    set node_cap 0.0
    set connections {}
    set caps {}
    set resistors {}
    foreach block [list [dict get $sides west] $east] {
      set section ""
      foreach line [split $block \n] {
        set line [string trim $line]
        if {$line in {*CONN *CAP *RES}} {
          set section $line
        } elseif {$line eq "" || $line eq "*END" || [string match {\*D_NET *} $line]} {
          continue
        } elseif {$section eq "*CONN"} {
          if {![string match {\*P *} $line]} {
            lappend connections $line
          }
        } elseif {$section eq "*CAP"} {
          set fields [lrange $line 1 end]
          if {[llength $fields] == 2 && [lindex $fields 0] eq $node} {
            set node_cap [expr {$node_cap + [lindex $fields 1]}]
          } else {
            lappend caps $fields
          }
        } elseif {$section eq "*RES"} {
          lappend resistors [lrange $line 1 end]
        } else {
          error "abutment: unparsed line of seam net $net in $source: $line"
        }
      }
    }
    puts $out "*D_NET $west_name [expr {$west_total + $east_total}]"
    puts $out "*CONN\n[join $connections \n]"
    puts $out "*CAP\n1 $node $node_cap"
    set count 1
    foreach fields $caps {
      puts $out "[incr count] [join $fields]"
    }
    puts $out "*RES"
    set count 0
    foreach fields $resistors {
      puts $out "[incr count] [join $fields]"
    }
    puts $out "*END\n"
  }
  close $out
}

proc sdc_file {period offset} {
  return $::work_dir/abutment_${period}_[format %.1f $offset].sdc
}

# seam timing of one method at one corner, in a session of its own
if {$session ne ""} {
  set session_start [clock seconds]
  lassign [split $session _] method tag

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_256x32.lef

  # The model goes first and the SRAM libraries after it, so that the
  # session keeps the model's ps and fF.
  if {$method eq "model"} {
    read_lef $views_dir/smd_slice.lef
    read_liberty $views_dir/smd_slice_$tag.lib
  } else {
    foreach vt {LVT SLVT} {
      foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
      }
      read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_256x32.lib

  if {$method eq "flat"} {
    read_verilog $views_dir/smd_slice.v
  }
  read_verilog $work_dir/abutment_top.v
  link_design abutment_top

  # OpenROAD links the copies flat, so read_spef -path finds no instance
  # u_west; a linked hierarchy (link_design -hier) drops every port net,
  # the seam and the clock roots among them. The top's SPEF is therefore
  # written from the block's own, both copies under their instance names
  # and each seam net joined at the abutted pins.
  if {$method eq "flat"} {
    set spef $work_dir/abutment_top_$tag.spef
    top_parasitics $views_dir/smd_slice_[dict get {SS maxrc FF minrc} $tag].spef $spef
    puts "abutment: top parasitics written, [expr {[clock seconds] - $session_start}] s"
    read_spef $spef
    file delete $spef
  }
  puts "abutment: $session read, [expr {[clock seconds] - $session_start}] s"

  set results {}
  if {$method eq "flat"} {
    with_output_to_variable text {report_parasitic_annotation}
    if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      lappend results [list annotation $unannotated $partial]
    }
    set annotated 0
    foreach net [concat $seam_nets clk_west clk_east] {
      with_output_to_variable text [list report_net -digits 4 $net]
      if {[regexp {Wire capacitance: ([0-9.]+)} $text -> wire] && $wire > 0} {
        incr annotated
      }
    }
    lappend results [list wired $annotated]
  }

  # the seam's load pins in the east copy
  set loads {}
  foreach net $seam_nets {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == input"] {
      if {[string match u_east/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    dict set loads $net $pins
  }

  set check [dict get {SS setup FF hold} $tag]
  set delay [dict get {setup max hold min} $check]
  set paths_report [open $work_dir/${session}_paths.rpt w]
  foreach period $periods {
    foreach offset $offsets {
      if {[llength [all_clocks]]} {
        delete_clock [all_clocks]
      }
      read_sdc [sdc_file $period $offset]

      set worst [find_timing_paths -from [get_clocks clk_west] -to [get_clocks clk_east] -path_delay $delay \
        -group_path_count 1]
      if {[llength $worst]} {
        set path [lindex $worst 0]
        lappend results [list worst $check $period $offset [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      puts "abutment: $session timed at $period ps, offset $offset ps, [expr {[clock seconds] - $session_start}] s"
      if {$offset != 0} {
        continue
      }

      # worst slack of each seam bit over the paths through it
      dict for {net pins} $loads {
        set slacks [lmap pin $pins {get_property $pin slack_$delay}]
        set slacks [lsearch -all -inline -not -regexp $slacks {INF|e\+(1|2|3)\d}]
        if {[llength $slacks]} {
          lappend results [list bit $check $period $net [tcl::mathfunc::min {*}$slacks]]
        }
      }
      with_output_to_variable text [list report_checks -from [get_clocks clk_west] -to [get_clocks clk_east] \
        -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2]
      puts $paths_report "$method $tag, period $period ps, east offset 0 ps\n$text"
    }
  }
  close $paths_report

  set channel [open $work_dir/$session.part w]
  foreach row $results {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $work_dir/$session.part $work_dir/$session.tsv
  exit 0
}

# top netlist: two copies side by side, every port off the seam on a top port
# of its own
set declarations {"  input clk_west;" "  input clk_east;" "  wire \[511:0\] seam_data;" "  wire seam_valid;"}
set top_ports {clk_west clk_east}
set instances {}
foreach side {west east} {
  set connections {}
  dict for {name port} $ports {
    lassign $port direction range
    set net [top_net $side $name]
    if {$name ne "clk" && ![string match seam_* $net]} {
      lappend top_ports $net
      lappend declarations "  $direction $range $net;"
    }
    lappend connections ".$name\($net\)"
  }
  lappend instances "  smd_slice u_$side ([join $connections {, }]);"
}
set channel [open $work_dir/abutment_top.v w]
puts $channel "module abutment_top ([join $top_ports {, }]);"
puts $channel [join [concat $declarations $instances] \n]
puts $channel "endmodule"
close $channel

# top SDC at each grade and east clock offset
foreach period $periods {
  foreach offset $offsets {
    set east_rise [expr {$offset < 0 ? $period + $offset : $offset}]
    set channel [open [sdc_file $period $offset] w]
    puts $channel "set_units -time ps -capacitance fF"
    puts $channel ""
    puts $channel "# clocks, the east one $offset ps later"
    puts $channel "create_clock -name clk_west -period $period \[get_ports clk_west\]"
    set east_fall [expr {$east_rise + $period / 2.0}]
    puts $channel "create_clock -name clk_east -period $period -waveform {$east_rise $east_fall} \[get_ports clk_east\]"
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel "set_clock_uncertainty -setup 21 \[all_clocks\]"
    puts $channel "set_clock_uncertainty -hold 8 \[all_clocks\]"
    if {$offset > 0} {
      puts $channel ""
      puts $channel "# By default setup would be checked at the east edge only $offset ps after launch."
      puts $channel "# It moves one east edge later, and hold stays at the offset edge."
      puts $channel "set_multicycle_path -setup 2 -from \[get_clocks clk_west\] -to \[get_clocks clk_east\]"
    }
    puts $channel ""
    puts $channel "# mode func"
    puts $channel "set_case_analysis 0 \[get_ports {west_scan_enable east_scan_enable}\]"
    puts $channel ""
    puts $channel "# variation"
    puts $channel "set_timing_derate -early 0.95 -cell_delay"
    puts $channel "set_timing_derate -late 1.05 -cell_delay"
    puts $channel "set_timing_derate -early 0.95 -net_delay"
    puts $channel "set_timing_derate -late 1.05 -net_delay"
    puts $channel "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}\]"
    puts $channel "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}\]"
    close $channel
  }
}

# Each method and corner is timed in a session of its own, two at a time.
proc session_output {session channel log} {
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
      dict set ::session_faults $session [lindex [split [string trim $message] \n] end]
    }
    close $log
    incr ::sessions_running -1
  }
}

set session_limit [expr {[info exists ::env(ABUTMENT_TIMEOUT_S)] ? $::env(ABUTMENT_TIMEOUT_S) : 1500}]
set session_faults {}
set started [clock seconds]
foreach pair {{flat_SS flat_FF} {model_SS model_FF}} {
  set sessions_running 0
  set channels {}
  foreach name $pair {
    file delete $work_dir/$name.tsv
    set ::env(ABUTMENT_SESSION) $name
    set channel [open [list | openroad -no_init -no_splash -threads 2 -exit $script 2>@1]]
    unset ::env(ABUTMENT_SESSION)
    fconfigure $channel -blocking 0
    set log [open $work_dir/$name.log w]
    fileevent $channel readable [list session_output $name $channel $log]
    dict set channels $name [list $channel $log]
    incr sessions_running
  }
  set timer [after [expr {$session_limit * 1000}] {set ::sessions_running timeout}]
  while {$sessions_running ne "timeout" && $sessions_running > 0} {
    vwait ::sessions_running
  }
  after cancel $timer
  if {$sessions_running eq "timeout"} {
    dict for {name open_channels} $channels {
      lassign $open_channels channel log
      if {[catch {fileevent $channel readable}]} {
        continue
      }
      fileevent $channel readable {}
      dict set session_faults $name "no result after $session_limit s"
      foreach process [pid $channel] {
        catch {exec kill $process}
      }
      catch {close $channel}
      close $log
    }
  }
  puts "sessions [join $pair {, }]: [expr {[clock seconds] - $started}] s since start"
}

# results
set worst {}
set slacks {}
foreach session {flat_SS flat_FF model_SS model_FF} {
  lassign [split $session _] method tag
  if {[dict exists $session_faults $session]} {
    fail "session $session: [dict get $session_faults $session] (log $work_dir/$session.log)"
    continue
  }
  if {![file readable $work_dir/$session.tsv]} {
    fail "session $session left no results (log $work_dir/$session.log)"
    continue
  }
  set channel [open $work_dir/$session.tsv]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set seen {}
  foreach line $lines {
    set fields [split $line \t]
    dict incr seen [lindex $fields 0]
    switch -- [lindex $fields 0] {
      worst {
        lassign $fields kind check period offset slack start end
        dict set worst $method $check $period $offset [list $slack $start $end]
      }
      bit {
        lassign $fields kind check period net slack
        dict set slacks $method $check $period $net $slack
      }
      annotation {
        lassign $fields kind unannotated partial
        puts "parasitics at $tag: $unannotated drivers unannotated (floating outputs of both copies, as in the block\
          alone), $partial partly annotated"
        if {$partial != 0} {
          fail "$partial partly annotated drivers in the top's parasitics at $tag"
        }
      }
      wired {
        set wired [lindex $fields 1]
        if {$wired != [llength $seam_nets] + 2} {
          fail "$wired of [llength $seam_nets] seam nets and 2 clock nets have wire capacitance at $tag"
        }
      }
      default {
        fail "unparsed line in $session.tsv: $line"
      }
    }
  }
  if {$method eq "flat" && (![dict exists $seen annotation] || ![dict exists $seen wired])} {
    fail "session $session did not report its parasitic annotation"
  }
}
if {[dict size $session_faults]} {
  finish
}

# every seam bit timed at every corner and grade, and the offset applied as
# intended: hold falls and setup rises by the offset
set checks {hold FF setup SS}
set seam_count [llength $seam_nets]
foreach method {flat model} {
  foreach {check tag} $checks {
    foreach period $periods {
      foreach offset $offsets {
        if {![dict exists $worst $method $check $period $offset]} {
          fail "$method $check at $tag, $period ps, offset $offset ps: no seam path found"
        }
      }
      set found 0
      if {[dict exists $slacks $method $check $period]} {
        set found [dict size [dict get $slacks $method $check $period]]
      }
      if {$found < $seam_count} {
        fail "$method $check at $tag, $period ps: $found of $seam_count seam bits on a timed path"
        continue
      }
      if {![dict exists $worst $method $check $period 0.0] || ![dict exists $worst $method $check $period $bound]} {
        continue
      }
      set at_zero [lindex [dict get $worst $method $check $period 0.0] 0]
      set at_bound [lindex [dict get $worst $method $check $period $bound] 0]
      set bit_worst [tcl::mathfunc::min {*}[dict values [dict get $slacks $method $check $period]]]
      if {abs($bit_worst - $at_zero) > 0.01} {
        fail [format "%s %s at %s, %s ps: worst seam bit %.2f ps, worst seam path %.2f ps" $method $check $tag $period \
          $bit_worst $at_zero]
      }
      set expected [expr {$check eq "hold" ? $at_zero - $bound : $at_zero + $bound}]
      if {abs($at_bound - $expected) > 0.01} {
        fail [format "%s %s at %s, %s ps: %.2f ps at offset %.1f ps, %.2f ps expected from %.2f ps at offset 0" \
          $method $check $tag $period $at_bound $bound $expected $at_zero]
      }
    }
  }
}
if {$failed} {
  finish
}

# worst seam slack by both methods
puts ""
puts "worst seam slack at east clock offset 0"
puts [format "%-5s %-6s %6s %9s %9s %6s  %s" check corner period flat model diff "worst end point, flat / model"]
foreach {check tag} $checks {
  foreach period $periods {
    lassign [dict get $worst flat $check $period 0.0] flat_slack flat_start flat_end
    lassign [dict get $worst model $check $period 0.0] model_slack model_start model_end
    set difference [expr {$model_slack - $flat_slack}]
    puts [format "%-5s %-6s %6s %9.2f %9.2f %6.2f  %s / %s" $check $tag $period $flat_slack $model_slack $difference \
      $flat_end $model_end]
    if {abs($difference) > $tolerance} {
      fail [format "worst %s slack at %s, %s ps: models %.2f ps, flat %.2f ps, beyond %.1f ps" $check $tag $period \
        $model_slack $flat_slack $tolerance]
    }
  }
}

# worst 20 seam bits by either method
set table [open $work_dir/seam_bits.tsv w]
set columns {bit}
foreach {check tag} $checks {
  foreach period $periods {
    lappend columns ${check}_${tag}_${period}_flat ${check}_${tag}_${period}_model
  }
}
puts $table [join $columns \t]
foreach net $seam_nets {
  set row [list $net]
  foreach {check tag} $checks {
    foreach period $periods {
      lappend row [dict get $slacks flat $check $period $net] [dict get $slacks model $check $period $net]
    }
  }
  puts $table [join $row \t]
}
close $table

foreach {check tag} $checks {
  foreach period $periods {
    set flat_bits [dict get $slacks flat $check $period]
    set model_bits [dict get $slacks model $check $period]
    set ranked {}
    foreach bits [list $flat_bits $model_bits] {
      foreach {net slack} [lrange [lsort -real -stride 2 -index 1 $bits] 0 39] {
        dict set ranked $net [expr {min([dict get $flat_bits $net], [dict get $model_bits $net])}]
      }
    }
    puts ""
    puts "$check at $tag, $period ps: worst 20 seam bits by either method"
    puts [format "%-16s %9s %9s %6s" bit flat model diff]
    set over 0
    foreach {net slack} [lsort -real -stride 2 -index 1 $ranked] {
      set difference [expr {[dict get $model_bits $net] - [dict get $flat_bits $net]}]
      puts [format "%-16s %9.2f %9.2f %6.2f" $net [dict get $flat_bits $net] [dict get $model_bits $net] $difference]
      if {abs($difference) > $tolerance} {
        incr over
      }
    }
    set largest 0.0
    set largest_net ""
    dict for {net slack} $flat_bits {
      set difference [expr {[dict get $model_bits $net] - $slack}]
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set largest_net $net
      }
    }
    puts [format "largest difference over all %d bits: %.2f ps at %s" $seam_count $largest $largest_net]
    if {$over} {
      fail "$check at $tag, $period ps: $over of the worst seam bits differ by more than $tolerance ps"
    } else {
      puts "pass: $check at $tag, $period ps, worst seam bits within $tolerance ps"
    }
  }
}

# bounds: hold sets how much later the east clock may be, setup how much earlier
set first [lindex $periods 0]
set rows {}
puts ""
foreach method {flat model} {
  set hold_zero [lindex [dict get $worst $method hold $first 0.0] 0]
  dict set lag $method $hold_zero
  lappend rows [list $method FF hold all 0.0 $hold_zero $hold_zero timed]
  foreach period $periods {
    set hold_bound [lindex [dict get $worst $method hold $period $bound] 0]
    lappend rows [list $method FF hold $period $bound $hold_bound $hold_zero timed]
  }
  foreach period $periods {
    set setup_zero [lindex [dict get $worst $method setup $period 0.0] 0]
    set setup_bound [lindex [dict get $worst $method setup $period $bound] 0]
    lappend rows [list $method SS setup $period 0.0 $setup_zero $setup_zero timed]
    lappend rows [list $method SS setup $period $hold_zero [expr {$setup_zero + $hold_zero}] $setup_zero linear]
    lappend rows [list $method SS setup $period $bound $setup_bound $setup_zero timed]
  }
}
puts [format "hold bound D0, the most the east clock may trail: flat %.2f ps, models %.2f ps" [dict get $lag flat] \
  [dict get $lag model]]
foreach period $periods {
  set flat_setup [lindex [dict get $worst flat setup $period 0.0] 0]
  set model_setup [lindex [dict get $worst model setup $period 0.0] 0]
  puts [format "%s ps: setup bound, the most the east clock may lead: flat %.2f ps, models %.2f ps;\
    setup slack at D0: flat %.2f ps, models %.2f ps" $period $flat_setup $model_setup \
    [expr {$flat_setup + [dict get $lag flat]}] [expr {$model_setup + [dict get $lag model]}]]
}

set table [open $work_dir/seam.tsv w]
puts $table [join {method corner check grade D slack bound source} \t]
foreach row $rows {
  lassign $row method corner check grade offset slack limit source
  puts $table [join [list $method $corner $check $grade [format %.2f $offset] [format %.2f $slack] [format %.2f $limit] \
    $source] \t]
}
close $table

# the stated bound
puts ""
puts [format "stated bound B: %.1f ps" $bound]
foreach period $periods {
  foreach method {flat model} {
    set low [expr {$method eq "flat" ? 0.0 : -$tolerance}]
    set high [expr {$method eq "flat" ? 1.0 : 1.0 + $tolerance}]
    set slack [lindex [dict get $worst $method hold $period $bound] 0]
    if {$slack < $low || $slack >= $high} {
      fail [format "%s hold at FF, %s ps, east clock %.1f ps later: %.2f ps, outside %.1f to %.1f ps, so B is not\
        where hold reaches zero" $method $period $bound $slack $low $high]
    } else {
      puts [format "pass: %s hold at FF, %s ps, east clock %.1f ps later: %.2f ps" $method $period $bound $slack]
    }
    set slack [lindex [dict get $worst $method setup $period $bound] 0]
    if {$slack <= 0} {
      fail [format "%s setup at SS, %s ps, east clock %.1f ps later: %.2f ps" $method $period $bound $slack]
    } else {
      puts [format "pass: %s setup at SS, %s ps, east clock %.1f ps later: %.2f ps" $method $period $bound $slack]
    }
  }
}

puts ""
puts "figures in $work_dir/seam.tsv and seam_bits.tsv, paths in $work_dir/*_paths.rpt"
puts "abutment timing: [expr {[clock seconds] - $started}] s"
finish
