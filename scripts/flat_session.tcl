set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# INPUTS
# A missing netlist or parasitics file would still time and give figures that
# look plausible, so every input must exist.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# LIBRARIES
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# NETLISTS AND PARASITICS
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design susak_c2c
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  # A top netlist without the lane is timed all the same, and the reports
  # then fail on the lane's empty groups.
  if {[get_cells -quiet $lane] eq ""} {
    puts "flat_session: no instance $lane in $::env(FLAT_TOP_NETLIST)"
    continue
  }
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# As in flat timing, shift mode leaves scan_en free so that the lanes' gated
# registers stay clocked and the shift paths are timed with the functional ones.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::env(SCAN_EN_FREE) 1
}
read_sdc constraints/susak_c2c.sdc
