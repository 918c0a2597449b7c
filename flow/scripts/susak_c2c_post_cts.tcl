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
# The SRAMs get a branch of their own off the trunk's centre, ahead of the
# band's delay stages, so that neither its load nor its wires move the band's
# registers: a buffer beside the centre, which carries the long wire to the
# SRAMs, and beside each SRAM's clock pin its clock gate and a buffer that
# the gate drives. The branch is delayed and the SRAM buffers are sized once
# the band's registers are placed in time.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set centre [$block findInst clk_trunk_centre]
lassign [$centre getLocation] x y
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clk_sram_branch]
$branch setLocation [expr {$x - round(4.0 * $dbu)}] $y
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clk_sram_branch_net]
$branch_net setSigType CLOCK
[$branch findITerm A] connect [[$centre findITerm Y] getNet]
[$branch findITerm Y] connect $branch_net
[$branch findITerm VDD] connect [$block findNet VDD]
[$branch findITerm VSS] connect [$block findNet VSS]

foreach entry $::sram_gates {
  lassign $entry name pin_name gate_name
  set sram [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin_box [[$sram findITerm $pin_name] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  $gate setLocation [expr {$pin_x - round(4.0 * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $branch_net
  set gate_output [[$gate findITerm GCLK] getNet]
  [$sram findITerm $pin_name] disconnect
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation [expr {$pin_x - round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $gate_output
  [$buffer findITerm Y] connect $output
  [$sram findITerm $pin_name] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set_dont_touch [list $gate_name ${name}_clock_buffer]
}
set_dont_touch [list clk_sram_branch clk_sram_branch_net]
estimate_parasitics -placement

# REGISTER TREE DELAY
# The band's registers are brought to 15 ps ahead of the mean arrival at the
# lane registers at SS, which flat skew across the core domain needs. They lead because the band's path from the trunk's
# centre shrinks less at FF than the lanes' trees: balanced at SS, the band
# came 15 ps after the lanes at FF, and the lanes' sums into the band stations
# took 900 hold buffers. A stage is added while it brings the band nearer.
set band_lead 15.0
set lane_registers [expr {[lane_pin_mean] + [lane_latency]}]
set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
set stages 0
while {$gap > 6.0 && $stages < 20} {
  set gap_before $gap
  delay_stage clk_trunk_registers/A clk_register_delay$stages
  incr stages
  set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
}

# A stage is about 20 ps, more than the window. Where the last one overshoots
# by more than the gap it closed, it is taken out again. The lanes' trunk is
# padded only for a band that is late without any stage.
if {$stages > 0 && $gap < -10.0 && abs($gap_before) < abs($gap)} {
  incr stages -1
  remove_stage clk_trunk_registers clk_register_delay$stages
  set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
}
set lane_stages 0
while {$stages == 0 && $gap < -10.0 && $lane_stages < 20} {
  delay_stage clk_trunk_north/A clk_north_delay$lane_stages
  delay_stage clk_trunk_south/A clk_south_delay$lane_stages
  incr lane_stages
  set lane_registers [expr {[lane_pin_mean] + [lane_latency]}]
  set gap [expr {$lane_registers - $band_lead - [mean_clock_arrival clk slow]}]
}
set register_mean [mean_clock_arrival clk slow]
puts [format "band registers %.1f ps, lane registers %.1f ps" $register_mean $lane_registers]

# SRAM ARRIVAL
# The pins are put about 30 ps ahead of the register mean, which helps the
# read path and the hold checks at the SRAM inputs. Stages ahead of the
# branch take the delay that all SRAMs share, and each SRAM's buffer is then
# sized and delayed for its own target.
set lead 30.0
set target [expr {[mean_clock_arrival clk slow] - $lead}]
proc earliest_sram {target} {
  set early 1e12
  foreach entry $::sram_gates {
    lassign $entry name pin_name
    set early [expr {min($early, $target - [clock_arrival $name/$pin_name])}]
  }
  return $early
}
set stages 0
while {[earliest_sram $target] > 25.0 && $stages < 20} {
  delay_stage clk_sram_branch/A clk_sram_delay$stages
  incr stages
}
foreach entry $::sram_gates {
  lassign $entry name pin_name
  puts "SRAM $name: [match_arrival ${name}_clock_buffer $name/$pin_name $target]"
}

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
foreach entry $::sram_gates {
  lassign $entry name pin_name
  puts $summary [format "%s/%s %8.1f ps" $name $pin_name [clock_arrival $name/$pin_name]]
}
close $summary

# REPAIR
source [file join [file dirname [info script]] post_cts.tcl]
