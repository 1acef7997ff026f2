# The hand-off views as the top reads them, with the kit's LEF and Liberty and
# no other file. Part block reads every SDC view on its own, then times the
# final netlist flat with its parasitics and keeps each port's figures in modes
# func and shift; part model reads the LEF abstract and the timing models of
# both modes behind a wrapper, times the same ports and compares. Each part is a
# session of its own: a netlist linked after another one can inherit the first
# one's port constraints. A grade has SDC views of mode func of its own, at the
# period PERIOD_PS, and shares the others.
set part $::env(CHECK_VIEWS_PART)
set views_dir $::env(VIEWS_DIR)
set grade [expr {[info exists ::env(CHECK_VIEWS_GRADE)] ? $::env(CHECK_VIEWS_GRADE) : "smd_slice"}]
set period_ps $::env(PERIOD_PS)
set work_dir $::env(CHECK_DIR)/views/$grade
set block_figures $work_dir/block_figures.tsv
set tolerance 1.0
file mkdir $work_dir

# models at SS, TT and FF, constraint views at SS and FF
set modes {func shift}
set tags {SS TT FF}
set sdc_names [dict create func $grade shift smd_slice]
set sdc_views {}
set models {}
foreach mode $modes {
  foreach tag $tags {
    if {$tag ne "TT"} {
      lappend sdc_views [dict get $sdc_names $mode]_${mode}_$tag.sdc
    }
    dict set models ${mode}_$tag [dict get {func smd_slice shift smd_slice_shift} $mode]_$tag.lib
  }
}
foreach name [list smd_slice.lef smd_slice.v smd_slice_maxrc.spef smd_slice_nomrc.spef smd_slice_minrc.spef {*}$sdc_views \
    {*}[dict values $models]] {
  if {![file readable $views_dir/$name]} {
    error "views: no $views_dir/$name"
  }
}

# kit LEF
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef

# In OpenSTA the kit's clock gates pass no rising edge while ENA or SE is held
# at 1, as in mode shift, and their registers would drop out of the block's
# timing. The block is timed with copies of the SEQ libraries whose gates have
# the open-state condition taken off their clock arcs, as at sign-off.
proc ungated_liberty {source} {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set depth 0
  set gate_pin 0
  set timing_depth -1
  set gates 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(} $line]} {
      set gate_pin 0
    } elseif {[regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_pin 1
      incr gates
    } elseif {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
    } elseif {$gate_pin && $timing_depth >= 0 && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      incr dropped
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    lappend kept $line
  }
  if {$gates == 0 || $dropped != $gates} {
    error "views: $dropped open-state conditions for $gates clock gates in $source"
  }
  set target $::work_dir/[file tail $source]
  set channel [open $target w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  return $target
}

# corners: the block's at SS, TT and FF with the kit's Liberty, and one for each
# model, with the SRAM libraries, which the derates name, read after the model
# so that its ps and fF stay the session's units
if {$part eq "block"} {
  set corners {slow SS typical TT fast FF}
  define_corners {*}[dict keys $corners]
  foreach {corner tag} $corners {
    foreach vt {LVT SLVT} {
      foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner [ungated_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    read_liberty -corner $corner [ungated_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  }
} else {
  define_corners {*}[dict keys $models]
  dict for {corner file} $models {
    read_liberty -corner $corner $views_dir/$file
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  }
}

# The SDC of each mode with every port at the clock edge, no drivers and no
# uncertainty, so that a figure is the pin's own time. The derates stay, as at
# the top: they scale the models' delay arcs, and their checks already hold the
# block's derated paths.
proc port_constraints {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lsearch -all -inline -not -regexp $lines \
    {^\s*(#|current_design\s|set_driving_cell\s|set_input_delay\s|set_output_delay\s)}]
}
set kept {}
set port_sdc {}
foreach mode $modes {
  dict set kept $mode [port_constraints $views_dir/[dict get $sdc_names $mode]_${mode}_SS.sdc]
  dict set port_sdc $mode $work_dir/${mode}_ports.sdc
  set channel [open [dict get $port_sdc $mode] w]
  puts $channel [join [dict get $kept $mode] \n]
  puts $channel "set_input_delay 0 -clock clk \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
  puts $channel "set_output_delay 0 -clock clk \[all_outputs\]"
  puts $channel "set_clock_uncertainty 0 \[get_clocks clk\]"
  close $channel
}

# SDC views, each read in a safe interpreter that knows the SDC commands and
# nothing else. It has no source, so a sourced file reaches unknown like any
# command that the file does not define itself, and fails.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  current_instance delete_from_list get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
  get_ports group_path set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_porosity
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

# objects stand for their query; a port budget keeps its ports and reference
# pin, and a clock its period
proc sdc_call {command args} {
  if {[string match get_* $command] || [string match all_* $command] || $command eq "delete_from_list"} {
    return [list $command {*}$args]
  }
  if {$command eq "create_clock"} {
    set at [lsearch -exact $args -period]
    lappend ::sdc_periods [expr {$at < 0 ? "none" : [lindex $args $at+1]}]
  }
  if {$command in {set_input_delay set_output_delay}} {
    incr ::sdc_budgets
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
      incr ::sdc_unreferenced
    } else {
      set pin [lindex $args $at+1]
      dict incr ::sdc_pins [expr {[lindex $pin 0] eq "get_pins" ? [lindex $pin end] : $pin}]
    }
    set ports [lindex $args end]
    if {[lindex $ports 0] eq "get_ports"} {
      lappend ::sdc_ports {*}[lindex $ports end]
    }
  }
  return ""
}
proc sdc_unknown {args} {
  lappend ::sdc_unknown $args
  return ""
}

set sdc_failed 0
set sdc_found {}
if {$part eq "block"} {
  foreach name $sdc_views {
    set sdc_budgets 0
    set sdc_unreferenced 0
    set sdc_pins {}
    set sdc_ports {}
    set sdc_unknown {}
    set sdc_periods {}
    set reader [interp create -safe]
    foreach command $sdc_commands {
      $reader alias $command sdc_call $command
    }
    $reader alias unknown sdc_unknown
    set channel [open $views_dir/$name]
    set text [read $channel]
    close $channel
    if {[catch {$reader eval $text} message]} {
      puts "FAIL: $name does not read on its own: $message"
      incr sdc_failed
    }
    interp delete $reader
    foreach call [lsort -unique -index 0 $sdc_unknown] {
      if {[lindex $call 0] eq "source"} {
        puts "FAIL: $name sources [lindex $call end]"
      } else {
        puts "FAIL: $name calls [lindex $call 0], which it does not define"
      }
      incr sdc_failed
    }
    if {$sdc_budgets == 0} {
      puts "FAIL: $name sets no port budget"
      incr sdc_failed
    }
    if {$sdc_unreferenced} {
      puts "FAIL: $name sets $sdc_unreferenced of its $sdc_budgets port budgets without -reference_pin"
      incr sdc_failed
    }
    if {[string match ${grade}_func_* $name]
        && ([llength $sdc_periods] != 1 || ![string is double [lindex $sdc_periods 0]]
            || abs([lindex $sdc_periods 0] - $period_ps) > 0.001)} {
      puts "FAIL: $name has clock periods [join $sdc_periods {, }], the grade $grade runs at $period_ps ps"
      incr sdc_failed
    }
    dict set sdc_found $name [list $sdc_pins [lsort -unique $sdc_ports]]
    puts "SDC: $name, $sdc_budgets port budgets, reference pin [join [dict keys $sdc_pins] {, }]"
  }

  # one session times both corners of a mode with one set of constraints
  foreach mode $modes {
    set name [dict get $sdc_names $mode]_$mode
    if {[port_constraints $views_dir/${name}_FF.sdc] ne [dict get $kept $mode]} {
      puts "FAIL: ${name}_SS.sdc and ${name}_FF.sdc differ beyond their port budgets and drivers"
      incr sdc_failed
    }
  }

  # Mode shift is timed with its constraints read over those of mode func, and
  # every line of them must replace one of func, so the two may differ in the
  # clock period and the case analysis only.
  set mode_lines [lmap mode $modes {
    lmap line [dict get $kept $mode] {regsub -all {(-period|set_case_analysis)\s+\S+} $line {\1}}
  }]
  if {[lindex $mode_lines 0] ne [lindex $mode_lines 1]} {
    puts "FAIL: the SDC views of modes func and shift differ beyond the clock period and the case analysis"
    incr sdc_failed
  }
}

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

# {mode tag figure port ps}: setup and hold time of each input, latest and
# earliest arrival of each output, from the clock edge at the clk pin, at the
# corners given with their tags
proc port_figures {mode corners} {
  set period [get_property [get_clocks clk] period]
  set figures {}
  foreach {corner name} $corners {
    foreach port [delete_from_list [all_inputs] [get_ports clk]] {
      set times [clock_times report_slack $corner $port]
      if {$times ne ""} {
        lassign $times early late
        lappend figures [list $mode $name setup [get_full_name $port] [expr {$period - $late}]]
        lappend figures [list $mode $name hold [get_full_name $port] [expr {-$early}]]
      }
    }
    foreach port [all_outputs] {
      set times [clock_times report_arrival $corner $port]
      if {$times ne ""} {
        lassign $times early late
        lappend figures [list $mode $name latest [get_full_name $port] $late]
        lappend figures [list $mode $name earliest [get_full_name $port] $early]
      }
    }
  }
  return $figures
}

if {$part eq "block"} {
  read_verilog $views_dir/smd_slice.v
  link_design smd_slice

  # every reference pin a register clock pin, and every budgeted port a port
  set clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
  dict for {name found} $sdc_found {
    lassign $found pins ports
    foreach pin [dict keys $pins] {
      if {$pin ni $clock_pins} {
        puts "FAIL: $name counts from $pin, which is no register clock pin of smd_slice.v"
        incr sdc_failed
      }
    }
    set missing {}
    foreach port $ports {
      if {[llength [get_ports -quiet $port]] == 0} {
        lappend missing $port
      }
    }
    if {[llength $missing]} {
      puts "FAIL: $name budgets [llength $missing] ports that smd_slice.v lacks, [lindex $missing 0] first"
      incr sdc_failed
    }
  }
  if {$sdc_failed} {
    puts "views readback: $sdc_failed faults in the SDC views"
    puts "check: FAIL"
    exit 1
  }

  read_spef -corner slow $views_dir/smd_slice_maxrc.spef
  read_spef -corner typical $views_dir/smd_slice_nomrc.spef
  read_spef -corner fast $views_dir/smd_slice_minrc.spef
  set channel [open $block_figures w]
  foreach mode $modes {
    read_sdc [dict get $port_sdc $mode]
    set_propagated_clock [all_clocks]
    foreach row [port_figures $mode $corners] {
      puts $channel [join $row \t]
    }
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
  lassign [split $line \t] mode name figure port time
  dict set block $mode $name $figure $port $time
}
close $channel

read_lef $views_dir/smd_slice.lef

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
# Each mode's models are timed under that mode's constraints.
set model {}
foreach mode $modes {
  read_sdc [dict get $port_sdc $mode]
  set_propagated_clock [all_clocks]
  foreach row [port_figures $mode [concat {*}[lmap tag $tags {list ${mode}_$tag $tag}]]] {
    lassign $row mode name figure port time
    dict set model $mode $name $figure $port $time
  }
}

# comparison: the worst figure of each kind in each mode and at each corner
# within the tolerance, and port by port no model optimistic by more than the
# tolerance. A model that is pessimistic at a port is safe for the top, and is
# listed; at more than the pessimism bound it would cost the top real margin,
# and fails.
set pessimism_bound 5.0
puts ""
puts [format "%-5s %-6s %-18s %9s %9s %7s %10s %11s %6s %s" mode corner figure model block worst optimistic \
  pessimistic ports failing]
foreach mode $modes {
  foreach name $tags {
    foreach {figure label worst sign} {setup "input setup" max 1 hold "input hold" max 1 latest "output delay max" max 1
        earliest "output delay min" min -1} {
      if {![dict exists $block $mode $name $figure] || ![dict exists $model $mode $name $figure]} {
        puts "FAIL: no $label in mode $mode at $name"
        incr failed
        continue
      }
      set block_times [dict get $block $mode $name $figure]
      set model_times [dict get $model $mode $name $figure]
      set optimistic 0.0
      set pessimistic 0.0
      set over 0
      dict for {port time} $block_times {
        if {![dict exists $model_times $port]} {
          puts "FAIL: $mode $name $label of $port: no arc in the model"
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
            puts [format "FAIL: %s %s %s of %s: model %.2f ps, block %.2f ps" $mode $name $label $port \
              [dict get $model_times $port] $time]
          }
        } elseif {$margin > $tolerance} {
          puts [format "pessimistic: %s %s %s of %s: model %.2f ps, block %.2f ps" $mode $name $label $port \
            [dict get $model_times $port] $time]
        }
      }
      dict for {port time} $model_times {
        if {![dict exists $block_times $port]} {
          puts "FAIL: $mode $name $label of $port: an arc in the model only"
          incr over
        }
      }
      set model_worst [tcl::mathfunc::$worst {*}[dict values $model_times]]
      set block_worst [tcl::mathfunc::$worst {*}[dict values $block_times]]
      set worst_difference [expr {$model_worst - $block_worst}]
      if {abs($worst_difference) > $tolerance} {
        puts [format "FAIL: %s %s worst %s: model %.2f ps, block %.2f ps" $mode $name $label $model_worst \
          $block_worst]
        incr over
      }
      puts [format "%-5s %-6s %-18s %9.2f %9.2f %7.2f %10.2f %11.2f %6d %d" $mode $name $label $model_worst \
        $block_worst $worst_difference $optimistic $pessimistic [dict size $block_times] $over]
      incr failed $over
    }
  }
}

if {$failed} {
  puts "views readback: $failed comparisons failing or missing"
  puts "check: FAIL"
  exit 1
}
puts "views readback: worst figures within $tolerance ps of the block's own timing in modes func and shift at SS, TT\
  and FF, no port optimistic"
puts "check: PASS"
