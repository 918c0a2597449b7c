source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Every start cell's master and place, and every net's pins, so that the
# cells that moved or changed size and the nets that lost or gained a pin
# can be found at the end.
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_list $net]
  }
}

# The fill goes now and comes back after routing. It takes the same names
# and places wherever the rows did not change.
remove_fillers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# Timing of the start, on the same estimates as the ECO's own reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# CONES
# The cone file lists the changed registers, the cells between them and
# the registers, macros and ports that they read (the leaves), all in the
# patched netlist's names.
set registers {}
set cells {}
set leaves {}
set stream [open $::env(ECO_CONES)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    register {lappend registers [lrange $line 1 end]}
    cell {lappend cells [lrange $line 1 end]}
    leaf {lappend leaves [lrange $line 1 end]}
    default {error "unknown line in the cone file: $line"}
  }
}
close $stream

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "eco1/$name"]
  if {$net eq "NULL"} {
    error "net eco1/$name exists already"
  }
  return $net
}

# NEW REGISTERS
# A register the routed top lacks is made as the scan flop of its size and
# Vt, as the flow's scan swap does.
set net_map [dict create]
set new_registers {}
set changed_registers {}
foreach register $registers {
  lassign $register name master d_net qn_net
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed_registers [list $inst $d_net]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  if {$qn_net ne ""} {
    set net [eco_net $qn_net]
    [$inst findITerm QN] connect $net
    dict set net_map $qn_net $net
  }
  lappend new_registers [list $inst $d_net]
}

# LEAVES
foreach leaf $leaves {
  lassign $leaf net_name kind owner pin
  if {[dict exists $net_map $net_name]} {
    continue
  }
  if {$kind eq "port"} {
    set net [[$block findBTerm $owner] getNet]
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "leaf $owner of the cones is not in the routed top"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [eco_net $net_name]
      $iterm connect $net
    }
  }
  dict set net_map $net_name $net
}

# CONE CELLS
set cone_cells {}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco1/$name"]
  foreach {pin net_name} $pins {
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [eco_net $net_name]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
  lappend cone_cells $inst
}
puts "ECO: [llength $cone_cells] cone cells copied, [llength $new_registers] new registers,\
  [llength $changed_registers] changed registers"

# ROOTS
# Each changed register's D pin moves to its new cone, and its old cone is
# swept where nothing else reads it.
set old_nets {}
foreach item $changed_registers {
  lassign $item inst d_net
  set iterm [$inst findITerm D]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $net_map $d_net]
}
foreach item $new_registers {
  lassign $item inst d_net
  [$inst findITerm D] connect [dict get $net_map $d_net]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
}
puts "ECO: [llength $removed] start cells swept"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it shares a net with,
# leaving out wide nets such as the resets and the scan enable while it has
# others. Cells that only meet new cells follow in later passes.
proc neighbour_mean {inst limit} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set new_cells [concat [lmap item $new_registers {lindex $item 0}] $cone_cells]
foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
foreach limit {40 40 40 40 40 40 40 40 1000000 1000000} {
  foreach inst $new_cells {
    set place [neighbour_mean $inst $limit]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# CLOCK LEAF
# The new flops get a leaf buffer of their own, hung on the net that feeds
# the leaf buffer of most of their neighbours, so that they are clocked with
# the band registers around them. Another 32 clock pins on an existing leaf
# would slow it and every register on it.
set flops [lmap item $new_registers {lindex $item 0}]
lassign [centroid $flops] flop_x flop_y
set leaf_votes [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[distance $inst $flop_x $flop_y] > 20 * $dbu} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      dict incr leaf_votes [[$iterm getInst] getName]
    }
  }
}
if {[dict size $leaf_votes] == 0} {
  error "no clock leaf drives a register within 20 um of the new flops"
}
set neighbour_leaf [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_votes] 0]]
set trunk_net [[$neighbour_leaf findITerm A] getNet]
set leaf_buffer [odb::dbInst_create $block [$neighbour_leaf getMaster] eco1/clkbuf_leaf_tstat]
set leaf_net [odb::dbNet_create $block eco1/clknet_leaf_tstat]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $trunk_net
[$leaf_buffer findITerm Y] connect $leaf_net
foreach flop $flops {
  [$flop findITerm CLK] connect $leaf_net
}
$leaf_buffer setLocation $flop_x $flop_y
$leaf_buffer setPlacementStatus PLACED
lappend new_cells $leaf_buffer
set trunk_sinks {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_sinks [[$iterm getInst] getName]
  }
}
puts "ECO: leaf buffer beside [$neighbour_leaf getName] ([[$neighbour_leaf getMaster] getName]) on [$trunk_net getName],\
  whose [llength $trunk_sinks] sinks are touched"

# SCAN
# The new flops join the nearest top chain of the core clock between two
# of its flops, in a snake from the first, and take that chain's enable.
# Flops of the Newton step and the broadcast are passed over, since the
# longer scan wire would load their tightest paths, and so are the
# synchronizers.
set chain_flop ""
set best 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync* $name] || [string match u_trk_newton/* $name] || [string match *bcast* $name]} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] eq [$leaf_net getName]} {
    continue
  }
  set qn_net [[$inst findITerm QN] getNet]
  set next_si ""
  foreach iterm [$qn_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && ![string match *sync* [[$iterm getInst] getName]]} {
      set next_si $iterm
    }
  }
  if {$next_si eq ""} {
    continue
  }
  set clock_driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [[$iterm getInst] getName]
    }
  }
  if {![string match *clk_trunk_registers* $clock_driver]} {
    continue
  }
  set gap [distance $inst $flop_x $flop_y]
  if {$chain_flop eq "" || $gap < $best} {
    set chain_flop $inst
    set chain_next $next_si
    set best $gap
  }
}
if {$chain_flop eq ""} {
  error "no top chain of the core clock near the new flops"
}

set order {}
set left $flops
lassign [$chain_flop getLocation] x y
while {[llength $left] > 0} {
  set nearest [lindex $left 0]
  foreach flop $left {
    if {[distance $flop $x $y] < [distance $nearest $x $y]} {
      set nearest $flop
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  lassign [$nearest getLocation] x y
}

set scan_enable [[$chain_flop findITerm SE] getNet]
set previous [[$chain_flop findITerm QN] getNet]
$chain_next disconnect
foreach flop $order {
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$chain_next connect $previous
puts "ECO: chain goes [$chain_flop getName] -> [llength $order] new flops -> [[$chain_next getInst] getName]"

# LEGAL PLACES
# Only new cells move: every start cell is fixed while the placer runs, and
# one that moved all the same stops the ECO.
proc place_new_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master x y status
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne [list $x $y]} {
        lappend moved $name
      }
    }
  }
  if {[llength $moved] > 0} {
    error "the placer moved start cells: $moved"
  }
}

global_connect
place_new_cells
global_route -end_incremental

# TIMING
# Setup and hold are repaired with new cells and the sizes of new cells.
# Start cells are untouchable to the repair.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
# Only the nets that the ECO made or changed may take a buffer, so the
# repair leaves the frozen paths as they were signed off.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [pin_list $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
place_new_cells
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# REROUTE
# Wires go from every net that gained or lost a pin, or whose cells moved or
# changed size.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict set changed_cells $name added
  } else {
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed_cells $name resized
    } elseif {$x != $now_x || $y != $now_y} {
      dict set changed_cells $name moved
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: $rerouted nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ECO REPORT
set stream [open $::env(ECO_REPORT) w]
puts $stream "cone_cells [llength $cone_cells]"
puts $stream "new_registers [llength $new_registers]"
puts $stream "changed_registers [llength $changed_registers]"
puts $stream "leaf_buffer [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] [$trunk_net getName] beside [$neighbour_leaf getName]"
puts $stream "chain [$chain_flop getName] [[$chain_next getInst] getName]"
puts $stream "nets_to_route $rerouted"
foreach name $removed {
  puts $stream [list removed $name]
}
dict for {name kind} $changed_cells {
  if {![string match FILLER_* $name]} {
    puts $stream [list $kind $name]
  }
}
foreach name $trunk_sinks {
  puts $stream [list trunk_sink $name]
}
close $stream
