set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round(0.048 * $dbu)}]

# A coordinate on the 48 nm grid of M4 and M5, plus an offset, rounded up or down
proc on_pitch {value direction {offset 0}} {
  set pitch [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set steps [expr {double($value - $offset) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  expr {int($steps) * $pitch + $offset}
}

# The one macro whose name matches a pattern (SRAMs sit inside wrappers)
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place {pattern orient x y} {
  set inst [find_macro $pattern]
  set name [$inst getName]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro %-14s %-3s at %.3f %.3f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  return $inst
}

# LANES
# Lanes 0 and 1 stand north of the band and lanes 2 and 3 south of it, the
# lower pair mirrored so that every lane's band-facing edge faces the band.
# The outline chose the channels and the band, so the column fills the core.
set lane [[ord::get_db] findMaster c2c_lane]
set lane_height [$lane getHeight]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]
set band [expr {round($::env(BAND_HEIGHT) * $dbu)}]
set x [on_pitch [expr {[$core xMin] + round($::env(STRIP_WIDTH) * $dbu)}] up]

set lane3_y [$core yMin]
set lane2_y [expr {$lane3_y + $lane_height + $channel}]
set lane1_y [expr {$lane2_y + $lane_height + $band}]
set lane0_y [expr {$lane1_y + $lane_height + $channel}]
if {$lane0_y + $lane_height != [$core yMax]} {
  error "the lane column does not fill the core"
}
foreach y [list $lane0_y $lane1_y $lane2_y $lane3_y] {
  if {$y % $pitch} {
    error "lane origin [expr {double($y) / $dbu}] is off the 48 nm pitch"
  }
}
place u_lane0 R0 $x $lane0_y
place u_lane1 R0 $x $lane1_y
place u_lane2 MX $x $lane2_y
place u_lane3 MX $x $lane3_y

# BAND SRAMS
# The recipe and pitch memories stand at the west end of the band and the
# coefficient table at its centre, each with its pin channel to its west.
set band_bottom [expr {$lane2_y + $lane_height}]
set band_top $lane1_y
set bank_channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set recipe [[find_macro u_recipe_mem*] getMaster]
set coef [[find_macro u_coef_mem*] getMaster]
set recipe_y [on_pitch [expr {($band_bottom + $band_top - [$recipe getHeight]) / 2}] down]
set coef_y [on_pitch [expr {($band_bottom + $band_top - [$coef getHeight]) / 2}] down]

set sram_x [on_pitch [expr {$x + $bank_channel}] up]
place u_recipe_mem* R0 $sram_x $recipe_y
set sram_x [on_pitch [expr {$sram_x + [$recipe getWidth] + $bank_channel}] up]
place u_pitch_mem* R0 $sram_x $recipe_y
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
place u_coef_mem* R0 [on_pitch [expr {$centre - [$coef getWidth] / 2}] down] $coef_y
