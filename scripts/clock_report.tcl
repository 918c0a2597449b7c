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

# SINKS
# The timer counts an SRAM as a register, so SRAMs are taken out of the
# register list and reported on their own.
set out [open $out_file.new w]
puts $out [join {record mode corner pin partition kind station clock early late} \t]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set cell_name [get_full_name $cell]
    puts $out [join [list sink $mode $corner $name [sink_partition $name] register \
      [sink_station $cell_name] $clock {*}[arrivals $pin]] \t]
  }
}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  set name [get_full_name $pin]
  puts $out [join [list sink $mode $corner $name [sink_partition $name] sram - clk {*}[arrivals $pin]] \t]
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
    puts $out [join [list lane_pin $mode $corner [get_full_name $pin] $lane driver - clk {*}[arrivals $pin]] \t]
  }
  foreach pin [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    puts $out [join [list lane_pin $mode $corner [get_full_name $pin] $lane load - clk {*}[arrivals $pin]] \t]
  }
}
close $out
file rename -force $out_file.new $out_file
