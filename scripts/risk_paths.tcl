source scripts/flat_session.tcl
set out_file $::env(REPORT_FILE)
file mkdir [file dirname $out_file]

# OBJECTS
set registers {}
foreach cell [all_registers -cells] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]

proc cells_named {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc sram_pins {partition role} {
  set found {}
  foreach cell $::srams {
    set name [get_full_name $cell]
    if {$partition eq "top" ? [string match u_lane* $name] : ![string match $partition/* $name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set is_clock [expr {[get_property $pin lib_pin_name] eq "clk"}]
      if {($role eq "clock") == $is_clock} {
        lappend found $pin
      }
    }
  }
  return $found
}

set top_registers {}
foreach cell $registers {
  if {![string match u_lane* [get_full_name $cell]]} {
    lappend top_registers $cell
  }
}
set receive_stations [concat [cells_named $top_registers u_trk_sum/first_*] \
  [cells_named $top_registers u_trk_sum/second_*]]

# REPORTS
# Each query keeps its worst path, as the timer reports it, for the
# summary to read.
set out [open $out_file.new w]

proc risk {class lane args} {
  # An empty list would lift the restriction and report some other path.
  foreach {option value} [lrange $args 2 end] {
    if {![llength $value]} {
      error "$class $lane: nothing matches $option"
    }
  }
  with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -digits 1]
  puts $::out "@@ PATH $class $lane"
  puts $::out $text
  puts $::out "@@ END"
}

if {$corner eq "slow"} {
  foreach lane $lanes {
    set lane_registers [cells_named $registers $lane/*]
    set window [cells_named $lane_registers $lane/u_window/*]
    set products [concat [cells_named $lane_registers $lane/u_*_interp/low_q*] \
      [cells_named $lane_registers $lane/u_*_interp/high_q*]]
    set line_data [concat [cells_named $lane_registers $lane/u_linebuf/near_data*] \
      [cells_named $lane_registers $lane/u_linebuf/far_data*]]

    # SRAM read, window mux and first multiply
    risk sram_read $lane -path_delay max -from [sram_pins $lane clock]
    risk sram_to_window $lane -path_delay max -from [sram_pins $lane clock] -to [concat $window $products]
    risk window_mux $lane -path_delay max -from $line_data -to $window
    risk first_multiply $lane -path_delay max -to $products

    # Tracker buses
    set index [string range $lane end end]
    risk bus_to_lane $lane -path_delay max \
      -from [cells_named $top_registers "u_trk_coef/g_lane\\\[$index\\\].u_bcast_lane/*"] \
      -through [get_pins $lane/bc_*]
    risk sums_to_band $lane -path_delay max -through [get_pins $lane/sum_*] -to $receive_stations
  }
} else {
  foreach lane $lanes {
    risk sram_inputs $lane -path_delay min -to [sram_pins $lane data]
  }
  risk sram_inputs top -path_delay min -to [sram_pins top data]

  # Partition ports, where the top's tree meets a lane's
  foreach lane $lanes {
    risk top_to_lane $lane -path_delay min -from $top_registers -through [get_pins $lane/*] \
      -to [cells_named $registers $lane/*]
    risk lane_to_top $lane -path_delay min -from [cells_named $registers $lane/*] \
      -through [get_pins $lane/*] -to $top_registers
  }
}
close $out
file rename -force $out_file.new $out_file
