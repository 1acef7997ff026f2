set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the changed nets highlighted, in a window around them
set channel [open $::env(PICTURE_NETS)]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name"
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    foreach {x y} [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] {
      if {$box eq ""} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
}
gui::clear_selections
lassign $box x0 y0 x1 y1
set margin [expr {5 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco picture: [llength $names] nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# other wires, supplies and fill left out
set hidden {Layers/M1 Layers/M8 Layers/M9 Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 900 {*}$options $::env(PICTURE_PNG)
exit
