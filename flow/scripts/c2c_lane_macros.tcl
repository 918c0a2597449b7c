set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro origins are put on multiples of the M4 and M5 pitch (48 nm), so the
# banks' M4 pins sit on tracks.
proc on_pitch {microns direction} {
  set pitch 0.048
  set steps [expr {$microns / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {int(round($steps * $pitch * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# BANK GROUPS
set near_banks {}
set far_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match $::env(BANK_NEAR_PATTERN) $name]} {
    lappend near_banks [list $name $inst]
  } elseif {[string match $::env(BANK_FAR_PATTERN) $name]} {
    lappend far_banks [list $name $inst]
  } else {
    error "macro $name belongs to neither bank group"
  }
}
if {[llength $near_banks] != 4 || [llength $far_banks] != 4} {
  error "expected 4 near and 4 far banks, found [llength $near_banks] and [llength $far_banks]"
}
set near_banks [lsort -dictionary -index 0 $near_banks]
set far_banks [lsort -dictionary -index 0 $far_banks]

# ROW ALONG THE NORTH EDGE
# Each bank has its pin channel on its west side. The spare width of the core
# is shared out over the eight channels, so no gap between the groups is wide
# enough to keep a row and take cells into the bank row.
set master [[lindex $near_banks 0 1] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set row_y [on_pitch [expr {double([$core yMax] - $bank_height) / $dbu}] down]

set least_channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set bank_count [expr {[llength $near_banks] + [llength $far_banks]}]
set spare [expr {[$core dx] / $bank_count - $bank_width}]
set channel [on_pitch [expr {double($spare) / $dbu - 0.048}] down]
if {$channel < $least_channel} {
  error "the bank row does not fit the core width with $::env(BANK_CHANNEL) um channels"
}

set x [$core xMin]
foreach bank [concat $near_banks $far_banks] {
  set inst [lindex $bank 1]
  set x [on_pitch [expr {double($x + $channel) / $dbu}] up]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $bank_width}]
}
if {$x > [$core xMax]} {
  error "the bank row does not fit the core width"
}
puts [format "bank channels %.3f um" [expr {double($channel) / $dbu}]]

foreach bank [concat $near_banks $far_banks] {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  puts [format "bank %-40s %s at %.3f %.3f" [lindex $bank 0] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
