source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPORT_SPEF)
}

# Mid of the early and late arrival of a rising clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-36s %9s %9s" corner pin "at pin" "in lane"]
foreach corner $::env(CORNERS) {
  # REGISTERS
  # The lane pin is reached at the source latency, so the lane's own share
  # is what follows it.
  set source [clock_arrival [get_ports clk] $corner]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [clock_arrival $pin $corner]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach {label value} [list "registers, earliest" [lindex $arrivals 0] \
      "registers, mean" $mean "registers, latest" [lindex $arrivals end]] {
    puts $report [format "%-8s %-36s %9.1f %9.1f" $corner $label $value [expr {$value - $source}]]
  }
  puts $report [format "%-8s %-36s %9.1f" $corner "registers, spread" \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

  # BANKS
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin "[$inst getName]/clk"
    set arrival [clock_arrival [get_pins $pin] $corner]
    puts $report [format "%-8s %-36s %9.1f %9.1f   %5.1f ahead of the mean" $corner $pin \
      $arrival [expr {$arrival - $source}] [expr {$mean - $arrival}]]
  }
}
close $report
