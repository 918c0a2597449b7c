# One corner a session: with several loaded, every view would get the slow
# clock to output and hide hold at the top.
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "write_views.tcl takes one corner, not $::env(CORNERS)"
}
set key "[string toupper $corner]_LIB_FILES"
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts a port's driving cell into every arc, so the
# views come from the SDC without set_driving_cell. The source latency is the
# top's own, so it is taken out as well. A routed block is timed with its
# tree and its extracted parasitics.
set ::env(SDC_NO_DRIVERS) 1
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
