# PIN PLAN
# Every signal pin is placed where the reference abstract has it, so the
# block drops into release 1.0's place in the floorplan above it.
set plan [exec python3 $::env(PIN_PLAN_SCRIPT) $::env(PIN_PLAN)]
set planned 0
foreach line [split $plan \n] {
  lassign $line name layer x0 y0 x1 y1
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pin plan: no port $name"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr planned
}
set ports [llength [lsearch -all -inline -not -regexp \
  [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$planned != $ports} {
  error "pin plan: $planned pins placed, the block has $ports signal ports"
}
puts "pins from the plan: $planned"
