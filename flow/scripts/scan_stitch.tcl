set block [ord::get_db_block]

# The port at the root of a clock pin's net, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
    }
    set net [$input getNet]
  }
}

# Order of flops along a chain: columns of 10 um from west to east, each
# walked south to north or north to south in turn
proc snake {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set column [expr {int(floor(double([$box xMin]) / $dbu / 10.0))}]
    set y [$box yMin]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# The QN net of a flop, made for the chain where nothing reads the flop
proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# The scan output goes to the chain's last QN. Its old net was driven by a
# tie cell, perhaps through buffers, which go with it.
proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL"} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        error "$port_name shares its constant with [[$iterm getInst] getName]"
      }
    }
    odb::dbNet_destroy $old
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    set old "NULL"
    if {[string match BUF* $cell]} {
      set old [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $cell]} {
      error "$port_name was driven by [$driver getName] ($cell), not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
}

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# CHAINS
# Each clock's flops are cut into bands from south to north, one band for
# each of its chains, so every chain starts near the west edge and ends near
# the east edge. A chain never ends on a synchronizer flop, nor on a spare
# flop, whose state the four-state run would read at the scan output.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock indexes} $chains {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set flops [lsort -integer -index 1 [lmap flop [dict get $domains $clock] {
    list $flop [[$flop getBBox] yMin]
  }]]
  set flops [lmap item $flops {lindex $item 0}]
  set count [llength $flops]
  set chain_count [llength $indexes]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set order [snake [lrange $flops $first $last]]

    set tail [lindex [lsearch -all [lmap flop $order {
      expr {![string match $::env(SCAN_SYNC_PATTERN) [$flop getName]] && ![string match spare_* [$flop getName]]}
    }] 1] end]
    if {$tail eq ""} {
      error "chain $chain of $clock holds only synchronizer and spare flops"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set index [lindex $indexes $chain]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    [[lindex $order 0] findITerm SI] connect $scan_in
    for {set i 1} {$i < [llength $order]} {incr i} {
      [[lindex $order $i] findITerm SI] connect [output_net [lindex $order [expr {$i - 1}]]]
    }
    connect_scan_out "scan_out\[$index\]" [output_net [lindex $order end]]
    puts $report [format "chain %2d  %-8s %5d flops  %s ... %s" $index $clock \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  dict unset domains $clock
}
close $report
if {[dict size $domains]} {
  error "scan flops on clocks without a chain: [dict keys $domains]"
}
