set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins. VDD and VSS alternate every
# 5.4 um, and the first VDD centre (pdngen's offset is a centre line) lies
# half the remainder of the core height plus half a pitch above the core edge. Mirrored about the middle, VDD then
# falls on VDD, so the pattern is the same from the bottom edge in R0 and MX
# and the top's M8 straps land on it in both.
set m6_pitch 10.8
set m6_width 0.544
set core_height [expr {double([$core dy]) / $dbu}]
set remainder [expr {fmod($core_height, $m6_pitch)}]
set m6_offset [expr {$remainder / 2 + $m6_pitch / 2}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRID
# M5 straps cross the banks' M4 supply rails at a finer pitch than the core
# grid, and join the M6 straps above them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
