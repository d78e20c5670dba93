# Open flow in another build folder

# Run steps of the open flow on the router's own binary, in a build folder of its own: the folder, then the steps
define layout_in
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(1)/layout) FLOW_BUILD=$(abspath $(1)) KIT_DIR=$(abspath $(1)/kit) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' $(2)
endef
