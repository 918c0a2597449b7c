source scripts/flat_session.tcl
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# PIN KINDS
set ring_registers {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_registers [get_full_name $cell] 1
}
set receive_patterns {u_trk_sum/first_* u_trk_sum/second_*}
set broadcast_patterns {u_trk_coef/u_bcast_near/* u_trk_coef/g_lane*.u_bcast_lane/* u_trk_coef/u_bcast_copy/*}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Kind of a path start or end, as partition and role, such as lane_register
# or top_sram_input.
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    switch -glob -- $name {
      pix* {return pixel_port}
      scan_in* - scan_en {return scan_port}
      scan_out* {return scan_out_port}
      ring_* {return ring_port}
      rst_n {return reset_port}
      res* {return result_port}
      default {return other_port}
    }
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set partition top
  if {[regexp {^u_lane[0-9]+/} $name]} {
    set partition lane
  }
  set pin_name [get_property $pin lib_pin_name]
  if {[string match ICG* [get_property $cell ref_name]]} {
    if {$pin_name eq "ENA"} {
      return ${partition}_gate_enable
    }
    if {$pin_name eq "SE"} {
      return ${partition}_scan_input
    }
  }
  if {[string match fakeram* [get_property $cell ref_name]]} {
    if {[get_property $pin direction] eq "input" && $pin_name ne "clk"} {
      return ${partition}_sram_input
    }
    return ${partition}_sram
  }
  if {[dict exists $::ring_registers $cell_name]} {
    return ring_register
  }
  set role register
  if {$partition eq "top" && [matches_any $cell_name $::receive_patterns]} {
    set role receive_station
  } elseif {$partition eq "top" && [matches_any $cell_name $::broadcast_patterns]} {
    set role broadcast_station
  }
  if {$pin_name eq "SI"} {
    return ${partition}_scan_input
  }
  return ${partition}_$role
}

# Class of a path from its start and end kinds, scan and ring first.
proc path_class {start end} {
  if {$start eq "scan_port" || $end in {lane_scan_input top_scan_input scan_out_port}} {
    return scan
  }
  if {$start in {ring_register ring_port} || $end in {ring_register ring_port}} {
    return ring
  }
  if {$end in {top_sram_input lane_sram_input}} {
    return sram_inputs
  }
  if {$end in {top_gate_enable lane_gate_enable}} {
    return gate_enables
  }
  if {$start eq "pixel_port"} {
    return pixel_inputs
  }
  if {$start eq "top_broadcast_station" && $end eq "lane_register"} {
    return stations_to_lanes
  }
  if {$start eq "lane_register" && $end eq "top_receive_station"} {
    return lanes_to_stations
  }
  set band {top_register top_sram top_broadcast_station top_receive_station}
  if {$start in $band && $end in $band} {
    return inside_band
  }
  if {$start in {lane_register lane_sram} && $end eq "lane_register"} {
    return inside_lane
  }
  return other
}

# HOLD BUFFERS
# Hold repair names its buffers holdN, also inside the top's own hierarchy.
# Every lane instance holds the same netlist, so the lane's buffers are
# traced in u_lane0 alone.
proc hold_buffers {cells} {
  set found {}
  foreach cell $cells {
    if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]
        && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend found $cell
    }
  }
  return $found
}

# Cells with a timing view, without SRAMs and lanes, which leaves out taps,
# fill and decaps as the cell report does. Areas are looked up by master,
# since the lane's fill instances have no library cell to ask.
proc logic_area {cells} {
  set area 0.0
  set master_areas {}
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      continue
    }
    if {![dict exists $master_areas $master]} {
      set library_cell [get_lib_cells -quiet */$master]
      dict set master_areas $master [expr {[llength $library_cell] ? [get_property [lindex $library_cell 0] area] : 0.0}]
    }
    set area [expr {$area + [dict get $master_areas $master]}]
  }
  return $area
}

set top_cells [get_cells *]
set lane_cells [get_cells -quiet u_lane0/*]
set levels [dict create top [hold_buffers $top_cells] lane [hold_buffers $lane_cells]]
if {![llength [dict get $levels top]]} {
  error "no hold buffers in $::env(FLAT_TOP_NETLIST)"
}
if {![llength [dict get $levels lane]]} {
  error "no hold buffers in u_lane0 of $::env(FLAT_LANE_NETLIST)"
}
set areas [dict create top [logic_area $top_cells] lane [logic_area $lane_cells]]

# TRACE
# Each buffer is traced forward to its endpoints and back to its startpoints.
# Where those give more than one class, the worst hold path through the buffer
# decides, since that is the path that repair sized it for.
dict for {level buffers} $levels {
  set suffix [expr {$level eq "top" ? "" : "_$level"}]
  set table [open $out_dir/buffers${suffix}_$mode.tsv.new w]
  puts $table [format "# logic area %.3f" [dict get $areas $level]]
  set columns {buffer master area class decided start_kind end_kind endpoints startpoints worst_endpoint slack}
  puts $table [join $columns \t]
  set members {}
  foreach cell $buffers {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set ends [get_fanout -from $output -flat -endpoints_only -trace_arcs all]
    set starts [get_fanin -to $input -flat -startpoints_only -trace_arcs all]

    set end_kinds {}
    set worst_slack INF
    set worst_end -
    foreach pin $ends {
      dict set end_kinds [pin_kind $pin] 1
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
        set worst_slack $slack
        set worst_end [get_full_name $pin]
      }
    }
    set start_kinds {}
    foreach pin $starts {
      dict set start_kinds [pin_kind $pin] 1
    }
    set classes {}
    foreach start [dict keys $start_kinds] {
      foreach end [dict keys $end_kinds] {
        dict set classes [path_class $start $end] "$start $end"
      }
    }

    set decided trace
    if {[dict size $classes] == 1} {
      set class [lindex [dict keys $classes] 0]
      lassign [dict get $classes $class] start_kind end_kind
    } else {
      set path_end [find_timing_paths -through $output -path_delay min]
      if {$path_end eq ""} {
        error "$name: its trace gives [dict keys $classes] and no hold path passes it"
      }
      set path [$path_end path]
      set start_kind [pin_kind [[$path start_path] pin]]
      set end_kind [pin_kind [$path_end pin]]
      set class [path_class $start_kind $end_kind]
      set decided worst_path
    }
    if {$worst_slack ne "INF"} {
      set worst_slack [format %.1f $worst_slack]
    }
    set area [get_property [get_lib_cells -of_objects $cell] area]
    puts $table [join [list $name [get_property $cell ref_name] $area $class $decided $start_kind $end_kind \
      [llength $ends] [llength $starts] $worst_end $worst_slack] \t]
    dict lappend members $class [list $worst_slack $name $worst_end "$start_kind $end_kind"]
  }
  close $table
  file rename -force $out_dir/buffers${suffix}_$mode.tsv.new $out_dir/buffers${suffix}_$mode.tsv
  if {$level eq "top"} {
    set top_members $members
  }
}
set members $top_members

# EXAMPLES
# The largest class is shown by the worst path of each of its three largest
# groups of start and end kinds, so that each example stands for many buffers.
set largest {}
dict for {class list} $members {
  if {$largest eq "" || [llength $list] > [llength [dict get $members $largest]]} {
    set largest $class
  }
}
set groups {}
foreach member [dict get $members $largest] {
  if {[lindex $member 0] ne "INF"} {
    dict lappend groups [lindex $member 3] $member
  }
}
set sizes {}
dict for {group list} $groups {
  lappend sizes [list [llength $list] $group]
}
set chosen {}
foreach size [lrange [lsort -integer -decreasing -index 0 $sizes] 0 2] {
  lappend chosen [lindex [lsort -real -index 0 [dict get $groups [lindex $size 1]]] 0]
}
# With fewer than three groups, the next worst buffers on other endpoints
set ends {}
foreach member $chosen {
  dict set ends [lindex $member 2] 1
}
foreach member [lsort -real -index 0 [concat {*}[dict values $groups]]] {
  if {[llength $chosen] >= 3} {
    break
  }
  if {![dict exists $ends [lindex $member 2]]} {
    dict set ends [lindex $member 2] 1
    lappend chosen $member
  }
}
set examples [open $out_dir/examples_$mode.txt.new w]
foreach member $chosen {
  lassign $member slack name endpoint kinds
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  puts $examples "@@ PATH $largest $name $kinds"
  with_output_to_variable text [list report_checks -path_delay min -through $output -to $target \
    -format full_clock_expanded -digits 1]
  puts $examples $text
  puts $examples "@@ END"
}
close $examples
file rename -force $out_dir/examples_$mode.txt.new $out_dir/examples_$mode.txt
