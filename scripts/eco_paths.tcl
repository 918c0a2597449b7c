source scripts/flat_session.tcl
set corner $::env(FLAT_CORNER)
set period $::env(C2C_FUNC_PERIOD)
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

# The nets that the ECO made carry its prefix. Without them the report
# would time nothing and look clean.
set eco_nets [get_nets -quiet eco2_*]
if {[llength $eco_nets] == 0} {
  error "eco_paths: no net eco2_* in $::env(FLAT_TOP_NETLIST)"
}

# ENDPOINTS
# PERR_USE's next state, the CTRL read into core_data[2], and the accept
# term into pair_valid
set endpoints {spare_bridgecore_sdfh_0/D u_ring_bridge/core_data[2]$_DFFE_PP_/D u_trk_sum/pair_valid$_SDFF_PP0_/D}

set stream [open $::env(ECO_PATHS_FILE) w]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set ends [find_timing_paths -through $eco_nets -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    error "eco_paths: no $check path through the ECO's nets to $endpoint"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts $stream [format "ECO paths %s %s ps: %s slack %+.1f ps to %s" $corner $period $check $slack $endpoint]
}
puts $stream ""
close $stream

foreach endpoint $endpoints {
  sta::redirect_file_append_begin $::env(ECO_PATHS_FILE)
  report_checks -through $eco_nets -to [get_pins $endpoint] -path_delay $delay \
    -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
  sta::redirect_file_end
}
