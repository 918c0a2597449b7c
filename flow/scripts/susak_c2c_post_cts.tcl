set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_estimate -placement
source [file join [file dirname [info script]] susak_c2c_clock.tcl]

# LANE TREE LATENCY
# The lanes' own trees, as their slow view states them: midway between the
# early and late rise at the slew that the trunk gives the lane pins.
set view [open [lindex $::env(MACRO_SLOW_LIBS) 0]]
set text [read $view]
close $view
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set ::lane_view_tables {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
  if {![regexp $pattern $clock_pin -> template values]} {
    error "the lane's slow view states no $type"
  }
  set index 0
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
  if {$template ne "scalar" && ![regexp $pattern $text -> index]} {
    error "the lane's slow view has no template $template"
  }
  lappend ::lane_view_tables [split $index ,] [split $values ,]
}

proc table_value {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc lane_latency {} {
  set sum 0.0
  foreach lane {0 1 2 3} {
    set slew [get_property [get_pins u_lane$lane/clk] slew_max]
    lassign $::lane_view_tables min_index min_values max_index max_values
    set sum [expr {$sum + ([table_value $min_index $min_values $slew] + [table_value $max_index $max_values $slew]) / 2.0}]
  }
  expr {$sum / 4.0}
}
puts [format "lane tree latency %.1f ps" [lane_latency]]

# NEAR AND FAR LANES
# The near lane of each pair is matched to the far one, which is reached
# over the near lane on M7.
foreach {near far} {1 0 2 3} {
  puts "lane $near: [match_arrival clk_trunk_lane$near u_lane$near/clk [clock_arrival u_lane$far/clk]]"
}

# LANE PIN ARRIVAL
# The trunk is not padded. Its four buffers and the M7 wires over the near
# lanes bring clk to the lane pins about 200 ps after the port on this
# estimate, and 175 to 184 ps once routed, which the lanes' constraints state
# as 177 ps and the clock report holds. A trunk far off that stops here,
# since the lanes' views and budgets were written for it.
set pin_mean [lane_pin_mean]
puts [format "lane pins at %.1f ps" $pin_mean]
if {abs($pin_mean - 200.0) > 30.0} {
  error [format "lane pins at %.1f ps, the lanes' constraints assume 200 ps" $pin_mean]
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed by the latest
# register tree net that leaves room for a buffer and its wire, the nearer
# the better, and delayed further where that is early. The pin is put about
# 30 ps ahead of the register mean, which helps the read path and the hold
# checks at the SRAM inputs.
set lead 30.0
set target [expr {[mean_clock_arrival clk slow] - $lead}]
set tree_nets {}
set pending [list [[[$block findInst clk_trunk_registers] findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  lappend tree_nets [list $net [clock_arrival [$driver getName]/Y] $driver]
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm $pin_name] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_cost 1e12
  foreach entry $tree_nets {
    lassign $entry net arrival driver
    set room [expr {$target - $arrival}]
    if {$room < 45.0} continue
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {$room + $distance / 4.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation [expr {$pin_x - round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  [$sram findITerm $pin_name] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  estimate_parasitics -placement
  puts "SRAM $name from [$best getName]: [match_arrival [$buffer getName] $name/$pin_name $target]"
}

# The SRAM buffers load the upper tree, so the registers come later, and the
# buffers are matched once more.
set target [expr {[mean_clock_arrival clk slow] - $lead}]
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  puts "SRAM $name again: [match_arrival ${name}_clock_buffer $name/$pin_name $target]"
}

# REGISTER TREE DELAY
# The band's registers, and the SRAMs with them, are brought to 15 ps ahead
# of the mean arrival at the lane registers at SS, which flat skew across the
# core domain needs. They lead because the band's path from the trunk's
# centre shrinks less at FF than the lanes' trees: balanced at SS, the band
# came 15 ps after the lanes at FF, and the lanes' sums into the band stations
# took 900 hold buffers. A stage is added while it brings the band nearer.
set band_lead 15.0
set lane_registers [expr {[lane_pin_mean] + [lane_latency]}]
set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
set stages 0
while {$gap > 6.0 && $stages < 20} {
  delay_stage clk_trunk_registers/A clk_register_delay$stages
  incr stages
  set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
}
set stages 0
while {$gap < -10.0 && $stages < 20} {
  delay_stage clk_trunk_north/A clk_north_delay$stages
  delay_stage clk_trunk_south/A clk_south_delay$stages
  incr stages
  set lane_registers [expr {[lane_pin_mean] + [lane_latency]}]
  set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
}
set register_mean [mean_clock_arrival clk slow]
puts [format "band registers %.1f ps, lane registers %.1f ps" $register_mean $lane_registers]

detailed_placement
estimate_parasitics -placement

# CLOCK SUMMARY
set summary [open $::env(REPORTS_DIR)/clock_trunk.txt w]
foreach lane {0 1 2 3} {
  puts $summary [format "u_lane%d/clk %8.1f ps" $lane [clock_arrival u_lane$lane/clk]]
}
puts $summary [format "lane registers %8.1f ps (view latency %.1f ps)" \
  [expr {[lane_pin_mean] + [lane_latency]}] [lane_latency]]
puts $summary [format "band registers %8.1f ps (mean)" [mean_clock_arrival clk slow]]
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  puts $summary [format "%s/%s %8.1f ps" $name $pin_name [clock_arrival $name/$pin_name]]
}
close $summary

# REPAIR
source [file join [file dirname [info script]] post_cts.tcl]
