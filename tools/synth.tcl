lassign $argv result_dir
set rtl_files [lrange $argv 1 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(NUM_CORES)

# libraries at SS: LVT first for the units, SLVT for late paths, the RTL's clock gate, SRAMs last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# cells kept out: every flop without a scan twin (DFFHQx4 and the falling-edge,
# set/reset and latch cells), the smallest drives, and all RVT cells
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# registers as written, never stored inverted, so that scan and equivalence see the RTL's bits
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top smd_slice $rtl_files

# a run for the size of each unit keeps the module boundaries
if {[info exists env(KEEP_UNITS)]} {
  set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# the stage records give the equivalence checker its register hints
file mkdir $result_dir/synth/stages
synthesize -effort high -stages $result_dir/synth/stages

set report_dir $env(REPORTS_DIR)
file mkdir $result_dir/synth
write_netlist $result_dir/synth/smd_slice.v
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
if {[info exists env(KEEP_UNITS)]} {
  report_cell_usage > $report_dir/synth_units.txt
}
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
