source scripts/flat_session.tcl
set out_file $::env(REPORT_FILE)
file mkdir [file dirname $out_file]
set check [dict get {slow max fast min} $corner]

# Registers and SRAMs are named by their bus, without bit and cell suffix,
# and with the library pin, so that each bus pair and pin gets one full path.
proc bus_of {pin} {
  set name [get_full_name $pin]
  set ref port
  set lib_pin port
  if {[string first / $name] >= 0} {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    regsub {/[^/]+$} $name {} name
  }
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  list $name $ref $lib_pin
}

proc from_of {pin} {
  if {[string first / [get_full_name $pin]] >= 0} {
    return [get_cells -of_objects $pin]
  }
  return $pin
}

set out [open $out_file.new w]
puts $out "@@ SESSION $mode $corner $check clk_period [get_property [get_clocks clk] period] func_period $::func_period"

# FAILING ENDPOINTS
set failing {}
foreach path_end [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack < 0.0} {
    lappend failing [list $slack [[[$path_end path] start_path] pin] [$path_end pin]]
  }
}
set failing [lsort -real -index 0 $failing]

set worst {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
  set slack [expr {[$path_end slack] * 1e12}]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [[[$path_end path] start_path] pin] [$path_end pin]]
  }
}
lassign $worst slack start end
puts $out [format "@@ WORST %.3f %s %s" $slack [get_full_name $start] [get_full_name $end]]

puts $out "@@ ENDPOINTS [llength $failing]"
set pairs {}
foreach row $failing {
  lassign $row slack start end
  lassign [bus_of $start] start_bus start_ref
  lassign [bus_of $end] end_bus end_ref end_pin
  set key "$start_bus>$end_bus/$end_pin"
  puts $out [join [list [format %.3f $slack] $key $start_bus $end_bus $end_pin $start_ref $end_ref \
    [get_full_name $start] [get_full_name $end]] "\t"]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $start $end]
  }
}
puts $out "@@ END"

# FULL PATHS
# Input pins give each net delay a line of its own.
dict for {key pins} $pairs {
  lassign $pins start end
  with_output_to_variable text [list report_checks -path_delay $check -from [from_of $start] -to $end \
    -format full_clock_expanded -fields {input_pin} -digits 3]
  puts $out "@@ PATH derated $key"
  puts $out $text
  puts $out "@@ END"
}

# NOMINAL CLOCK ARRIVALS
# Without derates the two clock paths give the skew that OCV is measured
# from. Only their clock parts are read.
unset_timing_derate
dict for {key pins} $pairs {
  lassign $pins start end
  with_output_to_variable text [list report_checks -path_delay $check -from [from_of $start] -to $end \
    -format full_clock_expanded -fields {input_pin} -digits 3]
  puts $out "@@ PATH nominal $key"
  puts $out $text
  puts $out "@@ END"
}
close $out
file rename -force $out_file.new $out_file
