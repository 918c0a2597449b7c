# CLOCK WIRES
# The tree is routed on M5 and above, which has well under half the
# resistance of the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, balanced
# apart from the registers. Their clock pins are taken off now and hung on a
# branch of the gated clock once the register tree is built.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "bank [$inst getName] has no clock"
  }
  lappend ::bank_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "bank clock pins taken off the tree: [llength $::bank_clock_pins]"
