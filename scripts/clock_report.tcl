source scripts/flat_session.tcl
set out_file $::env(REPORT_FILE)
file mkdir [file dirname $out_file]

# SINK CLASSES
# Stations are found by instance name: the trk_bcast instances of the
# tracker's broadcast and the two receive registers of trk_sum.
set broadcast_patterns {u_trk_coef/u_bcast_near/* u_trk_coef/g_lane*.u_bcast_lane/* u_trk_coef/u_bcast_copy/*}
set receive_patterns {u_trk_sum/first_* u_trk_sum/second_*}

proc sink_partition {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return top
}

proc sink_station {name} {
  foreach pattern $::broadcast_patterns {
    if {[string match $pattern $name]} {
      return broadcast
    }
  }
  foreach pattern $::receive_patterns {
    if {[string match $pattern $name]} {
      return receive
    }
  }
  return -
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# CLOCK GATES
# Gates are found by cell, not by name, so that a gate the report does not
# know by name is still listed and fails its class check. A gate's ancestors
# are the gates in the fan-in of its clock pin, and its parent is the one with
# the most ancestors of its own.
set gates {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  dict set gates [get_full_name $cell] $cell
}
if {![dict size $gates]} {
  error "no clock gate cells in $::env(FLAT_TOP_NETLIST) or $::env(FLAT_LANE_NETLIST)"
}

set ancestors {}
dict for {name cell} $gates {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set found {}
  foreach upstream [get_fanin -to $clock_pin -flat -only_cells] {
    set upstream_name [get_full_name $upstream]
    if {$upstream_name ne $name && [dict exists $gates $upstream_name]} {
      lappend found $upstream_name
    }
  }
  dict set ancestors $name $found
}

set parents {}
dict for {name found} $ancestors {
  set parent -
  foreach upstream $found {
    if {$parent eq "-" || [llength [dict get $ancestors $upstream]] > [llength [dict get $ancestors $parent]]} {
      set parent $upstream
    }
  }
  dict set parents $name $parent
}

# Each sink is given the deepest gate whose output reaches it.
set nearest {}
dict for {name cell} $gates {
  set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set depth [llength [dict get $ancestors $name]]
  foreach pin [get_fanout -from $output -flat -endpoints_only] {
    set sink [get_full_name $pin]
    if {![dict exists $nearest $sink] || [lindex [dict get $nearest $sink] 1] < $depth} {
      dict set nearest $sink [list $name $depth]
    }
  }
}

proc gate_above {name} {
  if {[dict exists $::nearest $name]} {
    return [lindex [dict get $::nearest $name] 0]
  }
  return -
}

# SINKS
# The timer counts an SRAM as a register, so SRAMs are taken out of the
# register list and reported on their own.
set out [open $out_file.new w]
puts $out [join {record mode corner pin partition kind station clock early late gate cell} \t]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set cell_name [get_full_name $cell]
    puts $out [join [list sink $mode $corner $name [sink_partition $name] register \
      [sink_station $cell_name] $clock {*}[arrivals $pin] [gate_above $name] [get_property $cell ref_name]] \t]
  }
}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  set name [get_full_name $pin]
  puts $out [join [list sink $mode $corner $name [sink_partition $name] sram - clk {*}[arrivals $pin] \
    [gate_above $name] [get_property $cell ref_name]] \t]
}

# Gate rows give the arrival at the clock pin (gate) and at the output
# (gate_output), with the parent gate in the gate column.
dict for {name cell} $gates {
  foreach {record pin_name} {gate CLK gate_output GCLK} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    puts $out [join [list $record $mode $corner $name [sink_partition $name] - - clk {*}[arrivals $pin] \
      [dict get $parents $name] [get_property $cell ref_name]] \t]
  }
}

# LANE CLOCK PINS
# A hierarchical pin has no arrival of its own, so each lane pin is given by
# the top's driver of its net and by the first cells inside the lane.
foreach lane $lanes {
  set port [get_pins -quiet $lane/clk]
  if {$port eq ""} {
    continue
  }
  set net [get_nets -of_objects $port]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    puts $out [join [list lane_pin $mode $corner [get_full_name $pin] $lane driver - clk {*}[arrivals $pin] - -] \t]
  }
  foreach pin [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    puts $out [join [list lane_pin $mode $corner [get_full_name $pin] $lane load - clk {*}[arrivals $pin] - -] \t]
  }
}
close $out
file rename -force $out_file.new $out_file
