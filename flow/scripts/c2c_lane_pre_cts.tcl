# CLOCK WIRES
# The tree is routed on M5 and above, which has well under half the
# resistance of the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# BANK CLOCK GATES
# The tree builder would take each bank's gate as a sink of the register
# tree and put the gate at the end of a leaf. The gates' clock pins are taken
# off now, and each gate is moved to the start of a branch of its own once
# the register tree is built.
set block [ord::get_db_block]
set ::bank_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "bank [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "bank [$inst getName] is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::bank_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "bank clock gates taken off the tree: [llength $::bank_gates]"
