set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the changed nets highlighted
set channel [open $::env(PICTURE_NETS)]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name"
  }
  select -type Net -name $name -highlight 0
}
gui::clear_selections
puts "eco picture: [llength $names] nets"

# the whole die, with the macros and the changed nets alone
set hidden {Layers/M1 Layers/M8 Layers/M9 Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/StdCells/*
  Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 1200 {*}$options $::env(PICTURE_PNG)
exit
