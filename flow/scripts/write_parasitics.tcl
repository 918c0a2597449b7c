source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc

# PARASITICS AND NETLIST
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef
write_verilog $::env(VIEW_DIR)/$::env(DESIGN_NAME).v

# CONSTRAINTS
# The budgets are written out against the built tree, so the reference pins
# and the port delays stand as they are timed.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME).sdc
