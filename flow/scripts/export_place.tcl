source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# SUMMARY
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary [format "core         %.3f x %.3f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "cells        %d (%d registers), %.1f um2 with taps" $cells $flops $cell_area]
puts $summary [format "macros       %.1f um2" $macro_area]
puts $summary [format "utilization  %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-5s setup WNS %9.1f ps, TNS %11.1f ps, hold WNS %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/place_setup_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 3 \
  >> $::env(REPORTS_DIR)/place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/place_hold_fast.txt

write_def $::env(RESULTS_DIR)/3_place.def
