# Engineering change on the router

ECO_THREADS := 2

# Keep the cells that stay in place and the logic as it is while repairing a routed block
# Hold repair otherwise also pads ends that already meet the margin, which took 184 delay cells for one failing end.
ECO_SETUP_OPTIONS := -skip_cell_moves -skip_placing_again -skip_remap
ECO_HOLD_OPTIONS := -skip_cell_moves -skip_placing_again -hold_missed_only

# Write the DEF of a database
define eco_def
ECO_MODE=def ECO_INPUT=$(1) ECO_DEF=$(2) $(PNR_TOOL) -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Run a Tcl script in the router with the flow's settings: script, log name, log folder
define layout_script
$(call layout,run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(abspath $(3)) NUM_CORES=$(ECO_THREADS)) > /dev/null 2>&1 \
  || { tail -20 $(3)/$(2).log; exit 1; }
endef

# Check or repair a routed database: mode, database, SDC, SPEF and report folder, output database
define eco_session
ECO_MODE=$(1) ECO_INPUT=$(abspath $(2)) ECO_SDC=$(abspath $(3)) ECO_SPEF_DIR=$(abspath $(4)) ECO_REPORTS=$(abspath $(4)) \
  ECO_OUTPUT=$(abspath $(5)) ECO_SETUP_OPTIONS='$(ECO_SETUP_OPTIONS)' ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' $(call layout_script,flow/eco.tcl,$(1),$(4))
endef

# Run the stage on a routed database and its SDC into an output database, with its work in a folder
# The repaired database is extracted again and checked, so that the figures after the change come from the same extraction as those before it.
define eco_stage
rm -rf $(4) && mkdir -p $(4)/before
$(call eco_def,$(1),$(4)/before/layout.def)
$(call eco_extract,$(4)/before)
$(call eco_session,repair,$(1),$(2),$(4)/before,$(3))
grep -h '^eco:' $(4)/before/repair.log | tee $(4)/report.txt
if ! cmp -s $(1) $(3); then \
  mkdir -p $(4)/after; \
  $(call eco_def,$(3),$(4)/after/layout.def); \
  $(call eco_extract,$(4)/after); \
  $(call eco_session,check,$(3),$(2),$(4)/after,$(3)); \
  grep -h '^eco:' $(4)/after/check.log | tee -a $(4)/report.txt; \
fi
endef
