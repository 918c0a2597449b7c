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
# Each bank has its pin channel on its west side. The near group starts at
# the west edge and the far group ends at the east edge, so any spare width
# falls between the groups.
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set master [[lindex $near_banks 0 1] getMaster]
set bank_width [$master getWidth]
set bank_height [$master getHeight]
set row_y [on_pitch [expr {double([$core yMax] - $bank_height) / $dbu}] down]

set x [expr {[$core xMin] + $channel}]
foreach bank $near_banks {
  set inst [lindex $bank 1]
  set x [on_pitch [expr {double($x) / $dbu}] up]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $bank_width + $channel}]
}
set near_end $x

set x [expr {[$core xMax] - $bank_width}]
foreach bank [lreverse $far_banks] {
  set inst [lindex $bank 1]
  set x [on_pitch [expr {double($x) / $dbu}] down]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x - $channel - $bank_width}]
}
if {$x + $bank_width < $near_end - $channel} {
  error "the bank row does not fit the core width"
}

foreach bank [concat $near_banks $far_banks] {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  puts [format "bank %-40s %s at %.3f %.3f" [lindex $bank 0] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
