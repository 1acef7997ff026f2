source [file dirname [info script]]/read_layout.tcl

# logic cells by threshold flavor; taps, fill, decaps, end caps and macros are left out
set counts [dict create LVT 0 SLVT 0 RVT 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    incr skipped
    continue
  }
  if {[string match DECAP* $name] || [string match FILL* $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    error "no threshold flavor in $name"
  }
  set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  error "no logic cells in $layout"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set area_share [expr {100.0 * [dict get $areas SLVT] / $total_area}]
foreach flavor {LVT SLVT RVT} {
  puts [format "%-5s %7d cells %9.1f um2" $flavor [dict get $counts $flavor] [dict get $areas $flavor]]
}
puts [format "%d taps, fill, decaps and macros left out" $skipped]

set limit 25.0
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f %% of %d logic cells, above %.0f %%" $share $total $limit]
  puts "SLVT share check: FAIL"
  exit 1
}
puts [format "SLVT share check: PASS (%.1f %% of %d logic cells, %.1f %% of their area, limit %.0f %%)" \
  $share $total $area_share $limit]
