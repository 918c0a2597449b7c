set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE SUPPLY PINS
# Every lane's VDD pins on M6 sit at the same heights above its bottom edge in
# R0 and in MX, and the outline puts the lanes a multiple of their 10.8 um
# pitch apart, so one set of M8 straps lands on the pins of all four.
set lane [[ord::get_db] findMaster c2c_lane]
set vdd_centres {}
foreach mterm [$lane getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend vdd_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set first_vdd [lindex [lsort -integer $vdd_centres] 0]
set lane3_bottom [[[$block findInst u_lane3] getBBox] yMin]
set pitch 10.8
set offset [expr {fmod(double($lane3_bottom + $first_vdd - [$core yMin]) / $dbu, $pitch)}]

# M9 PAIRS OVER THE LANES' PIN CENTRES
# The drop analysis feeds each lane's current into the centre of each of its
# M6 supply pins, so the stacks next to that centre carry most of it. With
# VDD and VSS straps evenly spaced 10.8 um apart, the VSS pin centres lay
# 10.4 um from the nearest VSS stack and VSS dropped 4.0% (run record of the
# top route). M9 therefore runs in VDD-VSS pairs, 1.2 um apart, whose middle
# lies over the lanes' centre line, one pair every 10.8 um: each pin centre
# then has a stack of its own net 1.4 um away on each net.
set lane3_box [[$block findInst u_lane3] getBBox]
set lane_centre [expr {([$lane3_box xMin] + [$lane3_box xMax]) / 2}]
set m9_width 1.6
set m9_gap 1.2
set m9_offset [expr {fmod(double($lane_centre - [$core xMin]) / $dbu \
  - ($m9_width + $m9_gap) / 2 + 10 * $pitch, $pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] \
  -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] \
  -pitch $pitch -offset [expr {$offset + $pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way, and a via stack along an overlap of the two
# leaves an M7 pad wider than M7's 640 nm limit across its direction. So the
# M8 straps lie between the M6 straps, and M6 is joined to M9 by stacks
# where they cross, five cuts wide (an M7 pad of 488 nm). The default via
# arrays above M6 break the deck's cut spacing, so the cuts are spread to
# 114 nm.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# M6 and M8 run the same way, so joining the lanes' M6 pins to the M8 straps
# above them would fill M7 with via pads along every pin and leave no
# vertical M7 track over the lanes. The pins are joined to M9 by stacks where
# the M9 straps cross them, every 10.8 um on each net, five cuts wide, the
# widest that M7's 640 nm limit allows at this cut pitch. The stacks of one
# pair take about 1.5 um of every 10.8 um of M7 over the lanes.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells c2c_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch 0.114 -max_columns 5

# SRAM GRID
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
