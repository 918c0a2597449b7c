set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)/${mode}_$corner
file mkdir $report_dir

# TARGETS
set max_insertion 600.0
set max_skew 100.0

# LIBRARIES
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# NETLISTS AND PARASITICS
# ASAP7 has one set of extraction rules, so each level's SPEF serves both
# corners.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design susak_c2c
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# A clock gate whose test enable is held at 1 passes no rising edge in the
# timer, which would leave the lanes' gated registers unclocked in shift
# mode. There scan_en is left free instead, which times the shift paths
# together with the functional ones.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::env(SCAN_EN_FREE) 1
}
read_sdc constraints/susak_c2c.sdc

# SLACK
proc worst {check} {
  with_output_to_variable text [list report_worst_slack -$check -digits 3]
  if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

proc total {check} {
  with_output_to_variable text [list report_tns -$check -digits 3]
  if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> tns]} {
    error "no total negative slack in: $text"
  }
  return $tns
}

set failed {}
set summary [open $report_dir/summary.txt w]
puts $summary [format "%-5s %-5s clk   period %.1f ps" $mode $corner [get_property [get_clocks clk] period]]
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  set slack [worst $check]
  puts $summary [format "%-5s %-5s %-5s WNS %9.1f ps, TNS %11.1f ps" $mode $corner $name $slack [total $check]]
  if {$slack < 0.0} {
    lappend failed "$name [format %.1f $slack] ps"
  }
  report_checks -path_delay $check -group_path_count 20 -format end > $report_dir/$name.txt
  report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} >> $report_dir/$name.txt
}

# CLOCK ARRIVALS
# Latest arrival of the rising clk at a pin, and the middle of early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $late [expr {($early + $late) / 2.0}]
}

# Every register and SRAM clock pin of the core domain
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  dict set sinks [get_full_name $pin] $pin
}

set groups {}
set macros {}
set low 1e9
set high -1e9
set latest 0.0
set latest_pin ""
set timed 0
dict for {name pin} $sinks {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
  incr timed
  lassign $arrival late middle
  set part top
  regexp {^(u_lane[0-3])/} $name -> part
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set macros $name $late
    dict lappend groups "$part SRAMs" $late
  } else {
    dict lappend groups "$part registers" $late
  }
  set low [expr {min($low, $middle)}]
  set high [expr {max($high, $middle)}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
}
set skew [expr {$high - $low}]

set clock_report [open $report_dir/clock.txt w]
puts $clock_report "Insertion delay of clk in $mode at $corner (latest arrival, ps)"
puts $clock_report [format "%-22s %6s %8s %8s %8s" sinks count least mean most]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $clock_report [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
puts $clock_report ""
puts $clock_report [format "Flat skew %.1f ps (middle of early and late), latest %.1f ps at %s" \
  $skew $latest $latest_pin]
puts $clock_report ""
puts $clock_report "SRAM clock pins (latest arrival, ps)"
foreach pin [lsort -dictionary [dict keys $macros]] {
  puts $clock_report [format "%-40s %8.1f" $pin [dict get $macros $pin]]
}
close $clock_report

puts $summary [format "%-5s %-5s clock insertion %.1f ps, flat skew %.1f ps, %d of %d sinks timed" \
  $mode $corner $latest $skew $timed [dict size $sinks]]
if {$timed < [dict size $sinks]} {
  lappend failed "[expr {[dict size $sinks] - $timed}] clock pins without a clock"
}
if {$latest > $max_insertion} {
  lappend failed [format "insertion %.1f ps" $latest]
}
if {$skew > $max_skew} {
  lappend failed [format "flat skew %.1f ps" $skew]
}

# VERDICT
if {[llength $failed]} {
  puts $summary "FAIL: [join $failed {, }]"
} else {
  puts $summary PASS
}
close $summary
set summary [open $report_dir/summary.txt]
puts [read $summary]
close $summary
exit [expr {[llength $failed] ? 1 : 0}]
