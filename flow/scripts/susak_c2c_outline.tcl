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
set lane [$db findMaster c2c_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# AREAS
set cell_area 0.0
set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "c2c_lane"} continue
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_height [expr {max($sram_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
# Lanes 0 and 1 above the band and lanes 2 and 3 below it, with the strips
# for port buffers west and east of the lane column. The lanes stand a
# multiple of their 10.8 um supply pitch apart, so the top's M8 straps land
# on the M6 pins of all four. That sets the channels, and the band is the
# first height of the same residue that holds the SRAMs.
set site_width 0.054
set row_height 0.270
set supply_pitch 10.8
set halo $::env(MACRO_ROWS_HALO_Y)
set strip $::env(STRIP_WIDTH)
set channel [expr {fmod($supply_pitch - fmod($lane_height, $supply_pitch), $supply_pitch)}]
if {$channel > 12.0} {
  error "a lane of $lane_height um needs channels of $channel um, over 12 um"
}
set least_band [expr {max($::env(BAND_LEAST_HEIGHT), $sram_height + 2 * $halo + 2 * 2.16)}]
set band [expr {$channel + $supply_pitch * ceil(($least_band - $channel) / $supply_pitch)}]
set width [expr {$site_width * 2 * ceil(($lane_width + 2 * $strip) / $site_width / 2.0)}]
set height [expr {4 * $lane_height + 2 * $channel + $band}]
set rows [expr {int(round($height / $row_height))}]

# Utilization of the rows that the band and strips keep
set free_area [expr {$width * $band - 2 * $halo * $width + 2 * (4 * $lane_height + 2 * $channel) * ($strip - $halo)}]
set utilization [expr {100 * ($cell_area + $sram_area) / $free_area}]

# The margins are whole rows and whole 48 nm pitches, so the lanes that
# stand flush with the core edges keep their pins on the tracks.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "export LANE_CHANNEL = %.3f" $channel]
puts $out [format "export BAND_HEIGHT = %.3f" $band]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out

set report [open [file rootname $::env(OUTLINE_MK)].txt w]
puts $report [format "lane             %10.3f x %.3f um" $lane_width $lane_height]
puts $report [format "cells            %10.1f um2" $cell_area]
puts $report [format "SRAMs            %10.1f um2, %.2f um high" $sram_area $sram_height]
puts $report [format "strips           %10.2f um each" $strip]
puts $report [format "channels         %10.2f um" $channel]
puts $report [format "band             %10.3f um" $band]
puts $report [format "band and strips  %10.1f %% used" $utilization]
puts $report [format "core             %10.3f x %.3f um (%d rows)" $width $height $rows]
puts $report [format "die              %10.3f x %.3f um" $die_width $die_height]
close $report
