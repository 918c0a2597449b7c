set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mid of the early and late arrival of a rising clock at a pin, slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

# A placed buffer on new nets, which the timer is told of
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  make_instance $name $master
  make_net ${name}_net
  connect_pin $input $name/A
  connect_pin ${name}_net $name/Y
  [$block findNet ${name}_net] setSigType CLOCK
  set buffer [$block findInst $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  return $buffer
}

# DATAPATH GATE
set sources [lsort -unique [lmap entry $::bank_gates {lindex $entry 2}]]
if {[llength $sources] != 1} {
  error "the bank gates were clocked by several nets: $sources"
}
set gate_net [lindex $sources 0]
set gate ""
foreach iterm [[$block findNet $gate_net] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
lassign [$gate getLocation] gate_x gate_y

# BANK BRANCH
# The tree below the datapath gate is about 170 ps deep at SS, and a bank's
# gate, its buffer and the wire up its pin channel to the far end of the
# bank take about 100 ps, so no net of that tree is early enough to feed the
# banks. They get a branch of their own off the datapath gate's output
# instead: a buffer beside it for each bank group, and below each bank's pin
# channel the bank's clock gate and a buffer that it drives. The gate drives
# no more than that buffer, since a gate at the end of the bank's wire would
# be about 80 ps slower than a buffer there.
set branches {}
foreach group {NEAR FAR} {
  set name "u_linebuf/[string tolower $group]_clock_branch"
  set offset [expr {$group eq "NEAR" ? -2.0 : 2.0}]
  set branch [clock_buffer $name BUFx12f_ASAP7_75t_R $gate_net \
    [expr {$gate_x + round($offset * $dbu)}] $gate_y]
  dict set branches $group $branch
}

set buffers {}
set gates {}
foreach entry $::bank_gates {
  lassign $entry bank_name gate_name
  set bank [$block findInst $bank_name]
  set bank_gate [$block findInst $gate_name]
  set group [expr {[string match $::env(BANK_NEAR_PATTERN) $bank_name] ? "NEAR" : "FAR"}]
  set branch [dict get $branches $group]
  set bank_box [$bank getBBox]
  set buffer_x [expr {[$bank_box xMin] - round(2.0 * $dbu)}]
  set buffer_y [expr {[$bank_box yMin] - round(4.0 * $dbu)}]
  $bank_gate setLocation [expr {$buffer_x - round(2.0 * $dbu)}] $buffer_y
  $bank_gate setPlacementStatus PLACED
  [$bank_gate findITerm CLK] connect [[$branch findITerm Y] getNet]
  set gate_output [[$bank_gate findITerm GCLK] getNet]
  [$bank findITerm clk] disconnect
  set buffer [clock_buffer "${bank_name}_clock_buffer" BUFx12f_ASAP7_75t_R [$gate_output getName] \
    $buffer_x $buffer_y]
  connect_pin [[[$buffer findITerm Y] getNet] getName] $bank_name/clk
  lappend buffers [list $bank $buffer]
  lappend gates $bank_gate
}
estimate_parasitics -placement

# LEAD
# The banks are to lead the registers' mean by about 30 ps on the routed
# lane, which helps the read path into the window registers and the hold
# checks at the bank inputs. The mean is that of the port budgets, from the
# constraints' own helper. The estimate puts the banks' branch about 10 ps
# later, relative to the registers, than extraction after routing does (an
# aim of 12 ps gave 19 to 28 ps routed), so the lead aimed at here is 20 ps.
source /opt/signoff/sdc.tcl
set lead 20.0

# SIZES
# The datapath gate is weak, so a larger branch buffer brings the banks
# earlier but delays every register. The smallest bank gate and branch sizes
# with which the latest bank reaches the lead are kept, and then each bank
# buffer takes the size whose arrival is nearest the target.
set steps {}
foreach gate_size {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R} {
  foreach size {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
    lappend steps [list $gate_size $size]
  }
}
foreach step $steps {
  lassign $step gate_size size
  foreach bank_gate $gates {
    replace_cell [$bank_gate getName] $gate_size
  }
  dict for {group branch} $branches {
    replace_cell [$branch getName] $size
  }
  set register_mean [mean_clock_arrival clk slow]
  set latest 0.0
  foreach pair $buffers {
    set latest [expr {max($latest, [clock_arrival "[[lindex $pair 0] getName]/clk"])}]
  }
  set lead_now [expr {$register_mean - $latest}]
  puts [format "bank gates %s, branch %s: registers' mean %.1f ps, latest bank %.1f ps ahead" \
    $gate_size $size $register_mean $lead_now]
  if {$lead_now >= $lead} break
}
set target [expr {$register_mean - $lead}]

set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
foreach pair $buffers {
  lassign $pair bank buffer
  set best_size ""
  set best_miss 1e12
  foreach size $sizes {
    replace_cell [$buffer getName] $size
    set miss [expr {abs([clock_arrival "[$bank getName]/clk"] - $target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_size $size
    }
  }
  replace_cell [$buffer getName] $best_size
}
estimate_parasitics -placement

# The repair must not resize or rebuffer the branch.
set register_mean [mean_clock_arrival clk slow]
puts [format "registers' mean clock arrival with the banks on the tree %.1f ps" $register_mean]
dict for {group branch} $branches {
  set_dont_touch [list [$branch getName] [[[$branch findITerm Y] getNet] getName]]
}
foreach bank_gate $gates {
  set_dont_touch [list [$bank_gate getName] [[[$bank_gate findITerm GCLK] getNet] getName]]
}
foreach pair $buffers {
  lassign $pair bank buffer
  set_dont_touch [list [$buffer getName] [[[$buffer findITerm Y] getNet] getName]]
  set arrival [clock_arrival "[$bank getName]/clk"]
  puts [format "bank %-32s clock %.1f ps, %.1f ps ahead of the registers (%s)" \
    [$bank getName] $arrival [expr {$register_mean - $arrival}] [[$buffer getMaster] getName]]
}

# REPAIR
source [file join [file dirname [info script]] post_cts.tcl]
