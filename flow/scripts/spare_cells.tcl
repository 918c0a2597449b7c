# SPARE GROUP
# Cell, master and row (0 lower, 1 upper) of each member. The AO22 serves as
# a 2:1 mux with one of the inverters on its select.
set ::spare_members {
  {sdfh_0 SDFHx1 0} {tielo_0 TIELOx1 0} {inv_0 INVx1 0} {inv_1 INVx1 0}
  {nand2_0 NAND2x1 0} {nand2_1 NAND2x1 0} {nor2_0 NOR2x1 0} {buf_0 BUFx2 0}
  {sdfh_1 SDFHx1 1} {nor2_1 NOR2x1 1} {aoi22_0 AOI22x1 1} {oai22_0 OAI22x1 1}
  {xor2_0 XOR2x1 1} {ao22_0 AO22x1 1} {buf_1 BUFx4 1}
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master for spare cell $cell"
  }
  return $master
}

# Widest of the group's two rows
proc spare_group_width {} {
  set widths {0 0}
  foreach member $::spare_members {
    lassign $member name cell row
    lset widths $row [expr {[lindex $widths $row] + [[spare_master $cell] getWidth]}]
  }
  return [tcl::mathfunc::max {*}$widths]
}

# ROWS AND OBSTACLES
# Rows by their y, and what already stands in each: macros, taps, earlier
# groups and anything else fixed. Placed logic is not an obstacle, since the
# groups are fixed before legalization.
proc spare_rows {} {
  set block [ord::get_db_block]
  set ::spare_row_height 0
  set ::spare_row_pieces {}
  set ::spare_obstacles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ::spare_row_height [$box dy]
    dict lappend ::spare_row_pieces [$box yMin] \
      [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }
  set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $::spare_row_pieces]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spare_block_out {x_min y_min x_max y_max} {
  set height $::spare_row_height
  set base $::spare_row_base
  set y [expr {$base + int(floor(double($y_min - $base) / $height)) * $height}]
  for {} {$y < $y_max} {incr y $height} {
    if {[dict exists $::spare_row_pieces $y]} {
      dict lappend ::spare_obstacles $y [list $x_min $x_max]
    }
  }
}

# Free intervals of row y inside [low, high]
proc spare_free {y low high} {
  set taken {}
  if {[dict exists $::spare_obstacles $y]} {
    set taken [lsort -integer -index 0 [dict get $::spare_obstacles $y]]
  }
  set free {}
  set x $low
  foreach interval $taken {
    lassign $interval start end
    if {$end <= $x || $start >= $high} continue
    if {$start > $x} {
      lappend free [list $x $start]
    }
    set x [expr {max($x, $end)}]
  }
  if {$x < $high} {
    lappend free [list $x $high]
  }
  return $free
}

proc spare_intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# PLACE FINDER
# The lower-left corner of the free two-row block of the given width whose
# centre lies nearest the target, searched outwards row by row.
proc spare_find {target_x target_y width} {
  set height $::spare_row_height
  set best {}
  set best_distance inf
  set ys [lsort -integer [dict keys $::spare_row_pieces]]
  set order [lsort -real -index 1 [lmap y $ys {list $y [expr {abs($y + $height - $target_y)}]}]]
  foreach item $order {
    lassign $item y dy
    if {$dy > $best_distance} break
    set upper [expr {$y + $height}]
    if {![dict exists $::spare_row_pieces $upper]} continue
    foreach lower_piece [dict get $::spare_row_pieces $y] {
      foreach upper_piece [dict get $::spare_row_pieces $upper] {
        lassign $lower_piece lower_start lower_end orient site origin
        lassign $upper_piece upper_start upper_end
        set low [expr {max($lower_start, $upper_start)}]
        set high [expr {min($lower_end, $upper_end)}]
        if {$high - $low < $width} continue
        foreach interval [spare_intersect [spare_free $y $low $high] [spare_free $upper $low $high]] {
          lassign $interval start end
          set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
          set last [expr {$origin + int(floor(double($end - $width - $origin) / $site)) * $site}]
          if {$last < $first} continue
          set want [expr {$target_x - $width / 2.0}]
          set x [expr {$origin + int(round(($want - $origin) / $site)) * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare group near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]"
  }
  return $best
}

# CLOCK NETS
# The free clock is the port's net. The gated one is the busiest clock gate
# output on it, which in the lane is the datapath gate.
proc spare_clock_net {kind port} {
  set block [ord::get_db_block]
  set free [[$block findBTerm $port] getNet]
  if {$kind eq "free"} {
    return $free
  }
  set busiest ""
  set most 0
  foreach iterm [$free getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set sinks 0
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks > $most} {
      set most $sinks
      set busiest $net
    }
  }
  if {$busiest eq ""} {
    error "no clock gate on $port"
  }
  return $busiest
}

# GROUP
# Every input is tied low and every output floats, except that the flops
# take their clocks and scan enable now and their scan pins when the chains
# are stitched. Combinational cells, the tie cell and its net are kept from
# every repair. The flops stay editable until the tree, stitching and hold
# repair have reached them.
proc spare_group {group target_x target_y clock_nets} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set height $::spare_row_height
  set width [spare_group_width]
  lassign [spare_find $target_x $target_y $width] x y
  set orients {}
  foreach row [list $y [expr {$y + $height}]] {
    lappend orients [lindex [dict get $::spare_row_pieces $row] 0 2]
  }

  set tie [odb::dbNet_create $block spare_${group}_tie]
  set next {0 0}
  set cells {}
  foreach member $::spare_members {
    lassign $member name cell row
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master spare_${group}_$name]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {$x + [lindex $next $row]}] [expr {$y + $row * $height}]
    $inst setPlacementStatus FIRM
    lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
    lappend cells $inst
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $tie
    } elseif {[string match SDFH* $master]} {
      set index [string index [$inst getName] end]
      [$inst findITerm CLK] connect [lindex $clock_nets $index]
      [$inst findITerm D] connect $tie
      [$inst findITerm SE] connect $scan_enable
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {![string match SDFH* $master]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  spare_block_out $x $y [expr {$x + $width}] [expr {$y + 2 * $height}]

  set dbu [$block getDbUnitsPerMicron]
  set clocks [lmap net $clock_nets {$net getName}]
  set lines [list [format "%-12s %9.3f %9.3f  %s" $group [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [join $clocks " "]]]
  foreach inst $cells {
    lappend lines "  [$inst getName] [[$inst getMaster] getName]"
  }
  return [join $lines "\n"]
}
