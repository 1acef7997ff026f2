add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh
# M8 repeats every 5.4 um, which puts both nets in the north band, and keeps
# clear of the M6 straps, so that the M5 to M8 stacks cross none. Its offset
# also keeps it off the macros' top and bottom edges: a stack on the end of an
# M5 strap gets one row of V7 more than of V6, and M7 then leaves V7 unenclosed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.32 -extend_to_boundary
# M9 repeats every 11.664 um, a twentieth of the slice's width, so that the
# straps of slices side by side keep their pitch and their VDD and VSS order
# across the seam.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.232 -pitch 11.664 -offset 1.52

# two more M5 pairs in each codeword column, whose drivers draw the most current per area
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 0.82 -number_of_straps 2
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 225.92 -number_of_straps 2

# two more M5 pairs in each engine channel, 4.32 um either side of its middle
# The channel's rails end at both SRAMs. With one pair in the middle they
# were fed from one side over 8 um, and its SRAM clock buffers and engine
# flip-flops at the rail ends gave the block's worst drop on both nets. The
# pairs also share the M5 current into the first M8 stripes above the row's
# bottom edge, where VSS has none within 8.8 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channels 0
foreach table [$block getInsts] {
  if {![regexp {^g_shell\\?\[(\d+)\\?\]\.u_shell_engine\.u_table\.u_macro$} [$table getName] -> lane]} continue
  set partner [$block findInst "g_inverse\\\[$lane\\\].u_inverse_engine.u_table.u_macro"]
  if {$partner eq "NULL"} {
    error "pdn: no inverse engine table beside engine $lane's"
  }
  set channel_low [expr {[[$table getBBox] xMax] / double($dbu)}]
  set channel_high [expr {[[$partner getBBox] xMin] / double($dbu)}]
  set channel_middle [expr {($channel_low + $channel_high) / 2}]
  puts [format "pdn: engine channel %d from %.3f to %.3f um, pairs at %.3f and %.3f um" $lane $channel_low $channel_high \
    [expr {$channel_middle - 4.32}] [expr {$channel_middle + 4.32}]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 \
    -offset [expr {$channel_middle - 4.32 - $core_x0}] -number_of_straps 2
  incr channels
}
if {$channels != 4} {
  error "pdn: $channels engine channels, not 4"
}

# cut pitches keep V5 to V7 cuts 46 nm apart and V8 cuts 74 nm apart
# Seven rows of cuts keep the M6 landing of an M5 to M8 stack under the 0.64 um
# that M6 allows across its length.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro join its M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen
