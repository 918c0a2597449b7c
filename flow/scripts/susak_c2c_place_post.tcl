# SPARE GROUPS BESIDE CONTROL LOGIC
# Placed now, since they follow the registers that they serve.
source [file join [file dirname [info script]] susak_c2c_spares.tcl]

# The buffers of the ports at the band, outside the strip fence, may be sized
# from now on.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [$inst getGroup] eq "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}
