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

proc sram_inputs_named {partitions group} {
  set found {}
  foreach partition $partitions {
    foreach pin [sram_pins $partition data] {
      if {[string match "$group*" [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# CLOCK GATES
# Gates are found by cell and sorted into classes by name. A lane gate of
# no known class stops the report. Any top gate outside an SRAM wrapper is a
# register gate, a class that may still be empty.
proc gate_class {name} {
  if {[regexp {^u_lane[0-9]+/(.*)$} $name -> local]} {
    switch -regexp -- $local {
      {^u_clkctl/u_icg\.} {return lane_datapath}
      {^u_linebuf/u_(near|far)_[0-9]+\.u_icg\.} {return lane_bank}
      {^u_linebuf/(g_near_ring\[[0-9]+\]\.g_slot|g_far_slot)\[[0-9]+\]\.u_icg\.} {return lane_slot}
      {^u_linebuf/u_wdata_icg\.} {return lane_write}
      {^u_coef/u_(shadow|active|held)_icg\.} {return lane_value}
    }
    error "clock gate $name is in no gate class"
  }
  if {[regexp {^u_[a-z]+_mem\.u_icg\.} $name]} {
    return top_sram
  }
  return top_register
}

set gate_classes {lane_bank lane_slot lane_write lane_value lane_datapath top_sram top_register}
set enables {}
foreach class $gate_classes {
  dict set enables $class {}
}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  dict lappend enables [gate_class [get_full_name $cell]] [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}

# REPORTS
# Each query keeps its worst path, as the timer reports it, for the
# summary to read.
set out [open $out_file.new w]
foreach class $gate_classes {
  puts $out "@@ GATES $class [llength [dict get $enables $class]]"
}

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
}

# Clock gating checks at each gate's enable, and the SRAM inputs, whose
# clock now passes the SRAM's own gate. A class without gates gets an empty
# block, which the summary accepts for the top's register gates alone.
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach class $gate_classes {
  set pins [dict get $enables $class]
  if {![llength $pins]} {
    puts $out "@@ PATH gate_enable $class"
    puts $out "no clock gates"
    puts $out "@@ END"
    continue
  }
  risk gate_enable $class -path_delay $check -to $pins
}
foreach group {addr_in wd_in we_in ce_in} {
  risk sram_$group lanes -path_delay $check -to [sram_inputs_named $lanes $group]
  risk sram_$group top -path_delay $check -to [sram_inputs_named top $group]
}

if {$corner eq "fast"} {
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
