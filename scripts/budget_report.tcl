source scripts/flat_session.tcl
set out_file $::env(REPORT_FILE)
file mkdir [file dirname $out_file]

# PORT GROUPS
# Top ports by name, lane ports as the pins of all four instances
set groups {
  top pix    {in  pix*}
  top res    {out res*}
  top ring_in  {in  ring_in*}
  top ring_out {out ring_out*}
  top scan_in  {in  scan_in*}
  top scan_out {out scan_out*}
  lane pix   {in  pix*}
  lane res   {out res*}
  lane bc    {in  bc*}
  lane sum   {out sum*}
  lane rst_n {in  rst_n}
}

# Worst slack of the paths through a group, setup at this session's corner
# and hold too, with the number of pins in the group
proc worst_slack {level direction pattern delay} {
  if {$level eq "top"} {
    set objects [get_ports $pattern]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
  } else {
    set objects [get_pins [list u_lane0/$pattern u_lane1/$pattern u_lane2/$pattern u_lane3/$pattern]]
    set option -through
  }
  if {[llength $objects] == 0} {
    error "no pins match $level $pattern"
  }
  set paths [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list [llength $objects] none]
  }
  list [llength $objects] [get_property [lindex $paths 0] slack]
}

set out [open $out_file.new w]
puts $out [join {level group check pins slack_ps} \t]
foreach {level name spec} $groups {
  lassign $spec direction pattern
  foreach {check delay} {setup max hold min} {
    lassign [worst_slack $level $direction $pattern $delay] count slack
    puts $out [join [list $level $name $check $count $slack] \t]
  }
}
close $out
file rename -force $out_file.new $out_file
