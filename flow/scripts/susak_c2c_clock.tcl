# Mid of the early and late arrival of a rising clk at a pin, slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc lane_pin_mean {} {
  set sum 0.0
  foreach lane {0 1 2 3} {
    set sum [expr {$sum + [clock_arrival u_lane$lane/clk]}]
  }
  expr {$sum / 4.0}
}

# A buffer put in ahead of one pin, beside the cell of that pin
proc delay_stage {pin_name name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [file dirname $pin_name]]
  lassign [$inst getLocation] x y
  unset_dont_touch [get_cells [$inst getName]]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch $buffer
  estimate_parasitics $::clock_estimate
}

# Sizes the driver of a sink for the arrival nearest the target, and puts
# delay stages ahead of it while even the smallest size is early.
proc match_arrival {driver sink target} {
  set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  for {set stage 0} {$stage < 6} {incr stage} {
    unset_dont_touch [get_cells $driver]
    set best_size ""
    set best_error 1e12
    foreach size $sizes {
      replace_cell $driver $size
      set error [expr {[clock_arrival $sink] - $target}]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_size $size
      }
    }
    replace_cell $driver $best_size
    set_dont_touch [get_cells $driver]
    if {$best_error > -8.0} break
    delay_stage $driver/A ${driver}_delay$stage
  }
  return [format "%s %s, %+.1f ps" $driver $best_size $best_error]
}

# The delay stage ahead of a driver is taken out again, if it has one.
proc remove_stage {driver {pattern ""}} {
  if {$pattern eq ""} {
    set pattern ${driver}_delay*
  }
  set block [ord::get_db_block]
  set input [[$block findInst $driver] findITerm A]
  set stage_net [$input getNet]
  set stage ""
  foreach iterm [$stage_net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq ""} {
    return 0
  }
  set upstream [[$stage findITerm A] getNet]
  unset_dont_touch [get_cells [list $driver [$stage getName]]]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  $input connect $upstream
  set_dont_touch [get_cells $driver]
  estimate_parasitics $::clock_estimate
  return 1
}
