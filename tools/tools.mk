# TOOLS
SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQ := eqcheck

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC,NETLIST,BLACKBOXES,MACRO_LIBS,MACRO_LEFS,KEEP)
# The run record makes the exit code tell how the run ended, and the log and
# reports stand beside the netlist.
synthesize = env PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
  SYNTH_REPORT_DIR='$(dir $(4))reports' SYNTH_BLACKBOXES='$(5)' \
  SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' SYNTH_KEEP_MODULES='$(8)' \
  SYNTH_THREADS=$(BUILD_THREADS) \
  $(SYNTH) --run-record $(dir $(4))synth.run.json tools/synth.tcl \
  > $(dir $(4))synth.log 2>&1

# LAYOUT
# The stock flow runs on the router's own binary in place of openroad.
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR)
