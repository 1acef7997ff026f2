# The hand-off views as the top reads them. Part block times the final netlist
# flat with its parasitics and keeps each port's figures; part model reads the
# LEF abstract and both timing models behind a wrapper, times the same ports
# and compares. Each part is a session of its own: a netlist linked after
# another one can inherit the first one's port constraints.
set part $::env(CHECK_VIEWS_PART)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(CHECK_DIR)/views
set block_figures $work_dir/block_figures.tsv
set tolerance 1.0
file mkdir $work_dir

foreach name {smd_slice.lef smd_slice_SS.lib smd_slice_FF.lib smd_slice.v smd_slice_maxrc.spef smd_slice_minrc.spef
    smd_slice_func.sdc} {
  if {![file readable $views_dir/$name]} {
    error "views: no $views_dir/$name"
  }
}

# kit libraries of both corners; openroad takes set_wire_rc and set_dont_use
# only once a design is linked, and neither serves here
foreach command {set_wire_rc set_dont_use} {
  rename $command ${command}_linked
  proc $command {args} {}
}
source flow/setup.tcl
foreach command {set_wire_rc set_dont_use} {
  rename $command {}
  rename ${command}_linked $command
}
set corners {slow SS fast FF}

# The signed-off constraints with every port at the clock edge, no drivers
# and no uncertainty, so that a figure is the pin's own time. The derates stay,
# as at the top: they scale the models' delay arcs, and their checks already
# hold the block's derated paths.
set channel [open $views_dir/smd_slice_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines \
  {^\s*(set_driving_cell|set_input_delay|set_output_delay|source|set\s+outside)\s}]
set port_sdc $work_dir/func_ports.sdc
set channel [open $port_sdc w]
puts $channel [join $kept \n]
puts $channel "set_input_delay 0 -clock clk \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $channel "set_output_delay 0 -clock clk \[all_outputs\]"
puts $channel "set_clock_uncertainty 0 \[get_clocks clk\]"
close $channel

# worst early and late time of a pin against the rising clock, rise and fall
proc clock_times {command corner pin} {
  with_output_to_variable text [list $command -scene $corner -digits 3 $pin]
  set read [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> \
    rise_early rise_late fall_early fall_late]

  # a pin on no timed path reads nothing, or zero throughout
  if {!$read || ($rise_early == 0 && $rise_late == 0 && $fall_early == 0 && $fall_late == 0)} {
    if {[llength [find_timing_paths -through $pin -corner $corner]] == 0} {
      return {}
    }
  }
  if {!$read} {
    error "views: $command of [get_full_name $pin] at $corner unread: [string trim $text]"
  }
  if {$command eq "report_slack"} {
    return [list [expr {min($rise_early, $fall_early)}] [expr {min($rise_late, $fall_late)}]]
  }
  return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
}

# {corner figure port ps}: setup and hold time of each input, latest and
# earliest arrival of each output, from the clock edge at the clk pin
proc port_figures {} {
  set period [get_property [get_clocks clk] period]
  set figures {}
  foreach {corner name} $::corners {
    foreach port [delete_from_list [all_inputs] [get_ports clk]] {
      set times [clock_times report_slack $corner $port]
      if {$times ne ""} {
        lassign $times early late
        lappend figures [list $name setup [get_full_name $port] [expr {$period - $late}]]
        lappend figures [list $name hold [get_full_name $port] [expr {-$early}]]
      }
    }
    foreach port [all_outputs] {
      set times [clock_times report_arrival $corner $port]
      if {$times ne ""} {
        lassign $times early late
        lappend figures [list $name latest [get_full_name $port] $late]
        lappend figures [list $name earliest [get_full_name $port] $early]
      }
    }
  }
  return $figures
}

if {$part eq "block"} {
  read_verilog $views_dir/smd_slice.v
  link_design smd_slice
  read_spef -corner slow $views_dir/smd_slice_maxrc.spef
  read_spef -corner fast $views_dir/smd_slice_minrc.spef
  read_sdc $port_sdc
  set_propagated_clock [all_clocks]
  set channel [open $block_figures w]
  foreach row [port_figures] {
    puts $channel [join $row \t]
  }
  close $channel
  puts "views: block figures in $block_figures"
  exit 0
}

if {![file readable $block_figures]} {
  error "views: no block figures in $block_figures"
}
set block {}
set channel [open $block_figures]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name figure port time
  dict set block $name $figure $port $time
}
close $channel

read_lef $views_dir/smd_slice.lef
read_liberty -corner slow $views_dir/smd_slice_SS.lib
read_liberty -corner fast $views_dir/smd_slice_FF.lib

# the block's ports, from the netlist's declarations
set channel [open $views_dir/smd_slice.v]
set text [read $channel]
close $channel
if {![regexp {module smd_slice\s*\(([^;]*)\);} $text -> port_list]} {
  error "views: no module smd_slice in $views_dir/smd_slice.v"
}
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
  dict set ports $name [list $direction $range]
}
if {[dict size $ports] != [llength [split $port_list ,]]} {
  error "views: [dict size $ports] declarations for the ports of smd_slice"
}

# wrapper: every port of the block on a top port of the same name
set wrapper [open $work_dir/views_top.v w]
puts $wrapper "module views_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  puts $wrapper "  [lindex $port 0] [lindex $port 1] $name;"
}
puts $wrapper "  smd_slice u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/views_top.v
link_design views_top

# the abstract as placed: a block with a pin for every port bit
set failed 0
set master [[ord::get_db] findMaster smd_slice]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "views: the LEF has no block smd_slice"
}
dict for {name port} $ports {
  set bits [list $name]
  if {[regexp {\[(\d+):(\d+)\]} [lindex $port 1] -> high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    if {[$master findMTerm $bit] eq "NULL"} {
      puts "FAIL: the LEF has no pin $bit"
      incr failed
    }
  }
}
puts [format "LEF: %s %.3f x %.3f um, %d pins" [$master getName] [expr {[$master getWidth] / 1000.0}] \
  [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

# A model's arcs hold the block's clock tree delay, which OpenSTA takes out
# again under an ideal clock, so the top's clock is propagated, as after its tree.
read_sdc $port_sdc
set_propagated_clock [all_clocks]
set model {}
foreach row [port_figures] {
  lassign $row name figure port time
  dict set model $name $figure $port $time
}

# comparison: the worst figure of each kind at each corner within the
# tolerance, and port by port no model optimistic by more than the tolerance.
# A model that is pessimistic at a port is safe for the top, and is listed; at
# more than the pessimism bound it would cost the top real margin, and fails.
set pessimism_bound 5.0
puts ""
puts [format "%-6s %-18s %9s %9s %7s %10s %11s %6s %s" corner figure model block worst optimistic pessimistic ports \
  "failing"]
foreach {corner name} $corners {
  foreach {figure label worst sign} {setup "input setup" max 1 hold "input hold" max 1 latest "output delay max" max 1
      earliest "output delay min" min -1} {
    if {![dict exists $block $name $figure] || ![dict exists $model $name $figure]} {
      puts "FAIL: no $label at $name"
      incr failed
      continue
    }
    set block_times [dict get $block $name $figure]
    set model_times [dict get $model $name $figure]
    set optimistic 0.0
    set pessimistic 0.0
    set over 0
    dict for {port time} $block_times {
      if {![dict exists $model_times $port]} {
        puts "FAIL: $name $label of $port: no arc in the model"
        incr over
        continue
      }
      # positive: the model asks more of the top than the block needs
      set margin [expr {$sign * ([dict get $model_times $port] - $time)}]
      set optimistic [expr {min($optimistic, $margin)}]
      set pessimistic [expr {max($pessimistic, $margin)}]
      if {$margin < -$tolerance || $margin > $pessimism_bound} {
        incr over
        if {$over <= 5} {
          puts [format "FAIL: %s %s of %s: model %.2f ps, block %.2f ps" $name $label $port \
            [dict get $model_times $port] $time]
        }
      } elseif {$margin > $tolerance} {
        puts [format "pessimistic: %s %s of %s: model %.2f ps, block %.2f ps" $name $label $port \
          [dict get $model_times $port] $time]
      }
    }
    dict for {port time} $model_times {
      if {![dict exists $block_times $port]} {
        puts "FAIL: $name $label of $port: an arc in the model only"
        incr over
      }
    }
    set model_worst [tcl::mathfunc::$worst {*}[dict values $model_times]]
    set block_worst [tcl::mathfunc::$worst {*}[dict values $block_times]]
    set worst_difference [expr {$model_worst - $block_worst}]
    if {abs($worst_difference) > $tolerance} {
      puts [format "FAIL: %s worst %s: model %.2f ps, block %.2f ps" $name $label $model_worst $block_worst]
      incr over
    }
    puts [format "%-6s %-18s %9.2f %9.2f %7.2f %10.2f %11.2f %6d %d" $name $label $model_worst $block_worst \
      $worst_difference $optimistic $pessimistic [dict size $block_times] $over]
    incr failed $over
  }
}

if {$failed} {
  puts "views readback: $failed comparisons failing or missing"
  puts "check: FAIL"
  exit 1
}
puts "views readback: worst figures within $tolerance ps of the block's own timing at SS and FF, no port optimistic"
puts "check: PASS"
