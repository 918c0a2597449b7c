# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that each port delay counts
# from the register nearest the mean arrival of its clock.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SPARE FLOPS
# The tree, the chains and hold repair have reached them, so they are kept
# from here on like the other spares.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "spare flops kept from repair: $kept"
