# Open flow with release 3.0's settings

LOW_POWER_CONFIG := flow/low_power/config.mk

# Run steps of the open flow on the router's own binary, with release 3.0's settings in its own build folder: the
# folder, then the steps, one at a time and stopping at the first failure
define layout_low_power
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LOW_POWER_CONFIG) \
  WORK_HOME=$(abspath $(1)/layout) FLOW_BUILD=$(abspath $(1)) KIT_DIR=$(abspath $(1)/kit) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(LOW_POWER_THREADS) CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' -j1 --no-keep-going $(2)
endef

# Run a Tcl script in the router with release 3.0's settings: build folder, script, log name, log folder
define layout_low_power_script
$(call layout_low_power,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) LOG_DIR=$(abspath $(4)) NUM_CORES=$(ECO_THREADS)) > /dev/null 2>&1 \
  || { tail -20 $(4)/$(3).log; exit 1; }
endef

# Check a placed database of release 3.0
define check_floorplan_low_power
CHECK_DATABASE=$(1) CHECK_SYNTH_RESULTS=$(2) CHECK_CONFIG="flow/config.mk $(LOW_POWER_CONFIG)" \
  $(PNR_TOOL) -no_splash -exit flow/check_floorplan.tcl
endef
