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
