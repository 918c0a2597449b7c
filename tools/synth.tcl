set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $report_dir

# LIBRARIES
# The first library sets the time unit (ps), so the SRAM views, which are in
# ns, come last.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the falling-edge, set/reset and latch cells
# have none either, so every register maps to DFFHQNx1..x3, which the flow
# swaps for SDFHx1..x3. Clock gates are instantiated by hand only.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Each constant output gets a tie cell of its own, so the scan outputs that
# the RTL ties low can be taken over by the chains.
set_tie_cells -per_port

# REGISTERS AND HIERARCHY
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_cell_usage -flat > $report_dir/cells_flat.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/checks.txt
report_self_check > $report_dir/self_check.txt
write_register_record $report_dir/registers.tsv
