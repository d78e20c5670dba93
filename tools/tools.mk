# Tools of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := $(shell command -v laypnr)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
THREADS := 8

# Synthesize a sources list into a folder, at a lane count
define synthesize
$(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# Synthesize with the units' borders kept, for the size of each unit
define synthesize_units
$(SYNTH_TOOL) tools/synth_units.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040' $(2)/synth.log
endef

# Bound the tree builder's skew, which it otherwise spends on the data paths
CLOCK_TREE_OPTIONS := -max_skew 0.2

# Run steps of the open flow on the router's own binary
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT_HOME)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_DIR=$(abspath $(KIT_DIR)) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' $(1)

# Write the netlist of a database, without taps or scan outputs
define layout_netlist
NETLIST_DATABASE=$(1) NETLIST_FILE=$(2) $(PNR_TOOL) -no_splash -exit tools/write_netlist.tcl > $(2).log 2>&1
endef

# Prove a netlist against the RTL, in the real folder behind the build link
define prove
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top evd -G LANES=$(LANES) -I rtl -f $(2) --remove-port scan_out --ignore-assertions --names verilog --findings $(1)/findings.txt \
  --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib -o $(1)/in/reference.v > $(1)/ref.log 2>&1
cp $(3) $(1)/in/netlist.v
tools/equivalence_job.sh $(1) $(KIT_DIR) $(abspath $(SYNTH_BUILD))/hints > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
