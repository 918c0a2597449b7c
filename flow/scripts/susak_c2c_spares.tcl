source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
spare_rows

# The port at the root of a clock net, through buffers and clock gates
proc spare_root {net} {
  if {[dict exists $::spare_roots $net]} {
    return [dict get $::spare_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [spare_root [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::spare_roots $net $root
  return $root
}
set ::spare_roots {}

# CHAIN FLOPS BY CLOCK
set ::chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  dict lappend ::chain_flops [spare_root [[$inst findITerm CLK] getNet]] $inst
}

# A spare flop joins its chain ahead of the nearest flop on the same clock,
# so it never ends a chain.
proc spare_splice {flop root} {
  set box [$flop getBBox]
  set nearest ""
  set best inf
  foreach other [dict get $::chain_flops $root] {
    set other_box [$other getBBox]
    set distance [expr {hypot([$other_box xMin] - [$box xMin], [$other_box yMin] - [$box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  set scan_in [$nearest findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $previous
  set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  [$flop findITerm QN] connect $net
  $scan_in connect $net
  return [$nearest getName]
}

# GROUPS BESIDE CONTROL LOGIC
# Each group sits at the centre of the registers that it serves, on the
# clock net that most of them use.
set report [open $::env(REPORTS_DIR)/spare_cells.txt a]
foreach entry $::env(SPARE_NEAR) {
  lassign [split $entry :] group pattern port
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set nets {}
  foreach inst [dict get $::chain_flops $port] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    dict incr nets [[$inst findITerm CLK] getNet]
    incr count
  }
  if {$count == 0} {
    error "no register on $port matches $pattern"
  }
  set net [lindex [lsort -integer -stride 2 -index 1 -decreasing $nets] 0]
  puts $report [spare_group $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $net $net]]
  foreach index {0 1} {
    set flop [$block findInst spare_${group}_sdfh_$index]
    puts $report [format "  %s ahead of %s" [$flop getName] [spare_splice $flop $port]]
  }
}
close $report
global_connect
