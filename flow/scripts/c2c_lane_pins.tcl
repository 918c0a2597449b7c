# FROZEN PIN PLAN
# Both speed grades keep release 1.0's pins. Without PIN_PLAN the pins are
# placed by the rules below, which made that plan.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
  source $::env(PIN_PLAN_TCL)
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  lsort -dictionary -unique $names
}

# CLOCK
# clk sits at the middle of the band-facing (south) edge, on an M5 track.
set clk_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

# BAND-FACING EDGE
# The tracker buses, reset and scan enable use the middle third.
set third_start [format %.3f [expr {$die_width / 3}]]
set third_end [format %.3f [expr {2 * $die_width / 3}]]
set_io_pin_constraint -region bottom:$third_start-$third_end \
  -pin_names [ports {rst_n scan_en bc_* sum_*}]

# WEST EDGE
set_io_pin_constraint -region left:* -group -order \
  -pin_names [ports {pix_valid pix_sol pix_eol pix_data*}]
set_io_pin_constraint -region left:* -pin_names [ports {scan_in*}]

# EAST EDGE
set_io_pin_constraint -region right:* -group -order \
  -pin_names [ports {res_valid res_sol res_eol res_perr res_prev_ok* res_next_ok* res_data*}]
set_io_pin_constraint -region right:* -pin_names [ports {scan_out*}]
