# One corner a session: write_timing_model mixes the corners that a session
# holds, and the fast model then gets slow clock-to-output times. The setup's
# libraries of the other corner are skipped. Sign-off, too, picks the port
# budgets' reference register at each corner on its own.
set views_corner $::env(VIEWS_CORNER)
set constraints [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : ""}]
set views_mode [file rootname [file tail [expr {$constraints ne "" ? $constraints : $::env(SDC_FILE)}]]]
set views_dir $::env(VIEWS_DIR)
set views_name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "smd_slice"}]
set work_dir $views_dir/work
file mkdir $work_dir

# The kit's clock gates pass no rising edge in OpenSTA while ENA or SE is held
# at 1, as in mode shift, and their registers would drop out of the mean clock
# arrival. The SDC views' sessions and the models of mode shift read the SEQ
# libraries, as sign-off does, with the gates' open-state condition taken off
# their clock arcs.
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
  if {$dropped != $gates} {
    error "views: $dropped open-state conditions for $gates clock gates in $source"
  }
  set target $::work_dir/[file tail $source]

  # renamed into place whole, as sessions side by side write the same copies
  set channel [open $target.[pid] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $target.[pid] $target
  puts "views: $target, $dropped clock gate conditions taken off"
  return $target
}

rename define_corners define_every_corner
proc define_corners {args} {
  define_every_corner $::views_corner
}
# The setup reads SS and FF only. At TT its SS files give way to the same
# libraries at TT, and the SRAMs' typical views stay as they are.
rename read_liberty read_any_liberty
proc read_liberty {args} {
  if {$::views_corner eq "typical" && [lindex $args 0] eq "-corner" && [lindex $args 1] eq "slow"} {
    lset args 1 typical
    lset args end [string map {_SS_ _TT_} [lindex $args end]]
  }
  if {[lindex $args 0] ne "-corner" || [lindex $args 1] eq $::views_corner} {
    set ungated [expr {$::constraints ne "" || $::views_mode ne "func"}]
    if {$ungated && [string match *_SEQ_* [file tail [lindex $args end]]]} {
      lset args end [ungated_liberty [lindex $args end]]
    }
    read_any_liberty {*}$args
  }
}

# openroad, which writes the SDC views, takes set_wire_rc and set_dont_use
# only on a linked design, and the SDC views need neither
if {$constraints ne ""} {
  proc set_wire_rc {args} {}
  proc set_dont_use {args} {}
}
source [file dirname [info script]]/setup.tcl
rename define_corners {}
rename define_every_corner define_corners
rename read_liberty {}
rename read_any_liberty read_liberty
set tag [dict get {slow SS typical TT fast FF} $views_corner]

source [file dirname [info script]]/views_head.tcl

# SDC view of one mode
# The port budgets count from the register clock pin that at_mean_arrival of
# the sign-off installation picks on the propagated tree. The layout tool's
# delays put other registers nearest the mean, so the view is written in
# openroad, whose OpenSTA picks the pin as sign-off does. write_sdc gives every
# budget with its pin, and the view sources nothing.
if {$constraints ne ""} {
  set layout $::env(VIEWS_LAYOUT)/smd_slice.def
  read_def $layout
  read_spef $views_dir/smd_slice_[dict get {SS max TT nom FF min} $tag]rc.spef
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  set raw_sdc $work_dir/${views_name}_${views_mode}_$tag.sdc
  write_sdc -no_timestamp $raw_sdc

  set channel [open $raw_sdc]
  set budgets [regexp -all -inline -line {^set_(?:input|output)_delay\s.*$} [read $channel]]
  close $channel
  set pins {}
  foreach budget $budgets {
    if {![regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $budget -> pin]} {
      error "views: a port budget of mode $views_mode without a reference pin: $budget"
    }
    dict incr pins $pin
  }
  if {[dict size $pins] != 1} {
    error "views: [dict size $pins] reference pins in mode $views_mode, one expected"
  }
  set pin [lindex [dict keys $pins] 0]
  set conditions [dict get {SS "0.63 V, 100 C, maximum RC" FF "0.77 V, 0 C, minimum RC"} $tag]
  set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  set units "set_units -time $time_unit"
  append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
  set period "[format %g [get_property [get_clocks clk] period]] $time_unit"
  set sdc_view $views_dir/${views_name}_${views_mode}_$tag.sdc
  write_view $raw_sdc $sdc_view "#" "" [list \
    "Generated by make views from $constraints on the final layout $layout at $tag ($conditions)." \
    "smd_slice constraints of mode $views_mode, clk at $period. The [llength $budgets] port budgets count from" \
    "the clock pin $pin, the register nearest the mean clock arrival at $tag, as sign-off picks it." \
  ] [list $units]
  puts "views: $sdc_view, [llength $budgets] port budgets from $pin"
  exit
}

read_db $::env(VIEWS_LAYOUT)/smd_slice.odb
read_spef $views_dir/smd_slice_[dict get {SS max TT nom FF min} $tag]rc.spef

# run-time constraints: the signed-off SDC of the mode less its set_driving_cell
# lines, which write_timing_model would count into every arc of the ports
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $::env(SDC_FILE)"
set recursion [expr {[info exists ::env(VIEWS_REPORT)] && $::env(VIEWS_REPORT) eq "recursion"}]
set run_sdc $work_dir/[expr {$recursion ? "${views_name}_recursion" : "${views_mode}_${tag}_model"}].sdc
set channel [open $run_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $run_sdc
set_propagated_clock [all_clocks]

# a grade's recursion report, in a session of its own at the grade's period
if {$recursion} {
  set recursion_name $views_name
  source [file dirname [info script]]/views_recursion.tcl
  exit
}

# timing model
set conditions [dict get {
  SS "SS, 0.63 V, 100 C, maximum RC"
  TT "TT, 0.70 V, 25 C, nominal RC"
  FF "FF, 0.77 V, 0 C, minimum RC"
} $tag]
set model [dict get {func smd_slice shift smd_slice_shift} $views_mode]_$tag
set raw_lib $work_dir/$model.lib
write_timing_model -library_name $model -cell_name smd_slice $raw_lib
write_view $raw_lib $views_dir/$model.lib "/*" " */" [list \
  "smd_slice timing model at $conditions, mode $views_mode" \
  "Generated by make views from the final layout and its extracted parasitics." \
  "Every figure counts from the clk pin, clock tree delay included. The delay arcs" \
  "take the top's derates, the setup and hold checks hold the block's own." \
]
puts "views: $views_dir/$model.lib"

# the views that need no corner come with SS of mode func
if {$tag eq "SS" && $views_mode eq "func"} {
  source [file dirname [info script]]/views_layout.tcl
}
