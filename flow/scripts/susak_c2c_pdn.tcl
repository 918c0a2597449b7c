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

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] \
  -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] \
  -pitch $pitch -offset [expr {$offset + $pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way, and a via stack along an overlap of the two
# leaves an M7 pad wider than M7's 640 nm limit across its direction. So the
# M8 straps lie between the M6 straps, and M6 is joined to M9 by stacks
# where they cross, three cuts wide. The default via arrays above M6 break
# the deck's cut spacing, so the cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# M6 and M8 run the same way, so joining the lanes' M6 pins to the M8 straps
# above them would fill M7 with via pads along every pin and leave no
# vertical M7 track over the lanes. The pins are joined to M9 by stacks where
# the M9 straps cross them, every 21.6 um, three cuts wide so that each
# stack takes few of the M7 tracks beside the lanes' tracker pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells c2c_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch 0.114 -max_columns 3

# SRAM GRID
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
