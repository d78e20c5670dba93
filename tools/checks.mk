# Runners of the project checks

CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_THREADS := 4
CHECK_TIMEOUT := 600
SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v
SIM_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
SRAM_MODEL := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv

# Pass a bench only on exit 0 with its PASS line, and print its progress lines or else the log's tail
define judge_sim
status=$$?; grep -E '^($(2):|ERROR)' $(1) || tail -20 $(1); \
if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS' $(1); then echo "$(2): FAIL (exit $$status, log $(1))"; exit 1; fi
endef

# Simulate the four-state reset bench on the RTL in a folder, writing into a folder
define xstate_sim
mkdir -p $(2) && timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --top xstate_tb -I$(1) $$(sed 's:^rtl/:$(1)/:' $(SOURCES)) \
  $(SRAM_MODEL) tests/checks/xstate_tb.sv $(SIM_CELLS) $(SIM_OPTIONS) > $(2)/sim.log 2>&1; \
$(call judge_sim,$(2)/sim.log,xstate)
endef

# Write a netlist of a database with its scan ports
define scan_netlist
mkdir -p $(dir $(2)) && NETLIST_DATABASE=$(1) NETLIST_FILE=$(2) timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_splash -exit tests/checks/write_scan_netlist.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; exit 1; }
endef

# Shift patterns through the chains of a netlist, with the lengths in a plusargs file
define scan_sim
mkdir -p $(3) && timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --top scan_shift_tb -nospecify $(1) $(SRAM_MODEL) tests/checks/scan_shift_tb.sv \
  $(SIM_CELLS) $(SIM_OPTIONS) -f $(2) > $(3)/sim.log 2>&1; \
$(call judge_sim,$(3)/sim.log,scan_shift)
endef
