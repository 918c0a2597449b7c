# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
  error "susak_c2c.sdc: unknown mode $sdc_mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCK CLK
# The functional period is the speed grade's: 1000 ps for the 1.0 GHz grade,
# or the period that a grade file read ahead of this one sets (sign-off reads
# constraints/grade_1100.sdc, 909 ps), or else C2C_FUNC_PERIOD in the
# environment (synthesis, layout and the own timing runs). Shift runs at
# 100 MHz in both grades.
set func_period 1000
if {[info exists ::c2c_func_period]} {
  set func_period $::c2c_func_period
} elseif {[info exists ::env(C2C_FUNC_PERIOD)] && $::env(C2C_FUNC_PERIOD) ne ""} {
  set func_period $::env(C2C_FUNC_PERIOD)
}
set clk_period [dict get [list func $func_period shift 10000] $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Before the tree, every register is put at the planned mean of 450 ps. The
# lane views carry their own 250 ps tree, which the timer takes off an ideal
# latency, so the lane pins then sit at 200 ps as the top will deliver them.
if {$tree_built} {
  set_propagated_clock [get_clocks clk]
} else {
  set_clock_latency 450 [get_clocks clk]
}

# CLOCK RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]
if {$tree_built} {
  set_propagated_clock [get_clocks ring_clk]
} else {
  set_clock_latency 200 [get_clocks ring_clk]
}

# CROSSINGS
# The ring bridge passes request and acknowledge toggles through c2c_sync and
# holds its data stable across, so each crossing only needs a bound of one
# core period, which keeps the bits of a word within one capture edge.
set crossing_bound $func_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# SCAN ENABLE
# The flow leaves scan_en free so that repair also sees the shift paths for
# hold. Sign-off holds it by case analysis in each mode.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"}]
if {!$scan_en_free} {
  # Functional mode runs with scan_en low and shift mode with it high.
  set_case_analysis [dict get {func 0 shift 1} $sdc_mode] [get_ports scan_en]
}

# PORT GROUPS
set pixel_inputs [get_ports pix*]
set result_outputs [get_ports res*]
set ring_inputs [get_ports ring_in*]
set ring_outputs [get_ports ring_out*]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set resets [get_ports {rst_n ring_rst_n}]

# LOADS AND DRIVERS
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixels and region select, from the adjacent deserializer
set_input_delay {*}$core_outside -max 450 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

# Results and tracker status
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Register ring, in both modes
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains, with the pixel and result budgets on the core chains and the
# ring budgets on chain 18
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# In the flow, scan_en is a static enable timed only so that its buffer tree
# exists, and it gets no budget beyond its own wires. It changes only while
# the clocks are stopped, so it is given two core periods, because the lanes'
# own scan_en trees take most of one.
if {$scan_en_free} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous inputs, each synchronized in its own domain by
# rst_sync. The delay of 0 only keeps the ports constrained, and the bound of
# one period of the domain that synchronizes them is what is timed.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $resets
