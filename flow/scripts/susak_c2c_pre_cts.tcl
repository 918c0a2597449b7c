set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer of the trunk, driven by one net and driving a new one of its own
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GEOMETRY
# The band lies between lanes 1 and 2. Trunk cells stand one row inside the
# band's rows, which start 3 um from the lanes.
set clk_net [[$block findBTerm clk] getNet]
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set band_bottom [[[$block findInst u_lane2] getBBox] yMax]
set band_top [[[$block findInst u_lane1] getBBox] yMin]
set inset [expr {round(3.54 * $dbu)}]
set lane_pins {}
foreach lane {0 1 2 3} {
  dict set lane_pins $lane [[$block findInst u_lane$lane] findITerm clk]
}
set centre_x [lindex [pin_centre [dict get $lane_pins 1]] 0]
set band_y [expr {($band_bottom + $band_top) / 2}]
set root_x [expr {[[$clk_pin getBBox] xMax] + round(4.0 * $dbu)}]

# SINKS TAKEN OFF THE PORT NET
# The lanes get the trunk, and the SRAMs' clock gates are hung on the
# register tree once it is built, so neither joins the tree builder's trees.
set ::sram_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $iterm disconnect
    continue
  }
  if {![string match ICG* [$master getName]]} continue
  set sram ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set sram $load
    }
  }
  if {$sram eq ""} continue
  $iterm disconnect
  lappend ::sram_gates [list [[$sram getInst] getName] [[$sram getMTerm] getName] [$inst getName]]
}

# TRUNK
# From the clk port along the band to its centre, then north and south to
# a driver for each lane pin. The lanes beyond the near pair are reached over
# the near lanes on M7, so their drivers are the largest.
set root [trunk_buffer clk_trunk_root BUFx12f_ASAP7_75t_R $clk_net $root_x $band_y]
set centre [trunk_buffer clk_trunk_centre BUFx12f_ASAP7_75t_R $root $centre_x $band_y]
set north [trunk_buffer clk_trunk_north BUFx12f_ASAP7_75t_R $centre $centre_x \
  [expr {$band_top - $inset - round(1.08 * $dbu)}]]
set south [trunk_buffer clk_trunk_south BUFx12f_ASAP7_75t_R $centre $centre_x \
  [expr {$band_bottom + $inset + round(0.54 * $dbu)}]]
foreach {lane branch y} [list 0 $north [expr {$band_top - $inset}] 1 $north [expr {$band_top - $inset}] \
    2 $south [expr {$band_bottom + $inset}] 3 $south [expr {$band_bottom + $inset}]] {
  set x [expr {$centre_x + ($lane % 2 ? round(1.0 * $dbu) : -round(1.0 * $dbu))}]
  set net [trunk_buffer clk_trunk_lane$lane BUFx12f_ASAP7_75t_R $branch $x $y]
  [dict get $lane_pins $lane] connect $net
}

# REGISTER TREE ROOT
# The band's registers hang on their own root beside the centre. Its delay
# to the lanes' register arrival is set after the tree is built.
set registers [trunk_buffer clk_trunk_registers BUFx12f_ASAP7_75t_R $centre \
  [expr {$centre_x + round(4.0 * $dbu)}] $band_y]
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] eq [$block findInst clk_trunk_root]} continue
  $iterm disconnect
  $iterm connect $registers
}

foreach inst {clk_trunk_root clk_trunk_centre clk_trunk_north clk_trunk_south
    clk_trunk_lane0 clk_trunk_lane1 clk_trunk_lane2 clk_trunk_lane3 clk_trunk_registers} {
  set_dont_touch [get_cells $inst]
}
puts "clock trunk built, [llength $::sram_gates] SRAM clock gates taken off"

# TREE BUILDER
# Trees are built below the register root and on ring_clk only, so the
# trunk stays as drawn. The tree is of buffers, which the SRAM clocks are
# later hung on.
set cts_args [list -clk_nets [list [$registers getName] [[[$block findBTerm ring_clk] getNet] getName]] \
  -sink_clustering_enable -repair_clock_nets]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend cts_args {*}$::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) $cts_args
