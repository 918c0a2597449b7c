set block [ord::get_db_block]
set core [$block getCoreArea]

# STRIP FENCES
# The strips beside the lanes hold only the buffers of the ports across from
# the lane pins. Left open, the placer fills them with tracker stations that
# are drawn to the lane pins, which are only reachable over the lanes.
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set region [odb::dbRegion_create $block port_strips]
$region setRegionType EXCLUSIVE
foreach {low high} [list [$lane3 yMin] [$lane2 yMax] [$lane1 yMin] [$lane0 yMax]] {
  odb::dbBox_create $region [$core xMin] $low [$lane0 xMin] $high
  odb::dbBox_create $region [$lane0 xMax] $low [$core xMax] $high
}
set group [odb::dbGroup_create $region port_buffers]

# PORT BUFFERS
# The buffers are put in here, not by the placement step, so that they can
# join the fence first. All are kept from the buffer removal ahead of global
# placement. Those in the strips stay so, since each drives one lane pin or
# one port a few microns away, and those at the band are let go after it.
set port_buffer BUFx2_ASAP7_75t_R
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell $port_buffer
set ::env(DONT_BUFFER_PORTS) 1

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
  set at_band [expr {$y >= [$lane2 yMax] && $y <= [$lane1 yMin]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} continue
    $inst setDoNotTouch 1
    if {!$at_band} {
      $group addInst $inst
    }
  }
}
puts "port buffers in the strips: [llength [$group getInsts]]"
