# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# AREAS FROM THE NETLIST
# Each DFFHQN is later swapped for the SDFH of the same size and Vt, so the
# difference is counted now.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $master
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    incr flops
  }
}

# BANK ROW
# The banks stand in one row, each with its pin channel on its west side, so
# the row sets the least core width.
set channel $::env(BANK_CHANNEL)
set row_width 0.0
set bank_height 0.0
foreach master $macros {
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu + $channel}]
  set bank_height [expr {max($bank_height, double([$master getHeight]) / $dbu)}]
}

# CORE SIZE
# Utilization counts cells, taps and macros over the core. Taps are counted
# by the rule of tapcell.tcl, two end caps and one tap every 25 um in each row.
# The row count is 4 more than a multiple of 8, so the die height is 24 nm
# more than a multiple of the 48 nm pin pitch and a mirrored lane's pins stay
# on the top's tracks wherever its unmirrored neighbours' do.
set site_width 0.054
set row_height 0.270
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set taps_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $macro_area + $taps_area) / $utilization}]
  set width [expr {max(sqrt($core_area * $aspect), $row_width + 2.0)}]
  set height [expr {$core_area / $width}]
  set rows [expr {4 + 8 * int(ceil(($height / $row_height - 4) / 8.0))}]
  set taps_area [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
}
set width [expr {$site_width * 2 * ceil($width / $site_width / 2.0)}]
set height [expr {$rows * $row_height}]
set derived [format "%.3f x %.3f um (%d rows)" $width $height $rows]

# FROZEN OUTLINE
# A frozen core must hold the row rule above and the bank row.
if {[info exists ::env(LANE_CORE_SIZE)] && $::env(LANE_CORE_SIZE) ne ""} {
  lassign $::env(LANE_CORE_SIZE) width height
  set rows [expr {round($height / $row_height)}]
  if {abs($rows * $row_height - $height) > 1e-6 || $rows % 8 != 4} {
    error "LANE_CORE_SIZE: $height um is not 4 more than a multiple of 8 rows"
  }
  if {$width < $row_width + 2.0} {
    error "LANE_CORE_SIZE: $width um is narrower than the bank row"
  }
  set taps_area [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
}

# DIE
# A margin of four rows and twenty sites holds the pins and end caps.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out

set report [open [file rootname $::env(OUTLINE_MK)].txt w]
puts $report [format "cells            %10.1f um2" $cell_area]
puts $report [format "scan swap        %10.1f um2 (%d flops)" $scan_area $flops]
puts $report [format "taps             %10.1f um2" $taps_area]
puts $report [format "macros           %10.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "utilization      %10.1f %% target, %.1f %% in this core" [expr {100 * $utilization}] \
  [expr {100 * ($cell_area + $scan_area + $macro_area + $taps_area) / ($width * $height)}]]
puts $report "derived core     $derived"
puts $report [format "bank row         %10.2f um wide, %.2f um high" $row_width $bank_height]
puts $report [format "core             %10.3f x %.3f um (%d rows)" $width $height $rows]
puts $report [format "die              %10.3f x %.3f um" $die_width $die_height]
close $report
