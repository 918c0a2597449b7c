source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc

# PARASITICS AND NETLIST
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef
write_verilog $::env(VIEW_DIR)/$::env(DESIGN_NAME).v

# CONSTRAINTS
# The budgets are written out against the built tree, so the reference pins
# and the port delays stand as they are timed. The timer names the slow
# library in every driving cell, which a fast or typical session does not
# hold, so the name is dropped and the cell is found in the loaded corner.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set sdc_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).sdc
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set constraints [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
set stream [open $sdc_file w]
puts -nonewline $stream $constraints
close $stream
