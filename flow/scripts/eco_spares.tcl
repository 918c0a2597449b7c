source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Every cell's master and place, and every net's pins, to find at the end
# what the change touched and to prove that no cell moved.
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
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_list $net]
  }
}

# START TIMING
# The routed start's own parasitics, so that the slack read at the accept
# cone's inputs is the signed-off one.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "ECO: [$inst getName] is $master, expected $pattern"
  }
}

# The output of the inverter that a register's QN drives, which is the
# register's true value.
proc true_net {register} {
  set inverted [pin_net $register QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "ECO: no inverter on $register/QN"
}

# BRIDGE NETS
# track_en loads through an AO32 whose B2 is the CTRL write enable, A1 its
# inverse and A3 the core reset. The enable is an AND4 of the access cycle,
# the CTRL decode of target[1:0], the inverted target[2] and core_write.
set net [dict create]
set track_mux [driver [pin_net {u_ring_bridge/track_en$_SDFFE_PP0P_} D]]
expect_master $track_mux AO32*
set write_enable [[$track_mux findITerm B2] getNet]
dict set net write_enable $write_enable
dict set net core_reset_n [[$track_mux findITerm A3] getNet]
set enable_gate [driver $write_enable]
expect_master $enable_gate AND4*
if {[[$enable_gate findITerm C] getNet] ne [true_net {u_ring_bridge/core_write$_DFFE_PP_}]} {
  error "ECO: [$enable_gate getName]/C is not core_write"
}
if {[[$enable_gate findITerm D] getNet] ne [pin_net {u_ring_bridge/target[2]$_DFFE_PP_} QN]} {
  error "ECO: [$enable_gate getName]/D is not the inverted target[2]"
}
dict set net in_access [[$enable_gate findITerm A] getNet]
dict set net target_low [[$enable_gate findITerm B] getNet]
dict set net target_2_n [pin_net {u_ring_bridge/target[2]$_DFFE_PP_} QN]
dict set net core_write_n [pin_net {u_ring_bridge/core_write$_DFFE_PP_} QN]
dict set net write_data_2 [true_net {u_ring_bridge/core_wdata[2]$_DFFE_PP_}]
dict set net read_data_2 [pin_net {u_ring_bridge/core_data[2]$_DFFE_PP_} D]

# ACCEPT NETS
dict set net valid_n [pin_net {u_trk_sum/second_valid[0]$_SDFF_PP0_} QN]
foreach lane {0 1 2 3} {
  dict set net perr_n_$lane [pin_net "u_trk_sum/second_perr\[$lane\]\$_DFF_P_" QN]
}

# The dump pin: the load of second_valid[0] whose cone reaches pair_valid
# and not sticky_old_gen, so that the new term sits on accept alone.
proc reached_registers {iterm depth} {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  if {$depth == 0} {
    return {}
  }
  set reached {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend reached {*}[reached_registers $load [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $reached
}

set dump_pins {}
foreach load [[dict get $net valid_n] getITerms] {
  if {![$load isInputSignal]} {
    continue
  }
  set reached [reached_registers $load 6]
  if {[lsearch -exact $reached {u_trk_sum/pair_valid$_SDFF_PP0_}] >= 0
      && [lsearch -exact $reached {u_trk_sum/sticky_old_gen$_SDFFE_PP0P_}] < 0} {
    lappend dump_pins $load
  }
}
if {[llength $dump_pins] != 1} {
  error "ECO: [llength $dump_pins] loads of second_valid\[0\] feed accept alone"
}
set dump_pin [lindex $dump_pins 0]
set dump_name "[[$dump_pin getInst] getName]/[[$dump_pin getMTerm] getName]"
if {[$block findInst {u_trk_sum/sticky_old_gen$_SDFFE_PP0P_}] eq "NULL"} {
  error "ECO: no sticky_old_gen register to tell the dump pins apart"
}

# CONE SLACK
# Slack at 909 ps and SS at every input of the cells that form accept,
# written before the patch so that the record shows where the term enters.
set stream [open $::env(ECO_CONE_SLACK) w]
puts $stream "pin slack_ps arrival_ps"
set accept_d [get_pins {u_trk_sum/pair_valid$_SDFF_PP0_/D}]
puts $stream [format "%s %.1f %.1f" [get_full_name $accept_d] [get_property $accept_d slack_max] \
  [get_property $accept_d arrival_max_rise]]
foreach cell [get_fanin -to $accept_d -flat -only_cells -levels 3] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      continue
    }
    puts $stream [format "%s %.1f %.1f" [get_full_name $pin] $slack [get_property $pin arrival_max_rise]]
  }
}
close $stream

# SPARES
# The insertion list names every spare and its master. A spare is free when
# all its inputs are on its group's tie net.
set spares {}
set stream [open $::env(ECO_SPARES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^  (spare_(\w+)_(sdfh|inv|nand2|nor2|aoi22|oai22|xor2|ao22|buf|tielo)_\d+) (\S+)$} $line -> name group kind master]} {
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "ECO: $name is [[$inst getMaster] getName], the list says $master"
    }
    lappend spares [list $name $group $kind]
  }
}
close $stream
if {[llength $spares] == 0} {
  error "ECO: no spare in $::env(ECO_SPARES)"
}

proc is_free {name group} {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]
        && ![string match S? [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
        return 0
      }
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The mean place of the cells that drive or load the given nets, ties and
# spares aside.
proc anchor {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      lassign [center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set used [dict create]
proc pick {kind point} {
  upvar #0 spares spares used used
  lassign $point x y
  set best ""
  foreach spare $spares {
    lassign $spare name group spare_kind
    if {$spare_kind ne $kind || [dict exists $used $name] || ![is_free $name $group]} {
      continue
    }
    lassign [center [find_inst $name]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free $kind spare left"
  }
  return $best
}

# The global router follows the edits below from here on.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# PATCH
# Gate by gate, as the patched RTL's three changes. PERR_USE is the first
# spare flop of the bridge's group, which keeps its clock, scan pins and
# chain place. Its only output is QN, which the chain already uses.
set flop_name spare_bridgecore_sdfh_0
set flop [find_inst $flop_name]
dict set net perr_use_n [pin_net $flop_name QN]

# role          kind   cluster  output          inputs
set patch {
  hold_term     nor2   bridge   hold_term       {A write_enable B perr_use_n}
  perr_use_d    ao22   bridge   perr_use_d      {A1 hold_term A2 core_reset_n B1 write_enable B2 write_data_2}
  ctrl_select_n nand2  bridge   ctrl_select_n   {A in_access B target_low}
  read_n        nand2  bridge   read_n          {A target_2_n B core_write_n}
  ctrl_read     nor2   bridge   ctrl_read       {A ctrl_select_n B read_n}
  perr_use      inv    bridge   perr_use        {A perr_use_n}
  read_mux_n    aoi22  bridge   read_mux_n      {A1 ctrl_read A2 perr_use B1 read_data_2 B2 read_data_2}
  read_mux      inv    bridge   read_mux        {A read_mux_n}
  perr_01       nand2  accept   perr_01         {A perr_n_0 B perr_n_1}
  perr_23       nand2  accept   perr_23         {A perr_n_2 B perr_n_3}
  perr_held     ao22   accept   perr_held       {A1 perr_use_n A2 perr_01 B1 perr_use_n B2 perr_23}
  dump_ok       nor2   accept   dump_ok         {A valid_n B perr_held}
  dump_n        inv    accept   dump_n          {A dump_ok}
}

# Each cluster's spares are taken nearest the mean place of the cells on the
# existing nets that it reads or drives.
set cluster_nets [dict create bridge {} accept {}]
foreach {role kind cluster output inputs} $patch {
  foreach {pin name} $inputs {
    if {[dict exists $net $name] && [lsearch -exact {perr_use_n} $name] < 0} {
      dict lappend cluster_nets $cluster [dict get $net $name]
    }
  }
}
dict lappend cluster_nets bridge [dict get $net read_data_2]
dict lappend cluster_nets accept [$dump_pin getNet]

proc with_touch_cleared {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set roles {}
foreach {role kind cluster output inputs} $patch {
  lassign [pick $kind [anchor [dict get $cluster_nets $cluster]]] name group
  dict set used $name $role
  lappend roles [list $group $name $role $cluster]
  dict set net $output [odb::dbNet_create $block eco2_$output]
  set inst [find_inst $name]
  set tie [$block findNet spare_${group}_tie]
  with_touch_cleared [list $inst $tie] {
    foreach {pin source} $inputs {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [dict get $net $source]
    }
    [$inst findITerm Y] connect [dict get $net $output]
  }
}

# The flop takes its next state, core_data[2] its new read mux and the dump
# pin the gated dump.
set tie [$block findNet spare_bridgecore_tie]
with_touch_cleared [list $flop $tie] {
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [dict get $net perr_use_d]
}
dict set used $flop_name perr_use
lappend roles [list bridgecore $flop_name perr_use bridge]
set iterm [[find_inst {u_ring_bridge/core_data[2]$_DFFE_PP_}] findITerm D]
$iterm disconnect
$iterm connect [dict get $net read_mux]
$dump_pin disconnect
$dump_pin connect [dict get $net dump_n]

# NO CELL CHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "ECO: cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name moved or changed"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "ECO: a cell was removed"
}

# ROUTING
# Only the nets whose pins changed lose their wires. The global router
# routes them into the existing routing, and the detailed router then fills
# in their wires.
set touched {}
foreach db_net [$block getNets] {
  if {[$db_net isSpecial]} {
    continue
  }
  set name [$db_net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $db_net]} {
    lappend touched $db_net
  }
}
foreach db_net $touched {
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

# Dont-touch again on every spare and tie net that the patch used.
foreach {name role} $used {
  [find_inst $name] setDoNotTouch 1
}
foreach db_net [$block getNets] {
  if {[string match spare_*_tie [$db_net getName]]} {
    $db_net setDoNotTouch 1
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ECO REPORT
set length 0
foreach db_net $touched {
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
}
set stream [open $::env(ECO_REPORT) w]
puts $stream "dump_pin $dump_name"
puts $stream "spares_used [llength $roles]"
puts $stream "nets_touched [llength $touched]"
puts $stream [format "wire_rerouted_um %.2f" [expr {double($length) / $dbu}]]
foreach role $roles {
  lassign $role group name function cluster
  lassign [center [find_inst $name]] x y
  puts $stream [format "spare %s %s %s %s %.2f %.2f" $group $name $function $cluster [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach db_net $touched {
  puts $stream "net [$db_net getName]"
}
close $stream
