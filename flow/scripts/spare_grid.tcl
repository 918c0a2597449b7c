source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
spare_rows

# GRID AREA
# The rows that can hold registers. Rows beside a hardened partition, or in
# the channels between partitions, take only port buffers and get no group.
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set beside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $::env(SPARE_BESIDE_EXCLUDE) [$master getName]]} {
    set box [$inst getBBox]
    lappend beside [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set x_min inf
set x_max -inf
set y_min inf
set y_max -inf
dict for {y pieces} $::spare_row_pieces {
  set outside 1
  foreach span $beside {
    if {$y < [lindex $span 1] && $y + $::spare_row_height > [lindex $span 0]} {
      set outside 0
    }
  }
  if {!$outside} continue
  foreach piece $pieces {
    set x_min [expr {min($x_min, [lindex $piece 0])}]
    set x_max [expr {max($x_max, [lindex $piece 1])}]
  }
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y + $::spare_row_height)}]
}
set width [expr {double($x_max - $x_min) / $dbu}]
set height [expr {double($y_max - $y_min) / $dbu}]

# PITCH
# The fewest groups on a regular grid whose cells have a half diagonal of at
# most nine tenths of the distance rule. The tenth is left for groups that
# must step aside from a tap or a macro.
set reach [expr {0.9 * $::env(SPARE_DISTANCE)}]
set best {}
for {set rows 1} {$rows <= 50} {incr rows} {
  set half_height [expr {$height / $rows / 2.0}]
  if {$half_height >= $reach} continue
  set columns [expr {int(ceil($width / 2.0 / sqrt($reach ** 2 - $half_height ** 2)))}]
  if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
    set best [list $columns $rows]
  }
}
lassign $best columns rows

# GROUPS
set clock_nets [lmap kind $::env(SPARE_CLOCKS) {spare_clock_net $kind $::env(SPARE_CLOCK_PORT)}]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "grid %d x %d over %.2f x %.2f um, half diagonal %.2f um" $columns $rows $width $height \
  [expr {hypot($width / $columns / 2.0, $height / $rows / 2.0)}]]
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}]
    set target_y [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $rows}]
    puts $report [spare_group [format g%02d $index] $target_x $target_y $clock_nets]
    incr index
  }
}
close $report
global_connect
puts "spare groups: $index on a $columns x $rows grid"
