# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
  error "c2c_lane.sdc: unknown mode $sdc_mode"
}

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

# The routed top delivers clk to the lane pin 175 to 184 ps after its own clk
# port at SS, and the lane tree adds about 225 ps. The clock report holds each
# lane's arrival to this figure within 10 ps. Before the tree the lane's
# share is an ideal latency.
set_clock_latency -source 177 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
} else {
  set_clock_latency 220 [get_clocks clk]
}

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
# The flow leaves scan_en free so that repair also sees the shift paths for
# hold. Sign-off holds it by case analysis in each mode.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"}]
if {!$scan_en_free} {
  # Functional mode runs with scan_en low and shift mode with it high.
  set_case_analysis [dict get {func 0 shift 1} $sdc_mode] [get_ports scan_en]
}

# PORT GROUPS
set west_inputs [get_ports {pix_valid pix_sol pix_eol pix_data[*] scan_in[*]}]
set band_inputs [get_ports {rst_n bc_load bc_epoch bc_gen[*] bc_pitch[*] bc_round bc_coef[*] bc_par_flip}]
set east_outputs [get_ports {res_valid res_sol res_eol res_perr res_prev_ok[*] res_next_ok[*] res_data[*] scan_out[*]}]
set band_outputs [get_ports {sum_valid sum_gen[*] sum_lo[*] sum_mid[*] sum_hi[*] sum_count[*] sum_perr}]

# LOADS AND DRIVERS
# West inputs come from the port buffers of the top's west strip, band inputs
# and the clock from the band's drivers through wires that cross the
# neighbouring lane.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $band_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en clk}]
}
set_load 10 $east_outputs
set_load 30 $band_outputs

# PARTITION BUDGETS
# Each budget counts from the mean register arrival, which the top holds at
# the same time in the band and in every lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixels: the top's 450 ps input budget plus 50 ps for the west strip buffer
# and its wire to the lane edge.
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# Results: the top's 400 ps output budget plus 50 ps for the east strip.
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Broadcast and reset: the band stations are registers, so a full cycle is
# shared with them. Outside the lane go about 60 ps of clock to output, 40 ps
# for the band driver and 60 ps for up to 190 um of M7 over the neighbouring
# lane, rounded up to 300 ps.
set_input_delay {*}$outside -max 300 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

# Sums: the same wire back to the receive stations, their 30 ps of setup and
# a band repeater, also rounded up to 300 ps.
set_output_delay {*}$outside -max 300 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# In the flow, scan_en is a static enable timed at the core period only so
# that its buffer tree exists, and it gets no budget beyond its own wires.
if {$scan_en_free} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
}
