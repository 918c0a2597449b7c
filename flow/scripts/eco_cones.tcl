# LIBRARIES AND NETLIST
# Only the cells' pins and directions are needed here, so the LEFs do.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# CHANGED REGISTERS
# One register, bus or bus range (NAME[15:0]) a line. Hierarchy may be given
# by dots or slashes.
proc normal {name} {
  string map {. / \\ {}} $name
}

set entries {}
set stream [open $::env(ECO_REGISTERS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $line -> base high low]} {
    lappend entries [list [normal $base] [expr {min($high, $low)}] [expr {max($high, $low)}] $line]
  } elseif {[regexp {^(.*)\[([0-9]+)\]$} $line -> base bit]} {
    lappend entries [list [normal $base] $bit $bit $line]
  } else {
    lappend entries [list [normal $line] {} {} $line]
  }
}
close $stream

proc register_name {inst} {
  regsub {\$_.*$} [$inst getName] {} name
  normal $name
}

proc matches {entry name} {
  lassign $entry base low high
  if {$name eq $base} {
    return 1
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] || $stem ne $base} {
    return 0
  }
  expr {$low eq "" || ($bit >= $low && $bit <= $high)}
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
        || [string match DHL* $master] || [string match DLL* $master] || [string match ASYNC* $master]}
}

set registers {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  set name [register_name $inst]
  foreach entry $entries {
    if {[matches $entry $name]} {
      lappend registers $inst
      dict set matched [lindex $entry 3] 1
      break
    }
  }
}
foreach entry $entries {
  if {![dict exists $matched [lindex $entry 3]]} {
    error "no register of the netlist matches [lindex $entry 3]"
  }
}

# FAN-IN CONES
# From each register's D pin back to registers, macros and ports. Tie
# cells are copied with the cone.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set cells [dict create]
set leaves [dict create]
set queue {}
foreach register $registers {
  lappend queue [[$register findITerm D] getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $cells $name] || [dict exists $leaves $name]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    dict set leaves $name [list port [[lindex [$net getBTerms] 0] getName] {}]
    continue
  }
  set source [driver $net]
  if {$source eq ""} {
    error "net $name in a cone has no driver"
  }
  set inst [$source getInst]
  if {[is_sequential $inst] || [[$inst getMaster] isBlock]} {
    dict set leaves $name [list inst [$inst getName] [[$source getMTerm] getName]]
    continue
  }
  dict set cells $name $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# CONE FILE
set stream [open $::env(ECO_CONES) w]
puts $stream "# Cones of the changed registers, from [file tail $::env(ECO_NETLIST)] (written by eco_cones.tcl)"
foreach register $registers {
  set qn [[$register findITerm QN] getNet]
  puts $stream [list register [$register getName] [[$register getMaster] getName] \
    [[[$register findITerm D] getNet] getName] [expr {$qn eq "NULL" ? "" : [$qn getName]}]]
}
set written [dict create]
dict for {name inst} $cells {
  if {[dict exists $written [$inst getName]]} {
    continue
  }
  dict set written [$inst getName] 1
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $stream [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
dict for {name leaf} $leaves {
  puts $stream [list leaf $name {*}$leaf]
}
close $stream
puts "ECO cones: [llength $registers] registers, [dict size $written] cells, [dict size $leaves] leaf nets"
