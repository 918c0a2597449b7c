source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AND PARASITICS
# Extracted as in write_parasitics.tcl, not read from its SPEF, so that the
# port budgets take the same reference pins as the level's own SDC. The
# SPEF read back moved them to other registers near the mean.
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# GRADE AND MODE
# One session for each grade and mode, since constraints once read cannot be
# taken back. scan_en is held by case analysis as in sign-off, not left free
# as in the flow.
set grade $::env(VIEW_GRADE)
set mode $::env(VIEW_MODE)
source [file dirname $::env(FLOW_SDC)]/grade_$grade.sdc
set ::SIGNOFF_MODE $mode
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# SELF-CONTAINED SDC
# The driving cells lose their library name, as in the level's own SDC.
set sdc_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${mode}_$grade.sdc
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set constraints [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
set stream [open $sdc_file w]
puts -nonewline $stream $constraints
close $stream
