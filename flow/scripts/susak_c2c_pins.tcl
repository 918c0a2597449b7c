# FROZEN PIN PLAN
# Both speed grades keep release 1.0's pins. Without PIN_PLAN the pins are
# placed by the rules below, which made that plan.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
  source $::env(PIN_PLAN_TCL)
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ports by exact name or by pattern
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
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

proc span {low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]
}

# BESIDE EACH LANE
# Each pixel, result and lane scan port is put straight across the strip
# from the lane pin that it feeds, on the same M4 track, so that the strip
# holds only its port buffer. The lane pins are on the tracks in R0 and MX.
set die [$block getDieArea]
set placed 0
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {pix_*} $pin] && ![string match {res_*} $pin] &&
        ![string match {scan_in*} $pin] && ![string match {scan_out*} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "u_lane$lane/$pin does not lead straight to one port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$iterm getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set x [expr {[string match {res_*} $pin] || [string match {scan_out*} $pin] ? double([$die xMax]) / $dbu : 0.0}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
    incr placed
  }
}
puts "pins across from the lanes: $placed"

# AT THE BAND
# Clocks, resets, region select, ring, tracker status and the top's own
# chains face the band.
set band [span [[[$block findInst u_lane2] getBBox] yMax] [[[$block findInst u_lane1] getBBox] yMin]]
set_io_pin_constraint -region left:$band -pin_names [ports {
  clk rst_n ring_clk ring_rst_n pix_rgn_* ring_in_* scan_en
  {scan_in[16]} {scan_in[17]} {scan_in[18]}
}]
set_io_pin_constraint -region right:$band -pin_names [ports {
  res_trk_* ring_out_* {scan_out[16]} {scan_out[17]} {scan_out[18]}
}]
