foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC is wrapped, and one that finds nothing is a fault.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flow_check_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::flow_check_$query ::$query
}
foreach miss $::unmatched {
  lappend faults "constraint matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/check_unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set stream [open $report]
set text [read $stream]
close $stream
if {[string trim $text] ne ""} {
  lappend faults "check_setup is not clean, see $report"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  set pitch [expr {round(0.048 * $dbu)}]
  if {[$box xMin] % $pitch || [$box yMin] % $pitch} {
    lappend faults "macro $name is off the 48 nm pin grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
set placement_report $::env(REPORTS_DIR)/check_placement.txt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  lappend faults "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply net $net: $message"
  }
}

# VERDICT
foreach fault [lrange $faults 0 49] {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] placement checks failed"
}
puts "placement checks passed"
