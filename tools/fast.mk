# Tools of release 4.0, the 100 MHz speed grade

FAST_CONFIG := flow/fast/config.mk

# Synthesize a sources list into a folder, at a lane count, to the constraints named last
define synthesize_to
$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth_fast.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|FLOW-042|PROOF-001' $(2)/synth.log
endef

# Run steps of the open flow on the router's own binary, with release 4.0's settings in its own build folder: the
# folder, then the steps, one at a time and stopping at the first failure
define layout_fast
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) \
  WORK_HOME=$(abspath $(1)/layout) FLOW_BUILD=$(abspath $(1)) KIT_DIR=$(abspath $(1)/kit) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(FAST_THREADS) CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' -j1 --no-keep-going $(2)
endef

# Run a Tcl script in the router with release 4.0's settings: build folder, script, log name, log folder
define layout_fast_script
$(call layout_fast,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) LOG_DIR=$(abspath $(4)) NUM_CORES=$(ECO_THREADS)) > /dev/null 2>&1 \
  || { tail -20 $(4)/$(3).log; exit 1; }
endef

# Check a placed database of release 4.0
define check_floorplan_fast
CHECK_DATABASE=$(1) CHECK_SYNTH_RESULTS=$(2) CHECK_CONFIG="flow/config.mk flow/low_power/config.mk $(FAST_CONFIG)" \
  CHECK_START_UTILIZATION=$(FAST_START_UTILIZATION) \
  $(PNR_TOOL) -no_splash -exit flow/check_floorplan.tcl
endef
