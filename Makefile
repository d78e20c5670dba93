# Erzurum-EVD build

include tools/tools.mk
include tools/eco.mk
include tools/flow_in.mk
include tools/compact.mk
include tools/low_power.mk
include tools/fast.mk

LANES ?= 1
PYTHON ?= /usr/bin/python3
BUILD ?= build/flow
KIT_DIR := $(BUILD)/kit
SYNTH_BUILD := $(BUILD)/synth
FLOW_BUILD := $(BUILD)
LAYOUT_HOME := $(BUILD)/layout
RESULTS := $(LAYOUT_HOME)/results/sky130hd/evd/base
REPORTS := $(LAYOUT_HOME)/reports/sky130hd/evd/base
KEYS := $(BUILD)/keys
SOURCES ?= rtl/files.f
RTL_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' $(SOURCES))

.PHONY: all kit synth unit-sizes pin-tables congestion-map floorplan place cts route eco eco-case final gds signoff picture rc-correlation rc-diagnosis rc-resistance stage-margins stage-margins-case place-modes clock-report ci-flow check-floorplan check-floorplan-case early-place prove-place FORCE
all: place

# Content keys
# Each stage reruns when the contents of its inputs change, whatever their dates. A key file is rewritten only when the sum of its inputs differs.
# The sum goes to a file of the shell's own, because the sign-off streams read the same keys side by side.
define content_key
@mkdir -p $(@D); new=$@.$$$$.new; { sha256sum $(1); echo $(2); } | sha256sum > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

KIT_INPUTS = flow/platform.tcl $(FLOW_HOME)/platforms/sky130hd/fill.json $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SYNTH_INPUTS = $(KEYS)/kit.key $(SOURCES) $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc
# Release 4.0 and later synthesize to constraints of their own, named here
SYNTH_CONSTRAINTS ?=
SYNTH_INPUTS += $(if $(SYNTH_CONSTRAINTS),tools/synth_fast.tcl $(SYNTH_CONSTRAINTS) $(dir $(SYNTH_CONSTRAINTS))common.sdc)
FLOORPLAN_INPUTS = $(KEYS)/synth.key tools/tools.mk flow/config.mk flow/layer_rc.tcl flow/flow.sdc flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/taps.tcl flow/power_grid.tcl flow/fastroute.tcl
PLACE_INPUTS = $(KEYS)/floorplan.key flow/scan_stitch.tcl flow/stage_report.tcl flow/place_reports.tcl
CTS_INPUTS = $(KEYS)/place.key flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/clock_report.tcl flow/hold_repair.tcl
ROUTE_INPUTS = $(KEYS)/cts.key flow/global_route.tcl flow/global_route_repair.tcl
ECO_INPUTS = $(KEYS)/route.key tools/eco.mk flow/eco.tcl flow/views.tcl

$(KEYS)/kit.key: FORCE
	$(call content_key,$(KIT_INPUTS))
$(KEYS)/synth.key: $(KEYS)/kit.key FORCE
	$(call content_key,$(SYNTH_INPUTS),LANES=$(LANES))
$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	$(call content_key,$(FLOORPLAN_INPUTS))
$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	$(call content_key,$(PLACE_INPUTS))
$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	$(call content_key,$(CTS_INPUTS))
$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	$(call content_key,$(ROUTE_INPUTS))
$(KEYS)/eco.key: $(KEYS)/route.key FORCE
	$(call content_key,$(ECO_INPUTS))

# Technology set-up
kit: $(KIT_DIR)/cells.mk
$(KIT_DIR)/cells.mk: $(KEYS)/kit.key
	tclsh flow/platform.tcl $(KIT_DIR)

# Synthesis
synth: $(SYNTH_BUILD)/evd.v
$(SYNTH_BUILD)/evd.v: $(KEYS)/synth.key $(KIT_DIR)/cells.mk
	rm -rf $(SYNTH_BUILD) && mkdir -p $(SYNTH_BUILD)
	KIT_DIR=$(KIT_DIR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(if $(SYNTH_CONSTRAINTS),$(call synthesize_to,$(SOURCES),$(SYNTH_BUILD),$(LANES),$(SYNTH_CONSTRAINTS)),$(call synthesize,$(SOURCES),$(SYNTH_BUILD),$(LANES)))

# Keep scan twins, enable flops, delay cells and plain clock gates out of synthesis
include $(KIT_DIR)/cells.mk
SYNTH_DONT_USE = $(KIT_BARRED_CELLS) $(KIT_HOLD_CELLS) $(KIT_SCAN_CELLS) $(KIT_ENABLE_FLOPS) \
  $(filter-out %sdlclkp_1 %sdlclkp_2 %sdlclkp_4,$(KIT_CLOCK_GATES)) $(KIT_PHYSICAL_CELLS)

# Size of each unit, from a synthesis that keeps the units' borders
UNITS_BUILD := $(BUILD)/units
unit-sizes: $(SYNTH_BUILD)/evd.v
	rm -rf $(UNITS_BUILD) && mkdir -p $(UNITS_BUILD)
	KIT_DIR=$(KIT_DIR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(call synthesize_units,$(SOURCES),$(UNITS_BUILD),$(LANES))
	$(PYTHON) flow/unit_sizes.py $(UNITS_BUILD)/units.txt $(UNITS_BUILD)/units.v $(SYNTH_BUILD)/evd.v \
	  --flat-results $(SYNTH_BUILD)/results.txt --source $$(git log -1 --format=%h -- rtl) --output doc/spec/unit_sizes.rst

# The open flow's goals on one command line have no order between them. Run them one at a time and stop at the first
# failure, whatever -j or -k this build was given.
layout += -j1 --no-keep-going

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key $(SYNTH_BUILD)/evd.v
	$(call layout,clean_synth clean_floorplan)
	$(call layout,do-yosys do-1_synth do-floorplan)

# Placement
place: $(RESULTS)/3_6_place_repair_timing.odb
$(RESULTS)/3_6_place_repair_timing.odb: $(KEYS)/place.key $(RESULTS)/2_floorplan.odb
	$(call layout,clean_place)
	$(call layout,do-place do-3_6_place_repair_timing)

# Clock tree, from the repaired placement
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(KEYS)/cts.key $(RESULTS)/3_6_place_repair_timing.odb
	$(call layout,clean_cts)
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call layout,do-cts)

# Global and detailed route, antennas and filler cells
# The stage stops short of the flow's copy to 5_route.odb, which the ECO stage writes.
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(KEYS)/route.key $(RESULTS)/4_cts.odb
	$(call layout,clean_route)
	$(call layout,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Extract a folder's layout.def at the slow and fast corners, side by side
define eco_extract
jobs=; for corner in ss_100C_1v60 ff_n40C_1v95; do \
  VIEWS_STEP=extract VIEWS_CORNER=$$corner VIEWS_DEF=$(1)/layout.def VIEWS_OUT=$(1) KIT_DIR=$(abspath $(KIT_DIR)) \
    openroad -no_splash -threads 1 -exit flow/views.tcl > $(1)/extract_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
done; for job in $$jobs; do wait $$job || { tail -20 $(1)/extract_*.log; exit 1; }; done
endef

# Repair what the extracted routed block violates, or pass it on unchanged
ECO_DIR := $(BUILD)/eco
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(KEYS)/eco.key $(RESULTS)/5_3_fillcell.odb
	$(call eco_stage,$(RESULTS)/5_3_fillcell.odb,$(RESULTS)/5_route.sdc,$@,$(ECO_DIR))

# Show that the stage clears a hold violation planted in a copy of the routed block
# The delay cell whose own delay most exceeds the hold slack through it is taken out, and its loads are joined to its input net and routed again.
ECO_CASE := $(BUILD)/eco_case
ECO_CASE_SETTINGS = CASE_INPUT=$(abspath $(RESULTS)/5_3_fillcell.odb) CASE_SDC=$(abspath $(RESULTS)/5_route.sdc) \
  CASE_SPEF_DIR=$(abspath $(ECO_DIR)/before) CASE_REPORTS=$(abspath $(ECO_CASE)) CASE_OUTPUT=$(abspath $(ECO_CASE)/planted.odb)
eco-case: eco
	rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	$(ECO_CASE_SETTINGS) $(call layout_script,tests/cases/eco_hold_cell.tcl,plant,$(ECO_CASE))
	grep -h '^eco-case:' $(ECO_CASE)/plant.log
	$(call eco_stage,$(ECO_CASE)/planted.odb,$(RESULTS)/5_route.sdc,$(ECO_CASE)/repaired.odb,$(ECO_CASE)/eco)
	grep -Eq '^eco: repair: violations: .* hold [1-9]' $(ECO_CASE)/eco/report.txt || { echo "eco-case: the planted hold violation was not seen"; exit 1; }
	grep -q '^eco: check: nothing is violated' $(ECO_CASE)/eco/report.txt || { echo "eco-case: the stage left violations"; exit 1; }
	echo "eco-case: the stage cleared the planted violation"

# Metal fill, extraction and the DEF for sign-off
# The kit's fill rules and layer map go on the command line, because the platform's settings replace the design's own.
final: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(call layout,clean_finish)
	$(call layout,do-finish FILL_CONFIG=$(abspath $(KIT_DIR))/fill.json)

# Stream the layout with the macros' and cells' GDS
# Every release's stream is written again when the script that finishes it changes.
STREAM_KEY := build/keys/stream.key
$(STREAM_KEY): FORCE
	$(call content_key,flow/flatten_fill.py)
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout,do-gds KLAYOUT_TECH_FILE=$(abspath $(KIT_DIR))/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of the routed layout
IMAGE_WIDTH ?= 1200
picture: $(RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout.png -rd width=$(IMAGE_WIDTH) -r flow/layout_image.py

# Pin tables of the integration notes, from the final DEF
pin-tables: $(RESULTS)/6_final.def
	tclsh flow/pin_table.tcl $< doc

# Map the gcell edges that the first global route leaves over their adjusted capacity
CONGESTION_DIR := $(BUILD)/congestion
congestion-map: $(RESULTS)/4_cts.odb
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	CONGESTION_RESULTS=$(RESULTS) CONGESTION_OUT=$(CONGESTION_DIR) KIT_DIR=$(KIT_DIR) PROJECT_DIR=$(CURDIR) \
	  $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/congestion_route.tcl > $(CONGESTION_DIR)/route.log 2>&1
	$(PYTHON) flow/congestion_map.py --def $(CONGESTION_DIR)/4_cts.def --report $(CONGESTION_DIR)/congestion.rpt \
	  --segments $(CONGESTION_DIR)/segments.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --image runs/$(RUN)-congestion.png --width 1000

# Correlate the pre-route estimates of global route with extraction of the routed block
RC_DIR := $(BUILD)/rc
RUN ?= local
RC_VALUES ?= flow/layer_rc.tcl
RC_LAYOUT ?= $(RESULTS)
RC_ESTIMATE_LAYOUT ?= $(RC_LAYOUT)
RC_TABLE ?= runs/rc.csv
# Global route a copy of the final layout, so that the estimate is made on the netlist that is extracted
RC_REROUTE ?=
ifneq ($(RC_REROUTE),)
RC_ESTIMATE_LAYOUT = $(RC_DIR)/grt
rc-correlation: $(RC_DIR)/grt/5_1_grt.odb
endif
$(RC_DIR)/grt/5_1_grt.odb: $(RC_LAYOUT)/6_final.def flow/rc_global_route.tcl flow/fastroute.tcl flow/global_route.tcl flow/layer_rc.tcl
	mkdir -p $(@D)
	RC_RESULTS=$(RC_LAYOUT) RC_REROUTE_OUT=$(@D) KIT_DIR=$(KIT_DIR) $(PNR_TOOL) -no_splash -threads $(THREADS) -exit flow/rc_global_route.tcl \
	  > $(@D)/route.log 2>&1 || { grep '^rc_global_route' $(@D)/route.log; exit 1; }
	grep '^rc_global_route' $(@D)/route.log
rc-correlation: $(RC_LAYOUT)/6_final.def
	mkdir -p $(RC_DIR)
	RC_RESULTS=$(RC_ESTIMATE_LAYOUT) RC_OUT=$(RC_DIR) RC_VALUES=$(RC_VALUES) KIT_DIR=$(KIT_DIR) $(PNR_TOOL) -no_splash -exit flow/rc_estimate.tcl > $(RC_DIR)/estimate.log 2>&1
	RC_RESULTS=$(RC_LAYOUT) RC_OUT=$(RC_DIR) KIT_DIR=$(KIT_DIR) openroad -no_splash -exit flow/rc_extract.tcl > $(RC_DIR)/extract.log 2>&1
	RC_RESULTS=$(RC_LAYOUT) RC_OUT=$(RC_DIR) KIT_DIR=$(KIT_DIR) sta -no_splash -exit flow/rc_paths.tcl > $(RC_DIR)/paths.log 2>&1
	$(PYTHON) flow/rc_correlation.py --estimate $(RC_DIR) --extracted $(RC_DIR)/extracted.spef \
	  --def $(RC_LAYOUT)/6_final.def --paths $(RC_DIR)/paths.csv --values $(RC_VALUES) \
	  --set-rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --table $(RC_TABLE) --run $(RUN) $(RC_WRITE)

# Split the error of the estimates by length, layer, crowding and region, after make rc-correlation
rc-diagnosis: $(RC_LAYOUT)/6_final.def
	$(PYTHON) flow/rc_diagnosis.py --estimate $(RC_DIR) --extracted $(RC_DIR)/extracted.spef \
	  --def $(RC_LAYOUT)/6_final.def --lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --values $(RC_VALUES) --extract-log $(RC_DIR)/extract.log --guides $(RC_ESTIMATE_LAYOUT)/route.guide

# Compare each net's resistance with extraction as well, after make rc-correlation
rc-resistance: $(RC_LAYOUT)/6_final.def
	RC_RESULTS=$(RC_ESTIMATE_LAYOUT) RC_OUT=$(RC_DIR) RC_VALUES=$(RC_VALUES) RC_RESISTANCE=1 KIT_DIR=$(KIT_DIR) $(PNR_TOOL) -no_splash -exit flow/rc_estimate.tcl > $(RC_DIR)/resistance.log 2>&1
	$(PYTHON) flow/rc_diagnosis.py --estimate $(RC_DIR) --extracted $(RC_DIR)/extracted.spef \
	  --def $(RC_LAYOUT)/6_final.def --lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --values $(RC_VALUES) --extract-log $(RC_DIR)/extract.log --guides $(RC_ESTIMATE_LAYOUT)/route.guide --resistance $(RC_DIR)

# Record each stage's setup slack against sign-off's
STAGE_SIGNOFF ?= build/signoff/evd/report.json
stage-margins:
	$(PYTHON) flow/stage_margins.py --reports $(REPORTS) --signoff $(STAGE_SIGNOFF) \
	  --table runs/stage_margins.csv --run $(RUN) --margins flow/stage_margins.csv

# Show that the margin check fails on margins that no run meets
stage-margins-case:
	! $(PYTHON) flow/stage_margins.py --reports $(REPORTS) --signoff build/signoff/evd/report.json \
	  --table $(BUILD)/stage_margins_case.csv --run case --margins tests/cases/stage_margins_tight.csv > $(BUILD)/stage_margins_case.log 2>&1
	grep -E 'over its margin|stages lose more' $(BUILD)/stage_margins_case.log

# Time the placed design in each mode
place-modes: place
	for mode in func shift; do \
	  MODE_NAME=$$mode MODE_DATABASE=$(RESULTS)/3_6_place_repair_timing.odb KIT_DIR=$(KIT_DIR) PROJECT_DIR=$(CURDIR) \
	    LAYER_PARASITICS_FILE=flow/layer_rc.tcl $(PNR_TOOL) -no_splash -threads 1 -exit flow/mode_report.tcl > $(BUILD)/mode_$$mode.log 2>&1 || exit 1; \
	  grep -A4 '^mode_report:' $(BUILD)/mode_$$mode.log; \
	done

# Read the clock trees of the routed layout
clock-report: $(RESULTS)/6_final.def
	CLOCK_DATABASE=$(RESULTS)/6_final.odb CLOCK_CONSTRAINTS=$(RESULTS)/6_final.sdc CLOCK_PARASITICS=$(RESULTS)/6_final.spef \
	  CLOCK_STAGE=6_final PROJECT_DIR=$(CURDIR) KIT_DIR=$(KIT_DIR) \
	  REPORTS_DIR=$(REPORTS) CLOCK_TREE_CELLS="$(KIT_CLOCK_TREE_CELLS)" CLOCK_GATE_CELLS="$(KIT_CLOCK_GATES)" \
	  $(PNR_TOOL) -no_splash -threads 1 -exit flow/clock_reading.tcl > $(BUILD)/clock_report.log 2>&1 || { tail -5 $(BUILD)/clock_report.log; exit 1; }
	grep -E 'FLW-097[01]' $(BUILD)/clock_report.log

# Check the placed design
CHECK_FLOORPLAN = CHECK_DATABASE=$(RESULTS)/3_6_place_repair_timing.odb CHECK_SYNTH_RESULTS=$(SYNTH_BUILD)/results.txt \
  CHECK_CONFIG=flow/config.mk $(PNR_TOOL) -no_splash -exit flow/check_floorplan.tcl
check-floorplan: place
	$(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/check_floorplan.log; exit 1; }
	grep -c 'pass:' $(BUILD)/check_floorplan.log

# Show that the check refuses a rotated macro
check-floorplan-case: place
	! CHECK_CASE=tests/cases/floorplan_rotated_macro.tcl $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_case.log 2>&1
	grep -E 'FAIL' $(BUILD)/check_floorplan_case.log

early-place: place
	signoff run signoff/evd.toml --early $(RESULTS)/3_6_place.def -j $(SIGNOFF_CORES)

prove-place: export EQUIV_THREADS = $(THREADS)
prove-place: place
	$(call layout_netlist,$(RESULTS)/3_6_place_repair_timing.odb,$(BUILD)/equiv_netlist.v)
	$(call prove,$(BUILD)/equiv,$(SOURCES),$(BUILD)/equiv_netlist.v)

# Flow through placement, with every check and its faulty input
CI_FLOW_STEPS := check-floorplan check-floorplan-case early-place prove-place check-scan check-scan-case \
  check-feedthrough check-feedthrough-case check-xstate check-xstate-case
ci-flow: $(CI_FLOW_STEPS)

# Sign-off of the newest release
# A clean run builds every release to GDS from the checkout, checks that each older release's final DEF and GDS equal
# the digests committed at its release, and runs the whole sign-off of the newest release alone: its sign-off run on
# most of the cores beside the project's own checks, its RC correlation and its stage margins. make signoff-all signs
# every release off instead. SIGNOFF_OPTIONS=--record renews runs/signoff.csv.
NEWEST_RELEASE := 4.1
OLDER_RELEASES := 1.0 1.1 1.2 1.3 2.0 3.0 4.0
RELEASE_LAYOUT_1.0 = $(RESULTS)
RELEASE_LAYOUT_1.1 = $(ECO_RESULTS)
RELEASE_LAYOUT_1.2 = $(SPARES_RESULTS)
RELEASE_LAYOUT_1.3 = $(METAL_RESULTS)
RELEASE_LAYOUT_2.0 = $(COMPACT_RESULTS)
RELEASE_LAYOUT_3.0 = $(LOW_POWER_RESULTS)
RELEASE_LAYOUT_4.0 = $(FAST_RESULTS)
RELEASE_LAYOUT_4.1 = $(ACCEPT_RESULTS)
SIGNOFF_MAIN_CORES ?= 11
SIGNOFF_SIDE_CORES ?= 4
.PHONY: signoff-all release-layouts release-digests release-digests-case release-digests-write
release-layouts: gds
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory spares-gds
	$(MAKE) --no-print-directory metal-gds
	$(MAKE) --no-print-directory compact-gds
	$(MAKE) --no-print-directory low-power-gds
	$(MAKE) --no-print-directory fast-gds
	$(MAKE) --no-print-directory accept-gds

signoff: release-layouts
	status=0; \
	$(MAKE) --no-print-directory release-digests || status=1; \
	$(MAKE) --no-print-directory release-digests-case || status=1; \
	$(MAKE) --no-print-directory signoff-$(NEWEST_RELEASE) SIGNOFF_CORES=$(SIGNOFF_MAIN_CORES) THREADS=$(SIGNOFF_SIDE_CORES) || status=1; \
	$(MAKE) --no-print-directory accept-stage-margins RUN=$(RUN)-accept || status=1; \
	exit $$status

# Check the older releases' layouts against their committed digests
release-digests:
	$(PYTHON) tests/checks/release_digests.py $(foreach release,$(OLDER_RELEASES),releases/$(release).sha256)

# Show that the check fails on a copy of a released DEF with one byte changed
RELEASE_CASE := build/release_digests_case
release-digests-case:
	rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/layout
	cp $(RESULTS)/6_final.def $(RELEASE_CASE)/layout/6_final.def
	printf 'X' | dd of=$(RELEASE_CASE)/layout/6_final.def bs=1 seek=100 conv=notrunc status=none
	grep '6_final.def' releases/1.0.sha256 | sed 's|  .*|  layout/6_final.def|' > $(RELEASE_CASE)/1.0.sha256
	if $(PYTHON) tests/checks/release_digests.py --root $(RELEASE_CASE) $(RELEASE_CASE)/1.0.sha256; then \
	  echo "release-digests-case: the changed DEF passed"; exit 1; fi
	echo "release-digests-case: the changed DEF failed the check"

# Write a release's digests from its build: make release-digests-write RELEASE=1.3 RELEASE_COMMIT=abc1234
release-digests-write:
	test -n "$(RELEASE_LAYOUT_$(RELEASE))" && test -n "$(RELEASE_COMMIT)"
	$(PYTHON) tests/checks/release_digests.py releases/$(RELEASE).sha256 --release $(RELEASE) --commit $(RELEASE_COMMIT) \
	  --write $(RELEASE_LAYOUT_$(RELEASE))/6_final.def $(RELEASE_LAYOUT_$(RELEASE))/6_final.gds

# Sign every release off, each in a stream of its own, two streams side by side with SIGNOFF_STREAM_CORES cores each
# Three sign-off runs at once needed over 47 GB, and the kernel ended one of them on a 48 GB machine. A stream's
# output is in build/streams and is printed when all have ended.
SIGNOFF_STREAM_CORES ?= 7
SIGNOFF_STREAMS_AT_ONCE ?= 2
SIGNOFF_STREAMS := signoff-4.1 signoff-4.0 signoff-3.0 signoff-2.0 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0
STREAM_LOGS := build/streams
.PHONY: $(SIGNOFF_STREAMS)
signoff-all: release-layouts
	rm -rf $(STREAM_LOGS) && mkdir -p $(STREAM_LOGS)
	start=$$(date +%s); printf '%s\n' $(SIGNOFF_STREAMS) | xargs -P $(SIGNOFF_STREAMS_AT_ONCE) -I {} sh -c \
	  '$(MAKE) --no-print-directory {} SIGNOFF_CORES=$(SIGNOFF_STREAM_CORES) THREADS=$(SIGNOFF_STREAM_CORES) > $(STREAM_LOGS)/{}.log 2>&1; \
	   status=$$?; echo "$$status $$(( $$(date +%s) - '"$$start"' ))" > $(STREAM_LOGS)/{}.status'; \
	status=0; for stream in $(SIGNOFF_STREAMS); do \
	  echo "==== $$stream"; cat $(STREAM_LOGS)/$$stream.log; \
	done; \
	for stream in $(SIGNOFF_STREAMS); do \
	  read code seconds < $(STREAM_LOGS)/$$stream.status || { code=1; seconds=0; }; \
	  if [ "$$code" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "signoff: $$stream $$result, ended $$seconds s after the streams began"; \
	done; \
	$(MAKE) --no-print-directory stage-margins RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory stage-margins STAGE_SIGNOFF=build/signoff/evd-eco/report.json RUN=$(RUN)-eco || status=1; \
	$(MAKE) --no-print-directory stage-margins STAGE_SIGNOFF=build/signoff/evd-spares/report.json RUN=$(RUN)-spares || status=1; \
	$(MAKE) --no-print-directory stage-margins STAGE_SIGNOFF=build/signoff/evd-metal/report.json RUN=$(RUN)-metal || status=1; \
	$(MAKE) --no-print-directory compact-stage-margins RUN=$(RUN)-compact || status=1; \
	$(MAKE) --no-print-directory low-power-stage-margins RUN=$(RUN)-low-power || status=1; \
	$(MAKE) --no-print-directory fast-stage-margins RUN=$(RUN)-fast || status=1; \
	$(MAKE) --no-print-directory accept-stage-margins RUN=$(RUN)-accept || status=1; \
	exit $$status

# Release 1.0
signoff-1.0:
	status=0; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final CHECK_DATABASE=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	signoff run signoff/evd.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory rc-correlation RUN=$(RUN) || status=1; \
	exit $$status

# Release 1.1
signoff-1.1:
	status=0; \
	$(MAKE) --no-print-directory eco-frozen-bench || status=1; \
	$(MAKE) --no-print-directory eco-prove || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Release 1.2
signoff-1.2:
	status=0; \
	$(MAKE) --no-print-directory spares-prove || status=1; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	exit $$status

# Simulation and tests


# Project checks
include tools/checks.mk
CHECKS := build/checks
CHECK_STAGE ?= place
CHECK_DATABASE ?= $(RESULTS)/3_6_place_repair_timing.odb
CHECK_CHAINS ?= $(REPORTS)/scan_chains.txt
CHECK_DIR := $(CHECKS)/$(CHECK_STAGE)
CHECK_NETLIST := $(CHECK_DIR)/evd.v
CHECK_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
.PHONY: checks check-cases check-xstate check-xstate-case check-scan check-scan-case check-feedthrough check-feedthrough-case

# No control output unknown after reset, in four-state simulation of the RTL
XSTATE_RTL ?= rtl
check-xstate:
	$(call xstate_sim,$(XSTATE_RTL),$(CHECKS)/xstate)

# Show that it fails on RTL with one counter's reset removed
check-xstate-case:
	rm -rf $(CHECKS)/xstate_case && mkdir -p $(CHECKS)/xstate_case && cp -r rtl $(CHECKS)/xstate_case/rtl
	sed -i -f tests/cases/check_xstate_count_reset.sed $(CHECKS)/xstate_case/rtl/cov_receiver.sv
	! cmp -s rtl/cov_receiver.sv $(CHECKS)/xstate_case/rtl/cov_receiver.sv
	if ( $(call xstate_sim,$(CHECKS)/xstate_case/rtl,$(CHECKS)/xstate_case) ); then echo "check-xstate-case: the faulty RTL passed"; exit 1; fi

# Netlist of the chosen layout stage, with its scan ports
$(CHECK_NETLIST): $(CHECK_DATABASE)
	$(call scan_netlist,$(CHECK_DATABASE),$@)

# Trace every chain against the stitch report, then shift patterns through them
check-scan: $(CHECK_NETLIST)
	$(PYTHON) tests/checks/scan_chains.py $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --report $(CHECK_CHAINS) \
	  --lengths $(CHECK_DIR)/chains.args --summary $(CHECK_DIR)/chains.txt
	$(call scan_sim,$(CHECK_NETLIST),$(CHECK_DIR)/chains.args,$(CHECK_DIR)/shift)

# Show that both fail on a netlist with one scan connection cut
check-scan-case: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/scan_case
	$(PYTHON) tests/checks/netlist_fault.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_case/evd.v --report $(CHECK_CHAINS) --cut-scan 3
	! $(PYTHON) tests/checks/scan_chains.py $(CHECK_DIR)/scan_case/evd.v --liberty $(CHECK_LIBERTY) --report $(CHECK_CHAINS) \
	  --lengths $(CHECK_DIR)/scan_case/chains.args --summary $(CHECK_DIR)/scan_case/chains.txt
	if ( $(call scan_sim,$(CHECK_DIR)/scan_case/evd.v,$(CHECK_DIR)/scan_case/chains.args,$(CHECK_DIR)/scan_case/shift) ); then \
	  echo "check-scan-case: the cut chain passed"; exit 1; fi

# Feed-through as two plain flops on clk a bit
check-feedthrough: $(CHECK_NETLIST)
	$(PYTHON) tests/checks/feed_through.py $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --summary $(CHECK_DIR)/feed_through.txt

# Show that it fails with a gate between the stages
check-feedthrough-case: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/feed_case
	$(PYTHON) tests/checks/netlist_fault.py $(CHECK_NETLIST) $(CHECK_DIR)/feed_case/evd.v --liberty $(CHECK_LIBERTY) --gate-feed 5
	! $(PYTHON) tests/checks/feed_through.py $(CHECK_DIR)/feed_case/evd.v --liberty $(CHECK_LIBERTY) --summary $(CHECK_DIR)/feed_case/feed_through.txt

checks: check-xstate check-scan check-feedthrough
check-cases: check-xstate-case check-scan-case check-feedthrough-case

# Hand-off views
include tools/views.mk
VIEWS := build/views
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_DATABASE = $(VIEWS)/input/6_final.odb
VIEWS_RESULTS ?= $(RESULTS)
.PHONY: views

# The final database is written with the final DEF
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def ;

# Copy the layout, extract the corners with OpenRCX side by side, then write each corner's views in a session of its own
views: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/input $(VIEWS)/out $(VIEWS)/logs
	cp $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.def $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/input/
	cp $(VIEWS)/input/6_final.gds $(VIEWS)/out/evd.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEWS)/out/
	printf '%s\n' $(VIEWS_CORNERS) | xargs -P $(VIEWS_THREADS) -I {} sh -c \
	  'VIEWS_STEP=extract VIEWS_CORNER={} VIEWS_DEF=$(VIEWS)/input/6_final.def VIEWS_OUT=$(VIEWS)/out KIT_DIR=$(abspath $(KIT_DIR)) \
	    openroad -no_splash -threads 1 -exit flow/views.tcl > $(VIEWS)/logs/extract_{}.log 2>&1'
	grep -h '^views:.*wrote' $(VIEWS)/logs/extract_*.log
	$(call view_model,$(VIEWS_DATABASE),$(VIEWS)/out,ss_100C_1v60,0,$(VIEWS)/logs)
	$(call view_model,$(VIEWS_DATABASE),$(VIEWS)/out,tt_025C_1v80,1,$(VIEWS)/logs)
	$(call view_model,$(VIEWS_DATABASE),$(VIEWS)/out,ff_n40C_1v95,0,$(VIEWS)/logs)

# Hand-off view checks
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CASE := $(VIEWS_CHECK)/case
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEWS_LEF_CASES := pin_moved pin_covered met5_obstructed
VIEWS_LIB_CASES := falling_setup through_arc
.PHONY: views-check views-check-abstract views-check-timing views-check-case views-check-abstract-case views-check-timing-case views-commit

# Abstract against the final DEF
VIEWS_ABSTRACT_CHECK = $(PYTHON) tests/checks/views_abstract.py --def $(VIEWS)/input/6_final.def --tech-lef $(VIEWS_TECH_LEF)
views-check-abstract:
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_ABSTRACT_CHECK) --lef $(VIEWS)/out/evd.lef --summary $(VIEWS_CHECK)/abstract.txt

# Port slacks of the flat block or of the top around its model, in the functional mode, one corner a session
define views_timing
mkdir -p $(dir $(5)) && VIEWS_CORNER=$(1) VIEWS_SIDE=$(2) VIEWS_DIR=$(3) VIEWS_TOP=tests/checks/views_top.v VIEWS_SDC=$(4) \
  VIEWS_REPORT=$(5) KIT_DIR=$(abspath $(KIT_DIR)) sta -no_splash -threads 1 -exit tests/checks/views_timing.tcl > $(5:.txt=.log) 2>&1 \
  && grep '^views_timing:' $(5:.txt=.log) || { tail -5 $(5:.txt=.log); exit 1; }
endef
VIEWS_TIMING_INPUTS = tests/checks/views_timing.tcl tests/checks/views_top.v constraints/func.sdc constraints/common.sdc
$(VIEWS_CHECK)/block/%.txt: $(VIEWS)/out/evd_%.spef $(VIEWS)/out/evd.v $(VIEWS_TIMING_INPUTS)
	$(call views_timing,$*,block,$(VIEWS)/out,constraints/func.sdc,$@)
$(VIEWS_CHECK)/model/%.txt: $(VIEWS)/out/evd_%.lib $(VIEWS_TIMING_INPUTS)
	$(call views_timing,$*,model,$(VIEWS)/out,constraints/func.sdc,$@)

# Compare them port by port
# The router's model lies up to 11 ps under flat timing on register-to-output
# arcs at ss_100C_1v60, so a model may be pessimistic by more than it may be
# optimistic. Its hold arcs of the feed-through inputs, whose first stage
# stands 1 mm inside the block, read up to 6.2 ps better than flat timing on
# route-7, so the chip keeps 10 ps of hold margin at the block's inputs. The
# resets' bound ignores clock latency, which a model holds inside its arcs, so
# their difference is reported and not judged.
VIEWS_OPTIMISTIC_PS := 8
VIEWS_PESSIMISTIC_PS := 15
VIEWS_TIMING_CHECK = $(PYTHON) tests/checks/views_timing.py --block $(VIEWS_CHECK)/block \
  --optimistic-ps $(VIEWS_OPTIMISTIC_PS) --pessimistic-ps $(VIEWS_PESSIMISTIC_PS) --explained rst_n ring_rst_n
views-check-timing: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/block/$(corner).txt $(VIEWS_CHECK)/model/$(corner).txt)
	$(VIEWS_TIMING_CHECK) --model $(VIEWS_CHECK)/model --corners $(VIEWS_CORNERS) --summary $(VIEWS_CHECK)/timing.txt

views-check: views-check-abstract views-check-timing

# Show that the abstract check fails on edited copies of the abstract
views-check-abstract-case:
	rm -rf $(VIEWS_CASE)/abstract && mkdir -p $(VIEWS_CASE)/abstract
	for fault in $(VIEWS_LEF_CASES); do \
	  sed -f tests/cases/views_lef_$$fault.sed $(VIEWS)/out/evd.lef > $(VIEWS_CASE)/abstract/$$fault.lef; \
	  if cmp -s $(VIEWS)/out/evd.lef $(VIEWS_CASE)/abstract/$$fault.lef; then echo "views-check-abstract-case: $$fault left the abstract unchanged"; exit 1; fi; \
	  if $(VIEWS_ABSTRACT_CHECK) --lef $(VIEWS_CASE)/abstract/$$fault.lef --summary $(VIEWS_CASE)/abstract/$$fault.txt \
	    > $(VIEWS_CASE)/abstract/$$fault.log 2>&1; then echo "views-check-abstract-case: the abstract with $$fault passed"; exit 1; fi; \
	  echo "views-check-abstract-case: $$fault"; grep -m 2 'FAIL' $(VIEWS_CASE)/abstract/$$fault.log; \
	done

# Show that the timing check fails on edited copies of the slow model
views-check-timing-case: $(VIEWS_CHECK)/block/ss_100C_1v60.txt
	rm -rf $(VIEWS_CASE)/timing
	for fault in $(VIEWS_LIB_CASES); do \
	  mkdir -p $(VIEWS_CASE)/timing/$$fault; \
	  sed -f tests/cases/views_lib_$$fault.sed $(VIEWS)/out/evd_ss_100C_1v60.lib > $(VIEWS_CASE)/timing/$$fault/evd_ss_100C_1v60.lib; \
	  if cmp -s $(VIEWS)/out/evd_ss_100C_1v60.lib $(VIEWS_CASE)/timing/$$fault/evd_ss_100C_1v60.lib; then echo "views-check-timing-case: $$fault left the model unchanged"; exit 1; fi; \
	  ( $(call views_timing,ss_100C_1v60,model,$(VIEWS_CASE)/timing/$$fault,constraints/func.sdc,$(VIEWS_CASE)/timing/$$fault/model/ss_100C_1v60.txt) ) || exit 1; \
	  if $(VIEWS_TIMING_CHECK) --model $(VIEWS_CASE)/timing/$$fault/model --corners ss_100C_1v60 --summary $(VIEWS_CASE)/timing/$$fault/timing.txt \
	    > $(VIEWS_CASE)/timing/$$fault/check.log 2>&1; then echo "views-check-timing-case: the model with $$fault passed"; exit 1; fi; \
	  echo "views-check-timing-case: $$fault"; grep -m 2 'FAIL' $(VIEWS_CASE)/timing/$$fault/check.log; \
	done

views-check-case: views-check-abstract-case views-check-timing-case

# Refresh the committed abstract and timing models from the last make views
VIEWS_COMMITTED := views
views-commit:
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS)/out/evd.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/out/evd_$(corner).lib) $(VIEWS_COMMITTED)/
	git status --short $(VIEWS_COMMITTED)

SIGNOFF_CORES ?= 8

# Run the testbench and the checks that need only the sources
bench:
	signoff run signoff/evd.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Add coverage and mutants
ci-bench:
	signoff run signoff/evd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

# Run every unit test, UNIT_JOBS at a time, each into its own log
UNIT_TESTS = $(sort $(wildcard tb/unit/run_*.sh))
UNIT_JOBS ?= 3
UNIT_LOGS := build/unit/logs
define unit_test
name=$$(basename $$1 .sh); start=$$(date +%s); \
if bash $$1 > $(UNIT_LOGS)/$$name.log 2>&1; then touch $(UNIT_LOGS)/$$name.pass; result=PASS; else result=FAIL; fi; \
echo "unit: $$name $$result after $$(( $$(date +%s) - start )) s"; \
[ $$result = PASS ] || tail -20 $(UNIT_LOGS)/$$name.log
endef
unit:
	@rm -rf $(UNIT_LOGS) && mkdir -p $(UNIT_LOGS)
	@echo "unit: $(words $(UNIT_TESTS)) tests, $(UNIT_JOBS) at a time, logs in $(UNIT_LOGS)"
	@printf '%s\n' $(UNIT_TESTS) | xargs -n 1 -P $(UNIT_JOBS) sh -c '$(unit_test)' unit; \
	passed=$$(ls $(UNIT_LOGS) | grep -c '\.pass$$'); echo "unit: $$passed of $(words $(UNIT_TESTS)) passed"; \
	[ $$passed -eq $(words $(UNIT_TESTS)) ]

# Regenerate the testbench's cases from the model
cases:
	$(PYTHON) -m model.gen_cases

# Continuous integration
# Release 4.1 is the release delivered, so CI runs in a make with its settings, where its steps are release 4.0's
# targets on build/accept. The testbench runs with coverage and mutants on its configuration alone, and the frozen
# releases' bench runs are left to make signoff. Release 4.0 is built by the same flow files as release 4.1.
# Run the steps CI_JOBS at a time, the sign-off run and the layout first. Each step's output but the layout's is printed
# whole when the step ends, and a step whose prerequisite failed is listed as failed.
CI_JOBS ?= 3
COMPACT_CI_STEPS := compact-check-floorplan compact-check-floorplan-case compact-early
LOW_POWER_CI_STEPS := low-power-check-floorplan low-power-check-floorplan-case low-power-early low-power-wrapper low-power-wrapper-case
ACCEPT_CI_STEPS := accept-bench accept-check-floorplan accept-check-floorplan-case accept-early accept-prove-place \
  accept-wrapper accept-wrapper-case accept-edge accept-edge-case
CI_STEPS := $(ACCEPT_CI_STEPS) bounds bounds-case stall-search-case $(CI_FLOW_STEPS) $(COMPACT_CI_STEPS) $(LOW_POWER_CI_STEPS) unit
CI_LOGS := build/ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time; sign-off on $(SIGNOFF_CORES) cores, layout on $(THREADS) threads," \
	  "simulation checks on $(CHECK_THREADS), $(UNIT_JOBS) unit tests at a time"
	@CI_START=$$(date +%s); export CI_START; \
	$(ACCEPT_MAKE) -j $(CI_JOBS) --output-sync=target --keep-going CHECK_STAGE=place COMPACT_THREADS=$(THREADS) LOW_POWER_THREADS=$(THREADS) FAST_THREADS=$(THREADS) \
	  CHECK_DATABASE=$(RESULTS)/3_6_place_repair_timing.odb $(CI_STEPS:%=ci-step-%); \
	status=$$?; echo "ci: results after $$(( $$(date +%s) - CI_START )) s"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.pass ]; then echo "ci:   PASS $$step"; else echo "ci:   FAIL $$step"; status=1; fi; \
	done; exit $$status

$(CI_STEPS:%=ci-step-%): ci-step-%: %
	@echo "ci: $* passed by $$(( $$(date +%s) - CI_START )) s"
	@touch $(CI_LOGS)/$*.pass

.PHONY: bench ci-bench unit cases ci $(CI_STEPS:%=ci-step-%)

# Functional ECO of release 1.1
# The patches in eco/ are applied to a copy of the sources in build/eco/src, which is synthesized with the settings of
# make synth. The changed cones are copied into the routed database of the frozen layout, which the frozen sources still
# rebuild in build/flow, and the ECO layout is routed, repaired, filled and streamed in build/eco.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := eco/rotation_limit.patch
ECO_COPIED := rtl tb model tests design.json
ECO_KEYS := $(ECO_BUILD)/keys
ECO_RESULTS := $(ECO_BUILD)/layout/results/sky130hd/evd/base
ECO_REPORTS := $(ECO_BUILD)/layout/reports/sky130hd/evd/base
ECO_WORK := $(ECO_BUILD)/patch
ECO_LAYOUT_THREADS := 8
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SOURCES=$(ECO_SOURCE)/rtl/files.f
ifneq ($(BUILD),$(ECO_BUILD))
.PHONY: eco-source eco-synth eco-patch eco-repair eco-final eco-gds eco-layout eco-picture eco-checks eco-prove \
  eco-views eco-views-check eco-views-commit eco-bench eco-frozen-bench eco-signoff

$(ECO_KEYS)/source.key: FORCE
	$(call content_key,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) flow/eco_design.py)

# Copy the sources and apply the patches
eco-source: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(ECO_KEYS)/source.key
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do echo "eco-source: $$patch"; patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --source $(ECO_SOURCE) --out $@

# Synthesize the patched copy
eco-synth: $(ECO_BUILD)/design.json
	$(ECO_MAKE) synth

# Copy the changed cones into the frozen routed database, place the new cells and route the touched nets
$(ECO_KEYS)/patch.key: eco-synth FORCE
	$(call content_key,$(KEYS)/eco.key $(ECO_KEYS)/synth.key flow/eco_cones.py flow/eco_patch.tcl tools/eco.mk)
eco-patch: $(ECO_RESULTS)/5_3_patched.odb
$(ECO_RESULTS)/5_3_patched.odb: $(ECO_KEYS)/patch.key $(RESULTS)/5_route.odb
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	$(call eco_def,$(RESULTS)/5_route.odb,$(ECO_WORK)/frozen.def)
	$(PYTHON) flow/eco_cones.py --netlist $(ECO_BUILD)/synth/evd.v --def $(ECO_WORK)/frozen.def \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --liberty $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib --scan-cells $(KIT_DIR)/scan.txt \
	  --chains $(REPORTS)/scan_chains.txt --chains-out $(ECO_REPORTS)/scan_chains.txt \
	  --tcl $(ECO_WORK)/patch.tcl --summary $(ECO_WORK)/cones.txt > $(ECO_WORK)/cones.log 2>&1 || { tail -20 $(ECO_WORK)/cones.log; exit 1; }
	grep -v -E 'eco_cones: +(new|changed|sweep: removed|scan:)' $(ECO_WORK)/cones.log
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_INPUT=$(abspath $(RESULTS)/5_route.odb) ECO_SDC=$(abspath $(RESULTS)/5_route.sdc) ECO_PATCH=$(abspath $(ECO_WORK)/patch.tcl) \
	  ECO_REPORTS=$(abspath $(ECO_WORK)) ECO_OUTPUT=$(abspath $@) $(call layout_script,flow/eco_patch.tcl,patch,$(ECO_WORK))
	grep -h -E '^eco_patch: [^ ]+ (cells|nets|patch|deleted)|^eco_patch: open' $(ECO_WORK)/patch.log

# Repair the patched block with the frozen ECO stage, in three rounds
# Each round repairs on a new extraction of the one before. On the copied cones the first round left 17 slew
# violations and the second 2, all within 5 ps of the limit. A round with nothing to repair passes the database on
# unchanged.
eco-repair: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_4_repaired.odb: $(ECO_RESULTS)/5_3_patched.odb
	$(call eco_stage,$<,$(ECO_RESULTS)/5_route.sdc,$@,$(ECO_BUILD)/eco)
$(ECO_RESULTS)/5_5_repaired.odb: $(ECO_RESULTS)/5_4_repaired.odb
	$(call eco_stage,$<,$(ECO_RESULTS)/5_route.sdc,$@,$(ECO_BUILD)/eco_round2)
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_5_repaired.odb
	$(call eco_stage,$<,$(ECO_RESULTS)/5_route.sdc,$@,$(ECO_BUILD)/eco_round3)

# Fill, write the final database and stream the GDS, as make final and make gds do
eco-final: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(call layout_in,$(ECO_BUILD),clean_finish)
	$(call layout_in,$(ECO_BUILD),do-finish FILL_CONFIG=$(abspath $(KIT_DIR))/fill.json)
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def ;
eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_in,$(ECO_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(KIT_DIR))/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py
eco-layout: eco-gds

$(ECO_RESULTS)/5_3_patched.odb $(ECO_RESULTS)/5_4_repaired.odb $(ECO_RESULTS)/5_5_repaired.odb $(ECO_RESULTS)/5_route.odb: \
  ECO_THREADS = $(ECO_LAYOUT_THREADS)

# Picture of the ECO layout
eco-picture: $(ECO_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout_1_1.png -rd width=$(IMAGE_WIDTH) -r flow/layout_image.py

# Project checks on the ECO netlist and the patched RTL
eco-checks: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases CHECKS=$(ECO_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(ECO_RESULTS)/6_final.odb CHECK_CHAINS=$(ECO_REPORTS)/scan_chains.txt XSTATE_RTL=$(ECO_SOURCE)/rtl

# Prove the ECO's final netlist equal to the patched RTL
eco-prove: export EQUIV_THREADS = $(THREADS)
eco-prove: export EQUIV_BUDGET_S = 3000
eco-prove: SYNTH_BUILD = $(ECO_BUILD)/synth
eco-prove: $(ECO_RESULTS)/6_final.def
	$(call layout_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/equiv_netlist.v)
	$(call prove,$(ECO_BUILD)/equiv,$(ECO_SOURCE)/rtl/files.f,$(ECO_BUILD)/equiv_netlist.v)

# Hand-off views of release 1.1
eco-views eco-views-check: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:eco-%=%) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_BUILD)/views

# Refresh the committed timing models of release 1.1, whose abstract must equal release 1.0's
eco-views-commit:
	cmp views/evd.lef $(ECO_BUILD)/views/out/evd.lef
	mkdir -p views/1.1
	cp $(foreach corner,$(VIEWS_CORNERS),$(ECO_BUILD)/views/out/evd_$(corner).lib) views/1.1/
	git status --short views/1.1

# Testbench of the patched copy
eco-bench: $(ECO_BUILD)/design.json
	signoff run signoff/evd-eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco-bench

# Run the frozen testbench, unchanged, on the patched RTL, one run a time
ECO_FROZEN_BENCH := $(ECO_BUILD)/frozen_bench
ECO_FROZEN_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
eco-frozen-bench: $(ECO_BUILD)/design.json
	rm -rf $(ECO_FROZEN_BENCH) && mkdir -p $(ECO_FROZEN_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal --top-module evd_tb -I$(ECO_SOURCE)/rtl \
	  $$(cat $(ECO_SOURCE)/rtl/files.f) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/evd_tb.sv $(SIM_CELLS) \
	  --Mdir $(ECO_FROZEN_BENCH)/obj > $(ECO_FROZEN_BENCH)/build.log 2>&1 || { tail -20 $(ECO_FROZEN_BENCH)/build.log; exit 1; }
	status=0; for run in $(ECO_FROZEN_RUNS); do \
	  timeout 120 $(ECO_FROZEN_BENCH)/obj/Vevd_tb +test=$$run +period_ns=12.5 > $(ECO_FROZEN_BENCH)/$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(ECO_FROZEN_BENCH)/$$run.log && ! grep -q 'BENCH FAIL' $(ECO_FROZEN_BENCH)/$$run.log; then \
	    echo "eco-frozen-bench: PASS $$run"; \
	  else echo "eco-frozen-bench: FAIL $$run"; grep -m 3 -E 'BENCH FAIL|Error|error' $(ECO_FROZEN_BENCH)/$$run.log; status=1; fi; \
	done; exit $$status

# Sign the ECO off
eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	signoff run signoff/evd-eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(ECO_RESULTS) RC_ESTIMATE_LAYOUT=$(RESULTS) RC_DIR=$(ECO_BUILD)/rc RUN=$(RUN)-eco RC_WRITE= || status=1; \
	exit $$status
endif

# Spare cells and setup margin of release 1.2
# Release 1.2 is release 1.1's function on a new all-layer base, built from release 1.1's routed database in
# build/spares. A first step resizes the cells that release 1.1 added, for setup margin; a second puts groups of spare
# cells into free sites. Both lock every other cell where it stands and reroute only what they touch.
SPARES_BUILD := build/spares
SPARES_KEYS := $(SPARES_BUILD)/keys
SPARES_RESULTS := $(SPARES_BUILD)/layout/results/sky130hd/evd/base
SPARES_REPORTS := $(SPARES_BUILD)/layout/reports/sky130hd/evd/base
SPARES_WORK := $(SPARES_BUILD)/work
SPARES_GROUPS := 64
SPARES_FOCUS_GROUPS := 24
SPARES_SETUP_MARGIN := 0.6
STALL_WORKERS ?= 4
ifneq ($(BUILD),$(SPARES_BUILD))
.PHONY: spares-tune spares-insert spares-repair spares-final spares-gds spares-picture spares-checks spares-prove \
  spares-views spares-views-check spares-views-commit spares-signoff check-spares-case bounds bounds-case \
  stall-search stall-search-case

# Cell names of a DEF's components
define def_cells
awk '/^COMPONENTS/ { listed = 1; next } /^END COMPONENTS/ { listed = 0 } listed && $$1 == "-" { print $$2 }' $(1) | sed 's/\\//g' | sort > $(2)
endef

$(SPARES_KEYS)/tune.key: FORCE
	$(call content_key,$(ECO_RESULTS)/5_route.odb $(RESULTS)/5_route.odb flow/eco_tune.tcl tools/eco.mk,margin=$(SPARES_SETUP_MARGIN))
$(SPARES_KEYS)/spares.key: $(SPARES_KEYS)/tune.key FORCE
	$(call content_key,$(SPARES_KEYS)/tune.key flow/spares.tcl,groups=$(SPARES_GROUPS) focus=$(SPARES_FOCUS_GROUPS))
$(SPARES_BUILD)/kit/cells.mk:
	$(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) kit

# Resize the cells that release 1.1 added, on the extracted wires of its routed database
# The cells that release 1.0 also has, and release 1.1's flops and clock buffers, are held. The worst paths at
# ss_100C_1v60 before and after are in build/spares/work.
spares-tune: $(SPARES_RESULTS)/5_4_tuned.odb
$(SPARES_RESULTS)/5_4_tuned.odb: $(SPARES_KEYS)/tune.key $(ECO_RESULTS)/5_route.odb $(SPARES_BUILD)/kit/cells.mk
	rm -rf $(SPARES_WORK) && mkdir -p $(SPARES_WORK)/before $(SPARES_RESULTS) $(SPARES_REPORTS)
	cp $(ECO_RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc
	$(call eco_def,$(RESULTS)/5_route.odb,$(SPARES_WORK)/frozen.def)
	$(call eco_def,$(ECO_RESULTS)/5_route.odb,$(SPARES_WORK)/before/layout.def)
	$(call def_cells,$(SPARES_WORK)/frozen.def,$(SPARES_WORK)/frozen_cells.txt)
	$(call def_cells,$(SPARES_WORK)/before/layout.def,$(SPARES_WORK)/eco_cells.txt)
	comm -13 $(SPARES_WORK)/frozen_cells.txt $(SPARES_WORK)/eco_cells.txt | grep -v -E '^(FILLER|TAP|PHY)' > $(SPARES_WORK)/changed.txt
	grep -v -E '\$$_|^eco_clock_' $(SPARES_WORK)/changed.txt > $(SPARES_WORK)/movable.txt
	echo "spares-tune: $$(wc -l < $(SPARES_WORK)/changed.txt) cells added by release 1.1, $$(wc -l < $(SPARES_WORK)/movable.txt) of them gates and buffers"
	$(call eco_extract,$(SPARES_WORK)/before)
	TUNE_INPUT=$(abspath $(ECO_RESULTS)/5_route.odb) TUNE_SDC=$(abspath $(ECO_RESULTS)/5_route.sdc) \
	  TUNE_SPEF_DIR=$(abspath $(SPARES_WORK)/before) TUNE_REPORTS=$(abspath $(SPARES_WORK)) TUNE_SETUP_MARGIN=$(SPARES_SETUP_MARGIN) \
	  TUNE_CHANGED=$(abspath $(SPARES_WORK)/movable.txt) TUNE_OUTPUT=$(abspath $@) $(call layout_script,flow/eco_tune.tcl,tune,$(SPARES_WORK))
	grep -h '^eco_tune:' $(SPARES_WORK)/tune.log

# Put the spare groups into free sites, their ties routed, and fill again
spares-insert: $(SPARES_RESULTS)/5_5_spares.odb
$(SPARES_RESULTS)/5_5_spares.odb: $(SPARES_KEYS)/spares.key $(SPARES_RESULTS)/5_4_tuned.odb
	SPARES_INPUT=$(abspath $(SPARES_RESULTS)/5_4_tuned.odb) SPARES_SDC=$(abspath $(SPARES_RESULTS)/5_route.sdc) \
	  SPARES_REPORTS=$(abspath $(SPARES_WORK)) SPARES_GROUPS=$(SPARES_GROUPS) SPARES_FOCUS_GROUPS=$(SPARES_FOCUS_GROUPS) \
	  SPARES_CHANGED=$(abspath $(SPARES_WORK)/changed.txt) SPARES_OUTPUT=$(abspath $@) $(call layout_script,flow/spares.tcl,spares,$(SPARES_WORK))
	grep -h -E '^spares:' $(SPARES_WORK)/spares.log

# Extract, repair anything violated with the frozen ECO stage, and check again
spares-repair: $(SPARES_RESULTS)/5_route.odb
$(SPARES_RESULTS)/5_route.odb: $(SPARES_RESULTS)/5_5_spares.odb
	$(call eco_stage,$<,$(SPARES_RESULTS)/5_route.sdc,$@,$(SPARES_BUILD)/eco)

$(SPARES_RESULTS)/5_4_tuned.odb $(SPARES_RESULTS)/5_5_spares.odb $(SPARES_RESULTS)/5_route.odb: ECO_THREADS = $(ECO_LAYOUT_THREADS)

# Fill, write the final database and stream the GDS, as make final and make gds do
spares-final: $(SPARES_RESULTS)/6_final.def
$(SPARES_RESULTS)/6_final.def: $(SPARES_RESULTS)/5_route.odb
	$(call layout_in,$(SPARES_BUILD),clean_finish)
	$(call layout_in,$(SPARES_BUILD),do-finish FILL_CONFIG=$(abspath $(KIT_DIR))/fill.json)
$(SPARES_RESULTS)/6_final.odb: $(SPARES_RESULTS)/6_final.def ;
spares-gds: $(SPARES_RESULTS)/6_final.gds
$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_in,$(SPARES_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(KIT_DIR))/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of the layout with the spare groups marked
spares-picture: $(SPARES_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout_1_2.png -rd width=$(IMAGE_WIDTH) -rd marks=$(SPARES_WORK)/spares.txt -r flow/layout_image.py

# Project checks on the netlist of release 1.2, with the spare flops listed apart
spares-checks: $(SPARES_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases check-spares-case CHECKS=$(SPARES_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(SPARES_RESULTS)/6_final.odb CHECK_CHAINS=$(ECO_REPORTS)/scan_chains.txt XSTATE_RTL=$(ECO_SOURCE)/rtl

# Prove the final netlist of release 1.2 equal to release 1.1's patched RTL
spares-prove: export EQUIV_THREADS = $(THREADS)
spares-prove: export EQUIV_BUDGET_S = 3000
spares-prove: SYNTH_BUILD = $(ECO_BUILD)/synth
spares-prove: $(SPARES_RESULTS)/6_final.def
	$(call layout_netlist,$(SPARES_RESULTS)/6_final.odb,$(SPARES_BUILD)/equiv_netlist.v)
	$(call prove,$(SPARES_BUILD)/equiv,$(ECO_SOURCE)/rtl/files.f,$(SPARES_BUILD)/equiv_netlist.v)

# Hand-off views of release 1.2
spares-views spares-views-check: $(SPARES_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:spares-%=%) VIEWS_RESULTS=$(SPARES_RESULTS) VIEWS=$(SPARES_BUILD)/views

# Refresh the committed timing models of release 1.2, whose abstract must equal release 1.0's
spares-views-commit:
	cmp views/evd.lef $(SPARES_BUILD)/views/out/evd.lef
	mkdir -p views/1.2
	cp $(foreach corner,$(VIEWS_CORNERS),$(SPARES_BUILD)/views/out/evd_$(corner).lib) views/1.2/
	git status --short views/1.2

# Sign release 1.2 off
spares-signoff: $(SPARES_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory spares-views || status=1; \
	$(MAKE) --no-print-directory spares-views-check || status=1; \
	signoff run signoff/evd-spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(SPARES_RESULTS) RC_ESTIMATE_LAYOUT=$(RESULTS) RC_DIR=$(SPARES_BUILD)/rc RUN=$(RUN)-spares RC_WRITE= || status=1; \
	exit $$status

# Reach the chase cap and rotation limits above 512 on the QR core of release 1.1's RTL, and fail on a faulty core
bounds: $(ECO_BUILD)/design.json
	tb/bounds/run.sh $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model
bounds-case: $(ECO_BUILD)/design.json
	for fault in chase-cap-95 limit-greater; do \
	  if tb/bounds/run.sh --mutate $$fault $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model > build/bounds-$$fault.log 2>&1; then \
	    echo "bounds-case: the core with $$fault passed"; exit 1; fi; \
	  echo "bounds-case: $$fault failed the test"; grep -m 3 -E 'FAIL|OVER' build/bounds-$$fault.log; \
	done

# Search for QR stalls from the covariance port with the patched model, and fail the self-test on a model whose
# deflation threshold of 10 lets the known stalls converge
STALL_CASE := build/stall_search_case
stall-search: $(ECO_BUILD)/design.json
	$(PYTHON) tb/bounds/stall_search.py --model $(ECO_SOURCE) --workers $(STALL_WORKERS) --out build/stall_search
stall-search-case: $(ECO_BUILD)/design.json
	rm -rf $(STALL_CASE) && mkdir -p $(STALL_CASE)
	cp -r $(ECO_SOURCE)/model $(STALL_CASE)/
	sed -i 's/^DEFLATION_THRESHOLD = 2$$/DEFLATION_THRESHOLD = 10/' $(STALL_CASE)/model/qr.py
	! cmp -s $(ECO_SOURCE)/model/qr.py $(STALL_CASE)/model/qr.py
	if $(PYTHON) tb/bounds/stall_search.py --model $(STALL_CASE) --self-test; then \
	  echo "stall-search-case: the model with a threshold of 10 passed"; exit 1; fi
	echo "stall-search-case: the model with a threshold of 10 failed the self-test"
endif

# Show that the scan check fails on a spare flop joined to a live net
check-spares-case: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/spares_case
	$(PYTHON) tests/checks/netlist_fault.py $(CHECK_NETLIST) $(CHECK_DIR)/spares_case/evd.v --liberty $(CHECK_LIBERTY) --live-spare
	! $(PYTHON) tests/checks/scan_chains.py $(CHECK_DIR)/spares_case/evd.v --liberty $(CHECK_LIBERTY) --report $(CHECK_CHAINS) \
	  --lengths $(CHECK_DIR)/spares_case/chains.args --summary $(CHECK_DIR)/spares_case/chains.txt
	grep 'FAIL spare' $(CHECK_DIR)/spares_case/chains.txt

# Release 1.3: ROTATION_LIMIT resets to 321, in metal alone
# Release 1.3 applies its own patch on top of release 1.1's to a copy of the sources in build/metal/src, and changes
# release 1.2's routed database in build/metal without touching a cell: spare inverters are cut from their ties and
# joined into the nets, and only the touched nets are routed again, on met1 to met4.
METAL_BUILD := build/metal
METAL_SOURCE := $(METAL_BUILD)/src
METAL_PATCHES := $(ECO_PATCHES) eco/rotation_limit_reset.patch
METAL_KEYS := $(METAL_BUILD)/keys
METAL_RESULTS := $(METAL_BUILD)/layout/results/sky130hd/evd/base
METAL_REPORTS := $(METAL_BUILD)/layout/reports/sky130hd/evd/base
METAL_WORK := $(METAL_BUILD)/work
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) SOURCES=$(METAL_SOURCE)/rtl/files.f
ifneq ($(BUILD),$(METAL_BUILD))
.PHONY: metal-source metal-synth metal-edit metal-check metal-final metal-gds metal-picture metal-checks metal-prove metal-layers metal-layers-case \
  metal-views metal-views-check metal-views-commit metal-bench metal-frozen-bench metal-signoff

$(METAL_KEYS)/source.key: FORCE
	$(call content_key,$(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) flow/eco_design.py)
$(METAL_KEYS)/edit.key: FORCE
	$(call content_key,$(SPARES_RESULTS)/5_route.odb $(SPARES_RESULTS)/5_route.sdc flow/metal.tcl tools/eco.mk)

# Copy the sources and apply release 1.1's patch and release 1.3's
metal-source: $(METAL_BUILD)/design.json
$(METAL_BUILD)/design.json: $(METAL_KEYS)/source.key
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_COPIED) $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do echo "metal-source: $$patch"; patch -d $(METAL_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --source $(METAL_SOURCE) --out $@

# Synthesize the patched copy, for the equivalence proofs
metal-synth: $(METAL_BUILD)/design.json
	$(METAL_MAKE) synth

# Join the spares on release 1.2's routed database
metal-edit: $(METAL_RESULTS)/5_5_metal.odb
$(METAL_RESULTS)/5_5_metal.odb: $(METAL_KEYS)/edit.key $(SPARES_RESULTS)/5_route.odb
	rm -rf $(METAL_WORK) && mkdir -p $(METAL_WORK) $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(SPARES_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	METAL_INPUT=$(abspath $(SPARES_RESULTS)/5_route.odb) METAL_SDC=$(abspath $(SPARES_RESULTS)/5_route.sdc) \
	  METAL_REPORTS=$(abspath $(METAL_WORK)) METAL_OUTPUT=$(abspath $@) $(call layout_script,flow/metal.tcl,metal,$(METAL_WORK))
	grep -h '^metal:' $(METAL_WORK)/metal.log

# Extract and check the changed database, which goes on as it is
# Repair here may use only the spares, so the check reports and the stage passes the database on unchanged.
metal-check: $(METAL_RESULTS)/5_route.odb
$(METAL_RESULTS)/5_route.odb: $(METAL_RESULTS)/5_5_metal.odb
	rm -rf $(METAL_BUILD)/check && mkdir -p $(METAL_BUILD)/check
	$(call eco_def,$<,$(METAL_BUILD)/check/layout.def)
	$(call eco_extract,$(METAL_BUILD)/check)
	$(call eco_session,check,$<,$(METAL_RESULTS)/5_route.sdc,$(METAL_BUILD)/check,$<)
	grep -h '^eco:' $(METAL_BUILD)/check/check.log | tee $(METAL_BUILD)/check/report.txt
	cp $< $@

$(METAL_RESULTS)/5_5_metal.odb $(METAL_RESULTS)/5_route.odb: ECO_THREADS = $(ECO_LAYOUT_THREADS)
$(METAL_BUILD)/kit/cells.mk:
	$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) kit

# Fill the metal, write the final database and stream the GDS, as make final and make gds do
metal-final: $(METAL_RESULTS)/6_final.def
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.odb $(METAL_BUILD)/kit/cells.mk
	$(call layout_in,$(METAL_BUILD),clean_finish)
	$(call layout_in,$(METAL_BUILD),do-finish FILL_CONFIG=$(abspath $(KIT_DIR))/fill.json)
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.def ;
metal-gds: $(METAL_RESULTS)/6_final.gds
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_in,$(METAL_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(KIT_DIR))/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of the layout with the used spares marked
metal-picture: $(METAL_RESULTS)/6_final.gds
	awk '!/^#/ { print $$4, $$5, $$6, $$7 }' $(METAL_WORK)/spares_used.txt > $(METAL_WORK)/marks.txt
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout_1_3.png -rd width=$(IMAGE_WIDTH) -rd marks=$(METAL_WORK)/marks.txt -r flow/layout_image.py

# Project checks on the netlist of release 1.3, with the spare flops listed apart
metal-checks: $(METAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases check-spares-case CHECKS=$(METAL_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(METAL_RESULTS)/6_final.odb CHECK_CHAINS=$(ECO_REPORTS)/scan_chains.txt XSTATE_RTL=$(METAL_SOURCE)/rtl

# Show that li1 and every base layer of the GDS, and met5 and via4, are release 1.2's, and that the check fails on
# release 1.1's GDS against release 1.2's, whose spares changed the base layers
METAL_LAYERS := $(METAL_BUILD)/layers
metal-layers: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_LAYERS)
	klayout -zz -rd start=$(SPARES_RESULTS)/6_final.gds -rd final=$< -rd threads=$(THREADS) -r tests/checks/layer_xor.py \
	  > $(METAL_LAYERS)/layers.txt; status=$$?; cat $(METAL_LAYERS)/layers.txt; exit $$status
metal-layers-case: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_LAYERS)
	if klayout -zz -rd start=$(ECO_RESULTS)/6_final.gds -rd final=$(SPARES_RESULTS)/6_final.gds -rd threads=$(THREADS) \
	  -r tests/checks/layer_xor.py > $(METAL_LAYERS)/case.txt; then \
	  echo "metal-layers-case: release 1.2's GDS passed against release 1.1's"; exit 1; fi
	grep FAIL $(METAL_LAYERS)/case.txt
	echo "metal-layers-case: release 1.2's GDS failed against release 1.1's"

# Prove the final netlist of release 1.3 equal to its patched RTL
metal-prove: export EQUIV_THREADS = $(THREADS)
metal-prove: export EQUIV_BUDGET_S = 3000
metal-prove: SYNTH_BUILD = $(METAL_BUILD)/synth
metal-prove: $(METAL_RESULTS)/6_final.def
	$(METAL_MAKE) synth
	$(call layout_netlist,$(METAL_RESULTS)/6_final.odb,$(METAL_BUILD)/equiv_netlist.v)
	$(call prove,$(METAL_BUILD)/equiv,$(METAL_SOURCE)/rtl/files.f,$(METAL_BUILD)/equiv_netlist.v)

# Hand-off views of release 1.3
metal-views metal-views-check: $(METAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:metal-%=%) VIEWS_RESULTS=$(METAL_RESULTS) VIEWS=$(METAL_BUILD)/views

# Refresh the committed timing models of release 1.3, whose abstract must equal release 1.0's
metal-views-commit:
	cmp views/evd.lef $(METAL_BUILD)/views/out/evd.lef
	mkdir -p views/1.3
	cp $(foreach corner,$(VIEWS_CORNERS),$(METAL_BUILD)/views/out/evd_$(corner).lib) views/1.3/
	git status --short views/1.3

# Testbench of the patched copy
metal-bench: $(METAL_BUILD)/design.json
	signoff run signoff/evd-metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/metal-bench

# Run the release 1.0 testbench, unchanged, on release 1.3's RTL, one run a time
METAL_FROZEN_BENCH := $(METAL_BUILD)/frozen_bench
metal-frozen-bench: $(METAL_BUILD)/design.json
	rm -rf $(METAL_FROZEN_BENCH) && mkdir -p $(METAL_FROZEN_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal --top-module evd_tb -I$(METAL_SOURCE)/rtl \
	  $$(cat $(METAL_SOURCE)/rtl/files.f) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/evd_tb.sv $(SIM_CELLS) \
	  --Mdir $(METAL_FROZEN_BENCH)/obj > $(METAL_FROZEN_BENCH)/build.log 2>&1 || { tail -20 $(METAL_FROZEN_BENCH)/build.log; exit 1; }
	status=0; for run in $(ECO_FROZEN_RUNS); do \
	  timeout 120 $(METAL_FROZEN_BENCH)/obj/Vevd_tb +test=$$run +period_ns=12.5 > $(METAL_FROZEN_BENCH)/$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(METAL_FROZEN_BENCH)/$$run.log && ! grep -q 'BENCH FAIL' $(METAL_FROZEN_BENCH)/$$run.log; then \
	    echo "metal-frozen-bench: PASS $$run"; \
	  else echo "metal-frozen-bench: FAIL $$run"; grep -m 3 -E 'BENCH FAIL|Error|error' $(METAL_FROZEN_BENCH)/$$run.log; status=1; fi; \
	done; exit $$status

# Sign release 1.3 off: its design file, netlist and views first, since the sign-off run reads them, then the
# sign-off run beside the project's own checks, and the RC correlation
.PHONY: metal-signoff-run metal-own-checks
metal-signoff: $(METAL_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory metal-synth || status=1; \
	$(MAKE) --no-print-directory metal-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 metal-signoff-run metal-own-checks || status=1; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(METAL_RESULTS) RC_ESTIMATE_LAYOUT=$(RESULTS) RC_DIR=$(METAL_BUILD)/rc RUN=$(RUN)-metal RC_WRITE= || status=1; \
	exit $$status
metal-signoff-run:
	signoff run signoff/evd-metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS)
metal-own-checks:
	status=0; \
	$(MAKE) --no-print-directory metal-views-check || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory metal-frozen-bench || status=1; \
	$(MAKE) --no-print-directory metal-layers || status=1; \
	$(MAKE) --no-print-directory metal-layers-case || status=1; \
	$(MAKE) --no-print-directory metal-prove || status=1; \
	exit $$status
endif

# Release 1.3
signoff-1.3:
	$(MAKE) --no-print-directory metal-signoff

# Release 2.0: release 1.3's function laid out again, from synthesis, in the compact outline
# Release 2.0 synthesizes release 1.3's patched copy of the sources (build/metal/src) in build/compact and lays it out
# with the settings of flow/compact/config.mk, which takes release 1.0's settings and sets the outline, the floorplan
# and the placement again. Every file that releases 1.0 to 1.3 read stays as it is.
COMPACT_BUILD ?= build/compact
COMPACT_KEYS := $(COMPACT_BUILD)/keys
COMPACT_RESULTS := $(COMPACT_BUILD)/layout/results/sky130hd/evd/base
COMPACT_REPORTS := $(COMPACT_BUILD)/layout/reports/sky130hd/evd/base
COMPACT_LOGS := $(COMPACT_BUILD)/layout/logs/sky130hd/evd/base
COMPACT_WORK := $(COMPACT_BUILD)/work
COMPACT_THREADS := 8
COMPACT_SPARE_GROUPS := 64
COMPACT_SPARE_FOCUS_GROUPS := 24
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) SOURCES=$(METAL_SOURCE)/rtl/files.f
COMPACT_FILES := flow/compact/config.mk flow/compact/floorplan.tcl tools/compact.mk
COMPACT_FLOORPLAN_INPUTS = $(filter-out $(KEYS)/%,$(FLOORPLAN_INPUTS)) $(COMPACT_FILES)
COMPACT_PLACE_INPUTS = $(filter-out $(KEYS)/%,$(PLACE_INPUTS))
COMPACT_CTS_INPUTS = $(filter-out $(KEYS)/%,$(CTS_INPUTS))
COMPACT_ROUTE_INPUTS = $(filter-out $(KEYS)/%,$(ROUTE_INPUTS))
ifneq ($(BUILD),$(COMPACT_BUILD))
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-tune compact-spares compact-repair \
  compact-final compact-gds compact-picture compact-congestion

$(COMPACT_KEYS)/floorplan.key: compact-synth FORCE
	$(call content_key,$(COMPACT_KEYS)/synth.key $(COMPACT_FLOORPLAN_INPUTS))
$(COMPACT_KEYS)/place.key: $(COMPACT_KEYS)/floorplan.key FORCE
	$(call content_key,$(COMPACT_KEYS)/floorplan.key $(COMPACT_PLACE_INPUTS))
$(COMPACT_KEYS)/cts.key: $(COMPACT_KEYS)/place.key FORCE
	$(call content_key,$(COMPACT_KEYS)/place.key $(COMPACT_CTS_INPUTS))
$(COMPACT_KEYS)/route.key: $(COMPACT_KEYS)/cts.key FORCE
	$(call content_key,$(COMPACT_KEYS)/cts.key $(COMPACT_ROUTE_INPUTS))
$(COMPACT_KEYS)/tune.key: $(COMPACT_KEYS)/route.key FORCE
	$(call content_key,$(COMPACT_KEYS)/route.key flow/eco_tune.tcl tools/eco.mk,margin=$(COMPACT_SETUP_MARGIN))
$(COMPACT_KEYS)/spares.key: $(COMPACT_KEYS)/tune.key FORCE
	$(call content_key,$(COMPACT_KEYS)/tune.key flow/spares.tcl,groups=$(COMPACT_SPARE_GROUPS) focus=$(COMPACT_SPARE_FOCUS_GROUPS))
$(COMPACT_KEYS)/eco.key: $(COMPACT_KEYS)/spares.key FORCE
	$(call content_key,$(COMPACT_KEYS)/spares.key tools/eco.mk flow/eco.tcl flow/views.tcl)

# Synthesize release 1.3's patched copy with the flow's settings
compact-synth: $(METAL_BUILD)/design.json
	$(COMPACT_MAKE) synth

# Floorplan, placement and clock tree, as make floorplan, place and cts do
compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
$(COMPACT_RESULTS)/2_floorplan.odb: $(COMPACT_KEYS)/floorplan.key
	$(call layout_compact,$(COMPACT_BUILD),clean_synth clean_floorplan)
	$(call layout_compact,$(COMPACT_BUILD),do-yosys do-1_synth do-floorplan)
compact-place: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
$(COMPACT_RESULTS)/3_6_place_repair_timing.odb: $(COMPACT_KEYS)/place.key $(COMPACT_RESULTS)/2_floorplan.odb
	$(call layout_compact,$(COMPACT_BUILD),clean_place)
	$(call layout_compact,$(COMPACT_BUILD),do-place do-3_6_place_repair_timing)
compact-cts: $(COMPACT_RESULTS)/4_cts.odb
$(COMPACT_RESULTS)/4_cts.odb: $(COMPACT_KEYS)/cts.key $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_compact,$(COMPACT_BUILD),clean_cts)
	cp $(COMPACT_RESULTS)/3_6_place_repair_timing.odb $(COMPACT_RESULTS)/3_place.odb
	$(call layout_compact,$(COMPACT_BUILD),do-cts)

# Global route with its repair, judged before detailed routing starts; then detailed route and filler cells
compact-grt: $(COMPACT_RESULTS)/5_1_grt.odb
$(COMPACT_RESULTS)/5_1_grt.odb: $(COMPACT_KEYS)/route.key $(COMPACT_RESULTS)/4_cts.odb
	$(call layout_compact,$(COMPACT_BUILD),clean_route)
	$(call layout_compact,$(COMPACT_BUILD),do-5_1_grt)
compact-route: $(COMPACT_RESULTS)/5_3_fillcell.odb
$(COMPACT_RESULTS)/5_3_fillcell.odb: $(COMPACT_RESULTS)/5_1_grt.odb
	$(call layout_compact,$(COMPACT_BUILD),do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Map the gcell edges that the first global route of the clock-tree database leaves over their adjusted capacity
COMPACT_CONGESTION := $(COMPACT_BUILD)/congestion
compact-congestion: $(COMPACT_RESULTS)/4_cts.odb
	rm -rf $(COMPACT_CONGESTION) && mkdir -p $(COMPACT_CONGESTION)
	CONGESTION_RESULTS=$(COMPACT_RESULTS) CONGESTION_OUT=$(COMPACT_CONGESTION) KIT_DIR=$(COMPACT_BUILD)/kit PROJECT_DIR=$(CURDIR) \
	  $(PNR_TOOL) -no_splash -threads $(COMPACT_THREADS) -exit flow/congestion_route.tcl > $(COMPACT_CONGESTION)/route.log 2>&1
	$(PYTHON) flow/congestion_map.py --def $(COMPACT_CONGESTION)/4_cts.def --report $(COMPACT_CONGESTION)/congestion.rpt \
	  --segments $(COMPACT_CONGESTION)/segments.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(COMPACT_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef --image runs/$(RUN)-congestion.png --width 1000

# Size the gates and buffers of the routed block for a setup margin at the slow corner, on its extracted wires
# Detours around the crowded band cost the routed block 0.285 ns of setup against placement, over the placement
# stage's margin of 0.25 ns (run compact-6). Flops, clock-tree cells, clock gates, delay cells and ties are held.
COMPACT_SETUP_MARGIN := 0.40
compact-tune: $(COMPACT_RESULTS)/5_4_tuned.odb
$(COMPACT_RESULTS)/5_4_tuned.odb: $(COMPACT_KEYS)/tune.key $(COMPACT_RESULTS)/5_3_fillcell.odb
	rm -rf $(COMPACT_WORK)/tune && mkdir -p $(COMPACT_WORK)/tune/before
	$(call eco_def,$(COMPACT_RESULTS)/5_3_fillcell.odb,$(COMPACT_WORK)/tune/before/layout.def)
	awk '/^COMPONENTS/ { listed = 1; next } /^END COMPONENTS/ { listed = 0 } listed && $$1 == "-" { print $$2, $$3 }' \
	  $(COMPACT_WORK)/tune/before/layout.def | sed 's/\\//g' \
	  | grep -v -E ' sky130_(fd_sc_hd__(s?df|s?dl|tap|fill|decap|conb|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|diode)|sram)|^(clkbuf|clkload|clknet)' \
	  | cut -d' ' -f1 | sort > $(COMPACT_WORK)/tune/movable.txt
	echo "compact-tune: $$(wc -l < $(COMPACT_WORK)/tune/movable.txt) gates and buffers may change size"
	$(call eco_extract,$(COMPACT_WORK)/tune/before)
	TUNE_INPUT=$(abspath $(COMPACT_RESULTS)/5_3_fillcell.odb) TUNE_SDC=$(abspath $(COMPACT_RESULTS)/5_route.sdc) \
	  TUNE_SPEF_DIR=$(abspath $(COMPACT_WORK)/tune/before) TUNE_REPORTS=$(abspath $(COMPACT_WORK)/tune) TUNE_SETUP_MARGIN=$(COMPACT_SETUP_MARGIN) \
	  TUNE_CHANGED=$(abspath $(COMPACT_WORK)/tune/movable.txt) TUNE_OUTPUT=$(abspath $@) \
	  $(call layout_compact_script,$(COMPACT_BUILD),flow/eco_tune.tcl,tune,$(COMPACT_WORK)/tune)
	grep -h '^eco_tune:' $(COMPACT_WORK)/tune/tune.log | grep -v -E '^eco_tune: (resized|added|moved)'

# Spare groups in free sites of the routed block, by release 1.2's plan, their ties routed, and filled again
# The focus cells are the flops of the QR core, the job sequencer, the configuration crossing and the ring node; no
# cell is listed as changed, since the layout is new.
compact-spares: $(COMPACT_RESULTS)/5_5_spares.odb
$(COMPACT_RESULTS)/5_5_spares.odb: $(COMPACT_KEYS)/spares.key $(COMPACT_RESULTS)/5_4_tuned.odb
	rm -rf $(COMPACT_WORK)/spares && mkdir -p $(COMPACT_WORK)/spares && : > $(COMPACT_WORK)/spares/changed.txt
	SPARES_INPUT=$(abspath $(COMPACT_RESULTS)/5_4_tuned.odb) SPARES_SDC=$(abspath $(COMPACT_RESULTS)/5_route.sdc) \
	  SPARES_REPORTS=$(abspath $(COMPACT_WORK)/spares) SPARES_GROUPS=$(COMPACT_SPARE_GROUPS) SPARES_FOCUS_GROUPS=$(COMPACT_SPARE_FOCUS_GROUPS) \
	  SPARES_CHANGED=$(abspath $(COMPACT_WORK)/spares/changed.txt) SPARES_OUTPUT=$(abspath $@) \
	  $(call layout_compact_script,$(COMPACT_BUILD),flow/spares.tcl,spares,$(COMPACT_WORK)/spares)
	grep -h -E '^spares:' $(COMPACT_WORK)/spares/spares.log

# Repair what the extracted routed block violates with the ECO stage, or pass it on unchanged
compact-repair: $(COMPACT_RESULTS)/5_route.odb
$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_KEYS)/eco.key $(COMPACT_RESULTS)/5_5_spares.odb
	$(call eco_stage,$(COMPACT_RESULTS)/5_5_spares.odb,$(COMPACT_RESULTS)/5_route.sdc,$@,$(COMPACT_BUILD)/eco)
$(COMPACT_RESULTS)/5_4_tuned.odb $(COMPACT_RESULTS)/5_5_spares.odb $(COMPACT_RESULTS)/5_route.odb: ECO_THREADS = $(ECO_LAYOUT_THREADS)

# Fill, write the final database and stream the GDS, as make final and make gds do
compact-final: $(COMPACT_RESULTS)/6_final.def
$(COMPACT_RESULTS)/6_final.def: $(COMPACT_RESULTS)/5_route.odb
	$(call layout_compact,$(COMPACT_BUILD),clean_finish)
	$(call layout_compact,$(COMPACT_BUILD),do-finish FILL_CONFIG=$(abspath $(COMPACT_BUILD))/kit/fill.json)
$(COMPACT_RESULTS)/6_final.odb: $(COMPACT_RESULTS)/6_final.def ;
compact-gds: $(COMPACT_RESULTS)/6_final.gds
$(COMPACT_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_compact,$(COMPACT_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(COMPACT_BUILD))/kit/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of release 2.0's layout
compact-picture: $(COMPACT_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout_2_0.png -rd width=$(IMAGE_WIDTH) -r flow/layout_image.py

# Picture of a placed DEF of release 2.0, with the registers coloured by unit: make compact-place-picture RUN=compact-2
COMPACT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(COMPACT_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
compact-place-picture: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	klayout -zz -rd def=$(COMPACT_RESULTS)/3_6_place.def -rd lefs="$(COMPACT_LEFS)" -rd image=runs/$(RUN)-placement.png \
	  -rd width=$(IMAGE_WIDTH) -r flow/place_image.py

# Supply feeds of release 2.0's sign-off configuration, from its placed DEF
compact-feeds: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	$(PYTHON) flow/supply_feeds.py $(COMPACT_RESULTS)/3_6_place.def

# Pin tables of release 2.0's integration notes
compact-pin-tables: $(COMPACT_RESULTS)/6_final.def
	mkdir -p doc/2.0 && tclsh flow/pin_table.tcl $< doc/2.0

# Check the placed design of release 2.0 against its floorplan, and show that the check refuses a rotated macro
compact-check-floorplan: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	$(call check_floorplan_compact,$<,$(COMPACT_BUILD)/synth/results.txt) > $(COMPACT_BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(COMPACT_BUILD)/check_floorplan.log; exit 1; }
	grep -c 'pass:' $(COMPACT_BUILD)/check_floorplan.log
# Each faulty case is one of utilization, keep-outs, pin sides, macro orientation, chains and layers.
COMPACT_FLOORPLAN_CASES := small_core cell_in_halo pin_east rotated_macro cut_chain met5_signals
compact-check-floorplan-case: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	for fault in $(COMPACT_FLOORPLAN_CASES); do \
	  if CHECK_CASE=tests/cases/floorplan_$$fault.tcl $(call check_floorplan_compact,$<,$(COMPACT_BUILD)/synth/results.txt) \
	    > $(COMPACT_BUILD)/check_floorplan_$$fault.log 2>&1; then echo "compact-check-floorplan-case: $$fault passed the check"; exit 1; fi; \
	  echo "compact-check-floorplan-case: $$fault"; grep -m 2 'FAIL' $(COMPACT_BUILD)/check_floorplan_$$fault.log || exit 1; \
	done

# Early sign-off run on release 2.0's placed DEF
compact-early: $(COMPACT_RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/evd-compact.toml --early $(COMPACT_RESULTS)/3_6_place.def -j $(SIGNOFF_CORES) --out build/signoff/compact-early

# Project checks on release 2.0's netlist, with the spare flops listed apart
compact-checks: $(COMPACT_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases check-spares-case CHECKS=$(COMPACT_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(COMPACT_RESULTS)/6_final.odb CHECK_CHAINS=$(COMPACT_REPORTS)/scan_chains.txt XSTATE_RTL=$(METAL_SOURCE)/rtl

# Prove release 2.0's final netlist equal to release 1.3's patched RTL
compact-prove: export EQUIV_THREADS = $(THREADS)
compact-prove: export EQUIV_BUDGET_S = 3000
compact-prove: SYNTH_BUILD = $(COMPACT_BUILD)/synth
compact-prove: $(COMPACT_RESULTS)/6_final.def
	$(call layout_netlist,$(COMPACT_RESULTS)/6_final.odb,$(COMPACT_BUILD)/equiv_netlist.v)
	$(call prove,$(COMPACT_BUILD)/equiv,$(METAL_SOURCE)/rtl/files.f,$(COMPACT_BUILD)/equiv_netlist.v)

# Hand-off views of release 2.0, their checks and the checks' faulty inputs
compact-views compact-views-check compact-views-check-case: $(COMPACT_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:compact-%=%) VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS=$(COMPACT_BUILD)/views

# Refresh the committed abstract and timing models of release 2.0
compact-views-commit:
	mkdir -p views/2.0
	cp $(COMPACT_BUILD)/views/out/evd.lef $(foreach corner,$(VIEWS_CORNERS),$(COMPACT_BUILD)/views/out/evd_$(corner).lib) views/2.0/
	git status --short views/2.0

# Testbench, coverage and mutants on release 2.0's configuration
compact-bench: $(METAL_BUILD)/design.json
	signoff run signoff/evd-compact.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/compact-bench

# Sign release 2.0 off: its netlist and views first, since the sign-off run reads them, then the sign-off run beside the
# project's own checks, and the RC correlation with release 1.0's per-layer table on release 2.0's layout
.PHONY: compact-signoff-run compact-own-checks compact-rc compact-stage-margins signoff-2.0
compact-signoff: $(COMPACT_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory compact-synth || status=1; \
	$(MAKE) --no-print-directory compact-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 compact-signoff-run compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-rc RUN=$(RUN)-compact || status=1; \
	exit $$status
compact-signoff-run:
	signoff run signoff/evd-compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS)
compact-own-checks:
	status=0; \
	$(MAKE) --no-print-directory compact-views-check || status=1; \
	$(MAKE) --no-print-directory compact-views-check-case || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan-case || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-prove || status=1; \
	exit $$status
compact-stage-margins:
	$(MAKE) --no-print-directory stage-margins REPORTS=$(COMPACT_REPORTS) STAGE_SIGNOFF=build/signoff/evd-compact/report.json RUN=$(RUN)
# The diagnosis runs whether or not the correlation holds, since it explains a miss.
compact-rc:
	status=0; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(COMPACT_RESULTS) RC_DIR=$(COMPACT_BUILD)/rc RUN=$(RUN) RC_WRITE= || status=1; \
	$(MAKE) --no-print-directory rc-diagnosis RC_LAYOUT=$(COMPACT_RESULTS) RC_DIR=$(COMPACT_BUILD)/rc || status=1; \
	exit $$status
endif

# Release 2.0
signoff-2.0:
	$(MAKE) --no-print-directory compact-signoff

# Release 3.0: release 1.3's function with gated memory clocks and recovered logic power, in release 1.0's outline
# Release 3.0 applies its own patch on top of release 1.3's two to a copy of the sources in build/low_power/src,
# synthesizes it and lays it out in build/low_power with the settings of flow/low_power/config.mk, which takes release
# 1.0's settings and replaces the clock-tree hooks. Every file that releases 1.0 to 2.0 read stays as it is.
LOW_POWER_BUILD ?= build/low_power
LOW_POWER_SOURCE := $(LOW_POWER_BUILD)/src
LOW_POWER_PATCHES := $(METAL_PATCHES) eco/low_power.patch
LOW_POWER_KEYS := $(LOW_POWER_BUILD)/keys
LOW_POWER_RESULTS := $(LOW_POWER_BUILD)/layout/results/sky130hd/evd/base
LOW_POWER_REPORTS := $(LOW_POWER_BUILD)/layout/reports/sky130hd/evd/base
LOW_POWER_LOGS := $(LOW_POWER_BUILD)/layout/logs/sky130hd/evd/base
LOW_POWER_WORK := $(LOW_POWER_BUILD)/work
LOW_POWER_THREADS := 8
LOW_POWER_SPARE_GROUPS := 64
LOW_POWER_SPARE_FOCUS_GROUPS := 24
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_BUILD) SOURCES=$(LOW_POWER_SOURCE)/rtl/files.f
LOW_POWER_FILES := flow/low_power/config.mk tools/low_power.mk
LOW_POWER_FLOORPLAN_INPUTS = $(filter-out $(KEYS)/%,$(FLOORPLAN_INPUTS)) $(LOW_POWER_FILES)
LOW_POWER_PLACE_INPUTS = $(filter-out $(KEYS)/%,$(PLACE_INPUTS))
LOW_POWER_CTS_INPUTS = $(filter-out $(KEYS)/% flow/clock_tree.tcl flow/clock_tree_repair.tcl,$(CTS_INPUTS)) \
  flow/low_power/clock_tree.tcl flow/low_power/clock_tree_repair.tcl flow/low_power/memory_clock_report.tcl
LOW_POWER_ROUTE_INPUTS = $(filter-out $(KEYS)/%,$(ROUTE_INPUTS))
ifneq ($(BUILD),$(LOW_POWER_BUILD))
.PHONY: low-power-source low-power-synth low-power-floorplan low-power-place low-power-cts low-power-grt low-power-route \
  low-power-tune low-power-spares low-power-repair low-power-final low-power-gds low-power-picture low-power-place-picture \
  low-power-congestion low-power-check-floorplan low-power-check-floorplan-case low-power-early low-power-checks \
  low-power-prove low-power-views low-power-views-check low-power-views-check-case low-power-views-commit low-power-bench \
  low-power-wrapper low-power-wrapper-case low-power-traces low-power-traces-case low-power-power low-power-power-case

$(LOW_POWER_KEYS)/source.key: FORCE
	$(call content_key,$(LOW_POWER_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) flow/eco_design.py)
$(LOW_POWER_KEYS)/floorplan.key: low-power-synth FORCE
	$(call content_key,$(LOW_POWER_KEYS)/synth.key $(LOW_POWER_FLOORPLAN_INPUTS))
$(LOW_POWER_KEYS)/place.key: $(LOW_POWER_KEYS)/floorplan.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/floorplan.key $(LOW_POWER_PLACE_INPUTS))
$(LOW_POWER_KEYS)/cts.key: $(LOW_POWER_KEYS)/place.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/place.key $(LOW_POWER_CTS_INPUTS))
$(LOW_POWER_KEYS)/route.key: $(LOW_POWER_KEYS)/cts.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/cts.key $(LOW_POWER_ROUTE_INPUTS))
$(LOW_POWER_KEYS)/tune.key: $(LOW_POWER_KEYS)/route.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/route.key flow/eco_tune.tcl tools/eco.mk,margin=$(LOW_POWER_SETUP_MARGIN))
$(LOW_POWER_KEYS)/spares.key: $(LOW_POWER_KEYS)/tune.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/tune.key flow/spares.tcl,groups=$(LOW_POWER_SPARE_GROUPS) focus=$(LOW_POWER_SPARE_FOCUS_GROUPS))
$(LOW_POWER_KEYS)/eco.key: $(LOW_POWER_KEYS)/spares.key FORCE
	$(call content_key,$(LOW_POWER_KEYS)/spares.key tools/eco.mk flow/eco.tcl flow/views.tcl)

# Copy the sources and apply release 1.1's patch, release 1.3's and release 3.0's
low-power-source: $(LOW_POWER_BUILD)/design.json
$(LOW_POWER_BUILD)/design.json: $(LOW_POWER_KEYS)/source.key
	rm -rf $(LOW_POWER_SOURCE) && mkdir -p $(LOW_POWER_SOURCE)
	cp -r $(ECO_COPIED) $(LOW_POWER_SOURCE)/
	for patch in $(LOW_POWER_PATCHES); do echo "low-power-source: $$patch"; patch -d $(LOW_POWER_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --source $(LOW_POWER_SOURCE) --out $@

# Synthesize release 3.0's patched copy with the flow's settings
low-power-synth: $(LOW_POWER_BUILD)/design.json
	$(LOW_POWER_MAKE) synth

# Floorplan, placement and clock tree, as make floorplan, place and cts do
low-power-floorplan: $(LOW_POWER_RESULTS)/2_floorplan.odb
$(LOW_POWER_RESULTS)/2_floorplan.odb: $(LOW_POWER_KEYS)/floorplan.key
	$(call layout_low_power,$(LOW_POWER_BUILD),clean_synth clean_floorplan)
	$(call layout_low_power,$(LOW_POWER_BUILD),do-yosys do-1_synth do-floorplan)
low-power-place: $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
$(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb: $(LOW_POWER_KEYS)/place.key $(LOW_POWER_RESULTS)/2_floorplan.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),clean_place)
	$(call layout_low_power,$(LOW_POWER_BUILD),do-place do-3_6_place_repair_timing)
low-power-cts: $(LOW_POWER_RESULTS)/4_cts.odb
$(LOW_POWER_RESULTS)/4_cts.odb: $(LOW_POWER_KEYS)/cts.key $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),clean_cts)
	cp $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb $(LOW_POWER_RESULTS)/3_place.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),do-cts)

# Global route with its repair, judged before detailed routing starts; then detailed route and filler cells
low-power-grt: $(LOW_POWER_RESULTS)/5_1_grt.odb
$(LOW_POWER_RESULTS)/5_1_grt.odb: $(LOW_POWER_KEYS)/route.key $(LOW_POWER_RESULTS)/4_cts.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),clean_route)
	$(call layout_low_power,$(LOW_POWER_BUILD),do-5_1_grt)
low-power-route: $(LOW_POWER_RESULTS)/5_3_fillcell.odb
$(LOW_POWER_RESULTS)/5_3_fillcell.odb: $(LOW_POWER_RESULTS)/5_1_grt.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Map the gcell edges that the first global route of the clock-tree database leaves over their adjusted capacity
LOW_POWER_CONGESTION := $(LOW_POWER_BUILD)/congestion
low-power-congestion: $(LOW_POWER_RESULTS)/4_cts.odb
	rm -rf $(LOW_POWER_CONGESTION) && mkdir -p $(LOW_POWER_CONGESTION)
	CONGESTION_RESULTS=$(LOW_POWER_RESULTS) CONGESTION_OUT=$(LOW_POWER_CONGESTION) KIT_DIR=$(LOW_POWER_BUILD)/kit PROJECT_DIR=$(CURDIR) \
	  $(PNR_TOOL) -no_splash -threads $(LOW_POWER_THREADS) -exit flow/congestion_route.tcl > $(LOW_POWER_CONGESTION)/route.log 2>&1
	$(PYTHON) flow/congestion_map.py --def $(LOW_POWER_CONGESTION)/4_cts.def --report $(LOW_POWER_CONGESTION)/congestion.rpt \
	  --segments $(LOW_POWER_CONGESTION)/segments.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(LOW_POWER_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef --image runs/$(RUN)-congestion.png --width 1000

# Size the gates and buffers of the routed block for a setup margin at the slow corner, on its extracted wires
# Flops, clock-tree cells, clock gates, delay cells and ties are held.
LOW_POWER_SETUP_MARGIN := 0.40
low-power-tune: $(LOW_POWER_RESULTS)/5_4_tuned.odb
$(LOW_POWER_RESULTS)/5_4_tuned.odb: $(LOW_POWER_KEYS)/tune.key $(LOW_POWER_RESULTS)/5_3_fillcell.odb
	rm -rf $(LOW_POWER_WORK)/tune && mkdir -p $(LOW_POWER_WORK)/tune/before
	$(call eco_def,$(LOW_POWER_RESULTS)/5_3_fillcell.odb,$(LOW_POWER_WORK)/tune/before/layout.def)
	awk '/^COMPONENTS/ { listed = 1; next } /^END COMPONENTS/ { listed = 0 } listed && $$1 == "-" { print $$2, $$3 }' \
	  $(LOW_POWER_WORK)/tune/before/layout.def | sed 's/\\//g' \
	  | grep -v -E ' sky130_(fd_sc_hd__(s?df|s?dl|tap|fill|decap|conb|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|diode)|sram)|^(clkbuf|clkload|clknet)' \
	  | cut -d' ' -f1 | sort > $(LOW_POWER_WORK)/tune/movable.txt
	echo "low-power-tune: $$(wc -l < $(LOW_POWER_WORK)/tune/movable.txt) gates and buffers may change size"
	$(call eco_extract,$(LOW_POWER_WORK)/tune/before)
	TUNE_INPUT=$(abspath $(LOW_POWER_RESULTS)/5_3_fillcell.odb) TUNE_SDC=$(abspath $(LOW_POWER_RESULTS)/5_route.sdc) \
	  TUNE_SPEF_DIR=$(abspath $(LOW_POWER_WORK)/tune/before) TUNE_REPORTS=$(abspath $(LOW_POWER_WORK)/tune) TUNE_SETUP_MARGIN=$(LOW_POWER_SETUP_MARGIN) \
	  TUNE_CHANGED=$(abspath $(LOW_POWER_WORK)/tune/movable.txt) TUNE_OUTPUT=$(abspath $@) \
	  $(call layout_low_power_script,$(LOW_POWER_BUILD),flow/eco_tune.tcl,tune,$(LOW_POWER_WORK)/tune)
	grep -h '^eco_tune:' $(LOW_POWER_WORK)/tune/tune.log | grep -v -E '^eco_tune: (resized|added|moved)'

# Spare groups in free sites of the routed block, by release 1.2's plan, their ties routed, and filled again
# The focus cells are the flops of the QR core, the job sequencer, the configuration crossing and the ring node; no
# cell is listed as changed, since the layout is new.
low-power-spares: $(LOW_POWER_RESULTS)/5_5_spares.odb
$(LOW_POWER_RESULTS)/5_5_spares.odb: $(LOW_POWER_KEYS)/spares.key $(LOW_POWER_RESULTS)/5_4_tuned.odb
	rm -rf $(LOW_POWER_WORK)/spares && mkdir -p $(LOW_POWER_WORK)/spares && : > $(LOW_POWER_WORK)/spares/changed.txt
	SPARES_INPUT=$(abspath $(LOW_POWER_RESULTS)/5_4_tuned.odb) SPARES_SDC=$(abspath $(LOW_POWER_RESULTS)/5_route.sdc) \
	  SPARES_REPORTS=$(abspath $(LOW_POWER_WORK)/spares) SPARES_GROUPS=$(LOW_POWER_SPARE_GROUPS) SPARES_FOCUS_GROUPS=$(LOW_POWER_SPARE_FOCUS_GROUPS) \
	  SPARES_CHANGED=$(abspath $(LOW_POWER_WORK)/spares/changed.txt) SPARES_OUTPUT=$(abspath $@) \
	  $(call layout_low_power_script,$(LOW_POWER_BUILD),flow/spares.tcl,spares,$(LOW_POWER_WORK)/spares)
	grep -h -E '^spares:' $(LOW_POWER_WORK)/spares/spares.log

# Repair what the extracted routed block violates with the ECO stage, or pass it on unchanged
low-power-repair: $(LOW_POWER_RESULTS)/5_route.odb
$(LOW_POWER_RESULTS)/5_route.odb: $(LOW_POWER_KEYS)/eco.key $(LOW_POWER_RESULTS)/5_5_spares.odb
	$(call eco_stage,$(LOW_POWER_RESULTS)/5_5_spares.odb,$(LOW_POWER_RESULTS)/5_route.sdc,$@,$(LOW_POWER_BUILD)/eco)
$(LOW_POWER_RESULTS)/5_4_tuned.odb $(LOW_POWER_RESULTS)/5_5_spares.odb $(LOW_POWER_RESULTS)/5_route.odb: ECO_THREADS = $(ECO_LAYOUT_THREADS)

# Fill, write the final database and stream the GDS, as make final and make gds do
low-power-final: $(LOW_POWER_RESULTS)/6_final.def
$(LOW_POWER_RESULTS)/6_final.def: $(LOW_POWER_RESULTS)/5_route.odb
	$(call layout_low_power,$(LOW_POWER_BUILD),clean_finish)
	$(call layout_low_power,$(LOW_POWER_BUILD),do-finish FILL_CONFIG=$(abspath $(LOW_POWER_BUILD))/kit/fill.json)
$(LOW_POWER_RESULTS)/6_final.odb: $(LOW_POWER_RESULTS)/6_final.def ;
low-power-gds: $(LOW_POWER_RESULTS)/6_final.gds
$(LOW_POWER_RESULTS)/6_final.gds: $(LOW_POWER_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_low_power,$(LOW_POWER_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(LOW_POWER_BUILD))/kit/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of release 3.0's layout
low-power-picture: $(LOW_POWER_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=doc/layout_3_0.png -rd width=$(IMAGE_WIDTH) -r flow/layout_image.py

# Picture of a placed DEF of release 3.0, with the registers coloured by unit: make low-power-place-picture RUN=low-power-1
LOW_POWER_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(LOW_POWER_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
low-power-place-picture: $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
	klayout -zz -rd def=$(LOW_POWER_RESULTS)/3_6_place.def -rd lefs="$(LOW_POWER_LEFS)" -rd image=runs/$(RUN)-placement.png \
	  -rd width=$(IMAGE_WIDTH) -r flow/place_image.py

# Check the placed design of release 3.0 against release 1.0's floorplan, and its faulty cases
low-power-check-floorplan: $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
	$(call check_floorplan_low_power,$<,$(LOW_POWER_BUILD)/synth/results.txt) > $(LOW_POWER_BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(LOW_POWER_BUILD)/check_floorplan.log; exit 1; }
	grep -c 'pass:' $(LOW_POWER_BUILD)/check_floorplan.log
LOW_POWER_FLOORPLAN_CASES := small_core cell_in_halo pin_east rotated_macro cut_chain met5_signals
low-power-check-floorplan-case: $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
	for fault in $(LOW_POWER_FLOORPLAN_CASES); do \
	  if CHECK_CASE=tests/cases/floorplan_$$fault.tcl $(call check_floorplan_low_power,$<,$(LOW_POWER_BUILD)/synth/results.txt) \
	    > $(LOW_POWER_BUILD)/check_floorplan_$$fault.log 2>&1; then echo "low-power-check-floorplan-case: $$fault passed the check"; exit 1; fi; \
	  echo "low-power-check-floorplan-case: $$fault"; grep -m 2 'FAIL' $(LOW_POWER_BUILD)/check_floorplan_$$fault.log || exit 1; \
	done

# Early sign-off run on release 3.0's placed DEF
low-power-early: $(LOW_POWER_RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/evd-low-power.toml --early $(LOW_POWER_RESULTS)/3_6_place.def -j $(SIGNOFF_CORES) --out build/signoff/low-power-early

# Project checks on release 3.0's netlist, with the spare flops listed apart
low-power-checks: $(LOW_POWER_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases check-spares-case CHECKS=$(LOW_POWER_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(LOW_POWER_RESULTS)/6_final.odb CHECK_CHAINS=$(LOW_POWER_REPORTS)/scan_chains.txt XSTATE_RTL=$(LOW_POWER_SOURCE)/rtl

# Prove release 3.0's final netlist equal to its own patched RTL
low-power-prove: export EQUIV_THREADS = $(THREADS)
low-power-prove: export EQUIV_BUDGET_S = 3000
low-power-prove: SYNTH_BUILD = $(LOW_POWER_BUILD)/synth
low-power-prove: $(LOW_POWER_RESULTS)/6_final.def
	$(call layout_netlist,$(LOW_POWER_RESULTS)/6_final.odb,$(LOW_POWER_BUILD)/equiv_netlist.v)
	$(call prove,$(LOW_POWER_BUILD)/equiv,$(LOW_POWER_SOURCE)/rtl/files.f,$(LOW_POWER_BUILD)/equiv_netlist.v)

# Hand-off views of release 3.0, their checks and the checks' faulty inputs
low-power-views low-power-views-check low-power-views-check-case: $(LOW_POWER_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:low-power-%=%) VIEWS_RESULTS=$(LOW_POWER_RESULTS) VIEWS=$(LOW_POWER_BUILD)/views

# Compare release 3.0's abstract with release 1.0's pin for pin, leaving out the antenna figures of its own wires, and
# show that the comparison fails on a pin moved by one site
low-power-abstract: $(LOW_POWER_RESULTS)/6_final.def
	$(PYTHON) tests/checks/abstract_pins.py --released views/evd.lef --abstract $(LOW_POWER_BUILD)/views/out/evd.lef
low-power-abstract-case:
	mkdir -p $(LOW_POWER_BUILD)/abstract_case
	sed -f tests/cases/views_lef_pin_moved.sed views/evd.lef > $(LOW_POWER_BUILD)/abstract_case/evd.lef
	if $(PYTHON) tests/checks/abstract_pins.py --released views/evd.lef --abstract $(LOW_POWER_BUILD)/abstract_case/evd.lef \
	  > $(LOW_POWER_BUILD)/abstract_case/check.log; then echo "low-power-abstract-case: the moved pin passed"; exit 1; fi
	grep -m 2 'FAIL' $(LOW_POWER_BUILD)/abstract_case/check.log

# Refresh the committed views of release 3.0, once its abstract is seen to equal release 1.0's pin for pin
low-power-views-commit: low-power-abstract
	mkdir -p views/3.0
	cp $(LOW_POWER_BUILD)/views/out/evd.lef $(foreach corner,$(VIEWS_CORNERS),$(LOW_POWER_BUILD)/views/out/evd_$(corner).lib) views/3.0/
	git status --short views/3.0

# Testbench, coverage and mutants on release 3.0's configuration
low-power-bench: $(LOW_POWER_BUILD)/design.json
	signoff run signoff/evd-low-power.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/low-power-bench

# Unit test of the SRAM bank wrapper with its memory clock gates and resets in mid-burst, and the same test on its three
# faulty inputs
low-power-wrapper: $(LOW_POWER_BUILD)/design.json
	tests/wrapper/run.sh $(LOW_POWER_SOURCE)/rtl $(LOW_POWER_BUILD)/wrapper
low-power-wrapper-case: $(LOW_POWER_BUILD)/design.json
	tests/wrapper/run.sh --case $(LOW_POWER_SOURCE)/rtl $(LOW_POWER_BUILD)/wrapper_case

# Compare release 3.0's port traces with release 1.3's on every run of the testbench, and show that a delayed output fails
low-power-traces: $(LOW_POWER_BUILD)/design.json $(METAL_BUILD)/design.json
	$(PYTHON) tests/checks/port_traces.py --reference $(METAL_SOURCE) --test $(LOW_POWER_SOURCE) --out $(LOW_POWER_BUILD)/traces \
	  --jobs $(CHECK_THREADS) --build-threads 2
low-power-traces-case: $(LOW_POWER_BUILD)/design.json $(METAL_BUILD)/design.json
	$(PYTHON) tests/checks/port_traces.py --reference $(METAL_SOURCE) --test $(LOW_POWER_SOURCE) --out $(LOW_POWER_BUILD)/traces_case \
	  --fault tests/checks/delayed_output.patch --jobs $(CHECK_THREADS) --build-threads 2

# Power by unit and kind, with the memory ports' activity, from a sign-off run's per-instance table:
# make low-power-power POWER_RUN=build/signoff/evd-low-power POWER_RTL=build/low_power/src/rtl POWER_OUT=build/low_power/power
POWER_RUN ?= build/signoff/evd-low-power
POWER_RTL ?= $(LOW_POWER_SOURCE)/rtl
POWER_OUT ?= $(LOW_POWER_BUILD)/power
low-power-power:
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) flow/power_breakdown.py $(POWER_RUN) --rtl $(POWER_RTL) --out $(POWER_OUT) --ports
low-power-power-case:
	PDK_ROOT=$(PDK_ROOT) PYTHON=$(PYTHON) tests/checks/power_breakdown_case.sh $(POWER_RUN) $(POWER_RTL) $(LOW_POWER_BUILD)/power_case

# Sign release 3.0 off: its netlist and views first, since the sign-off run reads them, then the sign-off run beside the
# project's own checks, the power breakdown, and the RC correlation with release 1.0's per-layer table on its layout
.PHONY: low-power-signoff low-power-signoff-run low-power-own-checks low-power-rc low-power-stage-margins signoff-3.0
low-power-signoff: $(LOW_POWER_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory low-power-synth || status=1; \
	$(MAKE) --no-print-directory low-power-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 low-power-signoff-run low-power-own-checks || status=1; \
	$(MAKE) --no-print-directory low-power-power || status=1; \
	$(MAKE) --no-print-directory low-power-power-case || status=1; \
	$(MAKE) --no-print-directory low-power-rc RUN=$(RUN)-low-power || status=1; \
	exit $$status
low-power-signoff-run:
	signoff run signoff/evd-low-power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS)
low-power-own-checks:
	status=0; \
	$(MAKE) --no-print-directory low-power-views-check || status=1; \
	$(MAKE) --no-print-directory low-power-views-check-case || status=1; \
	$(MAKE) --no-print-directory low-power-abstract || status=1; \
	$(MAKE) --no-print-directory low-power-abstract-case || status=1; \
	$(MAKE) --no-print-directory low-power-check-floorplan || status=1; \
	$(MAKE) --no-print-directory low-power-check-floorplan-case || status=1; \
	$(MAKE) --no-print-directory low-power-checks || status=1; \
	$(MAKE) --no-print-directory low-power-wrapper || status=1; \
	$(MAKE) --no-print-directory low-power-wrapper-case || status=1; \
	$(MAKE) --no-print-directory low-power-traces || status=1; \
	$(MAKE) --no-print-directory low-power-traces-case || status=1; \
	$(MAKE) --no-print-directory low-power-prove || status=1; \
	exit $$status
low-power-stage-margins:
	$(MAKE) --no-print-directory stage-margins REPORTS=$(LOW_POWER_REPORTS) STAGE_SIGNOFF=build/signoff/evd-low-power/report.json RUN=$(RUN)
# The diagnosis runs whether or not the correlation holds, since it explains a miss.
low-power-rc:
	status=0; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(LOW_POWER_RESULTS) RC_DIR=$(LOW_POWER_BUILD)/rc RC_REROUTE=1 RUN=$(RUN) RC_WRITE= || status=1; \
	$(MAKE) --no-print-directory rc-diagnosis RC_LAYOUT=$(LOW_POWER_RESULTS) RC_DIR=$(LOW_POWER_BUILD)/rc RC_REROUTE=1 || status=1; \
	exit $$status
endif

# Release 3.0
signoff-3.0:
	$(MAKE) --no-print-directory low-power-signoff

# Release 4.0: release 4.0's function at 100 MHz, in release 1.0's outline and abstract
# Release 4.0 applies its own patch on top of release 4.0's three to a copy of the sources in build/fast/src,
# synthesizes it to the constraints of constraints/fast and lays it out in build/fast with the settings of
# flow/fast/config.mk, which takes release 4.0's settings and sets the constraints again. Every file that releases 1.0 to
# 3.0 read stays as it is. A trial without the patch (release 4.0's RTL at 10 ns) builds with FAST_PATCH= in a folder
# of its own, such as FAST_BUILD=build/fast-trial.
FAST_BUILD ?= build/fast
FAST_SOURCE := $(FAST_BUILD)/src
FAST_PATCH ?= eco/fast.patch
FAST_PATCHES = $(LOW_POWER_PATCHES) $(FAST_PATCH)
FAST_KEYS := $(FAST_BUILD)/keys
FAST_RESULTS := $(FAST_BUILD)/layout/results/sky130hd/evd/base
FAST_REPORTS := $(FAST_BUILD)/layout/reports/sky130hd/evd/base
FAST_LOGS := $(FAST_BUILD)/layout/logs/sky130hd/evd/base
FAST_WORK := $(FAST_BUILD)/work
FAST_THREADS := 7
FAST_SPARE_GROUPS := 64
FAST_SPARE_FOCUS_GROUPS := 24
FAST_CONSTRAINTS := constraints/fast/func.sdc
FAST_SIGNOFF ?= evd-fast
FAST_VIEWS ?= views/4.0
FAST_PICTURE ?= doc/layout_4_0.png
FAST_REFERENCE_BUILD ?= $(LOW_POWER_BUILD)
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) SOURCES=$(FAST_SOURCE)/rtl/files.f SYNTH_CONSTRAINTS=$(FAST_CONSTRAINTS)
FAST_FILES := flow/low_power/config.mk tools/low_power.mk flow/fast/config.mk flow/fast/flow.sdc tools/fast.mk \
  flow/fast/clock_tree.tcl flow/fast/global_route.tcl \
  constraints/fast/func.sdc constraints/fast/common.sdc
FAST_FLOORPLAN_INPUTS = $(filter-out $(KEYS)/%,$(FLOORPLAN_INPUTS)) $(FAST_FILES)
FAST_PLACE_INPUTS = $(filter-out $(KEYS)/%,$(PLACE_INPUTS))
FAST_CTS_INPUTS = $(filter-out $(KEYS)/% flow/clock_tree.tcl flow/clock_tree_repair.tcl,$(CTS_INPUTS)) \
  flow/low_power/clock_tree.tcl flow/low_power/clock_tree_repair.tcl flow/low_power/memory_clock_report.tcl
FAST_ROUTE_INPUTS = $(filter-out $(KEYS)/%,$(ROUTE_INPUTS))
ifneq ($(BUILD),$(FAST_BUILD))
.PHONY: fast-source fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route \
  fast-tune fast-spares fast-repair fast-final fast-gds fast-picture fast-place-picture \
  fast-congestion fast-check-floorplan fast-check-floorplan-case fast-early fast-checks \
  fast-prove fast-prove-place fast-views fast-views-check fast-views-check-case fast-views-commit fast-bench \
  fast-wrapper fast-wrapper-case fast-transactions fast-transactions-case fast-power fast-power-case fast-stage-delays fast-abstract fast-abstract-case

$(FAST_KEYS)/source.key: FORCE
	$(call content_key,$(FAST_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) flow/eco_design.py flow/fast/design_period.py)
$(FAST_KEYS)/floorplan.key: fast-synth FORCE
	$(call content_key,$(FAST_KEYS)/synth.key $(FAST_FLOORPLAN_INPUTS))
$(FAST_KEYS)/place.key: $(FAST_KEYS)/floorplan.key FORCE
	$(call content_key,$(FAST_KEYS)/floorplan.key $(FAST_PLACE_INPUTS))
$(FAST_KEYS)/cts.key: $(FAST_KEYS)/place.key FORCE
	$(call content_key,$(FAST_KEYS)/place.key $(FAST_CTS_INPUTS))
$(FAST_KEYS)/route.key: $(FAST_KEYS)/cts.key FORCE
	$(call content_key,$(FAST_KEYS)/cts.key $(FAST_ROUTE_INPUTS))
$(FAST_KEYS)/tune.key: $(FAST_KEYS)/route.key FORCE
	$(call content_key,$(FAST_KEYS)/route.key flow/eco_tune.tcl tools/eco.mk,margin=$(FAST_SETUP_MARGIN))
$(FAST_KEYS)/spares.key: $(FAST_KEYS)/tune.key FORCE
	$(call content_key,$(FAST_KEYS)/tune.key flow/spares.tcl,groups=$(FAST_SPARE_GROUPS) focus=$(FAST_SPARE_FOCUS_GROUPS))
$(FAST_KEYS)/eco.key: $(FAST_KEYS)/spares.key FORCE
	$(call content_key,$(FAST_KEYS)/spares.key tools/eco.mk flow/eco.tcl flow/views.tcl)

# Copy the sources and apply release 1.1's patch, release 1.3's, release 3.0's and release 4.0's
fast-source: $(FAST_BUILD)/design.json
$(FAST_BUILD)/design.json: $(FAST_KEYS)/source.key
	rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	cp -r $(ECO_COPIED) $(FAST_SOURCE)/
	for patch in $(FAST_PATCHES); do echo "fast-source: $$patch"; patch -d $(FAST_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --source $(FAST_SOURCE) --out $@
	$(PYTHON) flow/fast/design_period.py $@ --period 10.0 --config $(FAST_CONFIG) --sdc $(FAST_CONSTRAINTS)

# Synthesize release 4.0's patched copy with the flow's settings, to the 10.0 ns constraints
fast-synth: $(FAST_BUILD)/design.json
	$(FAST_MAKE) synth

# Floorplan, placement and clock tree, as make floorplan, place and cts do
fast-floorplan: $(FAST_RESULTS)/2_floorplan.odb
$(FAST_RESULTS)/2_floorplan.odb: $(FAST_KEYS)/floorplan.key
	$(call layout_fast,$(FAST_BUILD),clean_synth clean_floorplan)
	$(call layout_fast,$(FAST_BUILD),do-yosys do-1_synth do-floorplan)
fast-place: $(FAST_RESULTS)/3_6_place_repair_timing.odb
$(FAST_RESULTS)/3_6_place_repair_timing.odb: $(FAST_KEYS)/place.key $(FAST_RESULTS)/2_floorplan.odb
	$(call layout_fast,$(FAST_BUILD),clean_place)
	$(call layout_fast,$(FAST_BUILD),do-place do-3_6_place_repair_timing)
fast-cts: $(FAST_RESULTS)/4_cts.odb
$(FAST_RESULTS)/4_cts.odb: $(FAST_KEYS)/cts.key $(FAST_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_fast,$(FAST_BUILD),clean_cts)
	cp $(FAST_RESULTS)/3_6_place_repair_timing.odb $(FAST_RESULTS)/3_place.odb
	$(call layout_fast,$(FAST_BUILD),do-cts)

# Global route with its repair, judged before detailed routing starts; then detailed route and filler cells
fast-grt: $(FAST_RESULTS)/5_1_grt.odb
$(FAST_RESULTS)/5_1_grt.odb: $(FAST_KEYS)/route.key $(FAST_RESULTS)/4_cts.odb
	$(call layout_fast,$(FAST_BUILD),clean_route)
	$(call layout_fast,$(FAST_BUILD),do-5_1_grt)
fast-route: $(FAST_RESULTS)/5_3_fillcell.odb
$(FAST_RESULTS)/5_3_fillcell.odb: $(FAST_RESULTS)/5_1_grt.odb
	$(call layout_fast,$(FAST_BUILD),do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Map the gcell edges that the first global route of the clock-tree database leaves over their adjusted capacity
FAST_CONGESTION := $(FAST_BUILD)/congestion
fast-congestion: $(FAST_RESULTS)/4_cts.odb
	rm -rf $(FAST_CONGESTION) && mkdir -p $(FAST_CONGESTION)
	CONGESTION_RESULTS=$(FAST_RESULTS) CONGESTION_OUT=$(FAST_CONGESTION) KIT_DIR=$(FAST_BUILD)/kit PROJECT_DIR=$(CURDIR) \
	  $(PNR_TOOL) -no_splash -threads $(FAST_THREADS) -exit flow/congestion_route.tcl > $(FAST_CONGESTION)/route.log 2>&1
	$(PYTHON) flow/congestion_map.py --def $(FAST_CONGESTION)/4_cts.def --report $(FAST_CONGESTION)/congestion.rpt \
	  --segments $(FAST_CONGESTION)/segments.txt --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(FAST_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef --image runs/$(RUN)-congestion.png --width 1000

# Size the gates and buffers of the routed block for a setup margin at the slow corner, on its extracted wires
# Flops, clock-tree cells, clock gates, delay cells and ties are held.
FAST_SETUP_MARGIN := 0.40
fast-tune: $(FAST_RESULTS)/5_4_tuned.odb
$(FAST_RESULTS)/5_4_tuned.odb: $(FAST_KEYS)/tune.key $(FAST_RESULTS)/5_3_fillcell.odb
	rm -rf $(FAST_WORK)/tune && mkdir -p $(FAST_WORK)/tune/before
	$(call eco_def,$(FAST_RESULTS)/5_3_fillcell.odb,$(FAST_WORK)/tune/before/layout.def)
	awk '/^COMPONENTS/ { listed = 1; next } /^END COMPONENTS/ { listed = 0 } listed && $$1 == "-" { print $$2, $$3 }' \
	  $(FAST_WORK)/tune/before/layout.def | sed 's/\\//g' \
	  | grep -v -E ' sky130_(fd_sc_hd__(s?df|s?dl|tap|fill|decap|conb|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|diode)|sram)|^(clkbuf|clkload|clknet)' \
	  | cut -d' ' -f1 | sort > $(FAST_WORK)/tune/movable.txt
	echo "fast-tune: $$(wc -l < $(FAST_WORK)/tune/movable.txt) gates and buffers may change size"
	$(call eco_extract,$(FAST_WORK)/tune/before)
	TUNE_INPUT=$(abspath $(FAST_RESULTS)/5_3_fillcell.odb) TUNE_SDC=$(abspath $(FAST_RESULTS)/5_route.sdc) \
	  TUNE_SPEF_DIR=$(abspath $(FAST_WORK)/tune/before) TUNE_REPORTS=$(abspath $(FAST_WORK)/tune) TUNE_SETUP_MARGIN=$(FAST_SETUP_MARGIN) \
	  TUNE_CHANGED=$(abspath $(FAST_WORK)/tune/movable.txt) TUNE_OUTPUT=$(abspath $@) \
	  $(call layout_fast_script,$(FAST_BUILD),flow/eco_tune.tcl,tune,$(FAST_WORK)/tune)
	grep -h '^eco_tune:' $(FAST_WORK)/tune/tune.log | grep -v -E '^eco_tune: (resized|added|moved)'

# Spare groups in free sites of the routed block, by release 1.2's plan, their ties routed, and filled again
# The focus cells are the flops of the QR core, the job sequencer, the configuration crossing and the ring node; no
# cell is listed as changed, since the layout is new.
fast-spares: $(FAST_RESULTS)/5_5_spares.odb
$(FAST_RESULTS)/5_5_spares.odb: $(FAST_KEYS)/spares.key $(FAST_RESULTS)/5_4_tuned.odb
	rm -rf $(FAST_WORK)/spares && mkdir -p $(FAST_WORK)/spares && : > $(FAST_WORK)/spares/changed.txt
	SPARES_INPUT=$(abspath $(FAST_RESULTS)/5_4_tuned.odb) SPARES_SDC=$(abspath $(FAST_RESULTS)/5_route.sdc) \
	  SPARES_REPORTS=$(abspath $(FAST_WORK)/spares) SPARES_GROUPS=$(FAST_SPARE_GROUPS) SPARES_FOCUS_GROUPS=$(FAST_SPARE_FOCUS_GROUPS) \
	  SPARES_CHANGED=$(abspath $(FAST_WORK)/spares/changed.txt) SPARES_OUTPUT=$(abspath $@) \
	  $(call layout_fast_script,$(FAST_BUILD),flow/spares.tcl,spares,$(FAST_WORK)/spares)
	grep -h -E '^spares:' $(FAST_WORK)/spares/spares.log

# Repair what the extracted routed block violates with the ECO stage, or pass it on unchanged
fast-repair: $(FAST_RESULTS)/5_route.odb
$(FAST_RESULTS)/5_route.odb: $(FAST_KEYS)/eco.key $(FAST_RESULTS)/5_5_spares.odb
	$(call eco_stage,$(FAST_RESULTS)/5_5_spares.odb,$(FAST_RESULTS)/5_route.sdc,$@,$(FAST_BUILD)/eco)
$(FAST_RESULTS)/5_4_tuned.odb $(FAST_RESULTS)/5_5_spares.odb $(FAST_RESULTS)/5_route.odb: ECO_THREADS = $(ECO_LAYOUT_THREADS)

# Fill, write the final database and stream the GDS, as make final and make gds do
fast-final: $(FAST_RESULTS)/6_final.def
$(FAST_RESULTS)/6_final.def: $(FAST_RESULTS)/5_route.odb
	$(call layout_fast,$(FAST_BUILD),clean_finish)
	$(call layout_fast,$(FAST_BUILD),do-finish FILL_CONFIG=$(abspath $(FAST_BUILD))/kit/fill.json)
$(FAST_RESULTS)/6_final.odb: $(FAST_RESULTS)/6_final.def ;
fast-gds: $(FAST_RESULTS)/6_final.gds
$(FAST_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.def $(STREAM_KEY)
	$(call layout_fast,$(FAST_BUILD),do-gds KLAYOUT_TECH_FILE=$(abspath $(FAST_BUILD))/kit/sky130hd.lyt)
	klayout -zz -rd gds=$@ -r flow/flatten_fill.py

# Picture of release 4.0's layout
fast-picture: $(FAST_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
	  -rd image=$(FAST_PICTURE) -rd width=$(IMAGE_WIDTH) -r flow/layout_image.py

# Picture of a placed DEF of release 4.0, with the registers coloured by unit: make fast-place-picture RUN=fast-1
FAST_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(FAST_BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
fast-place-picture: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	klayout -zz -rd def=$(FAST_RESULTS)/3_6_place.def -rd lefs="$(FAST_LEFS)" -rd image=runs/$(RUN)-placement.png \
	  -rd width=$(IMAGE_WIDTH) -r flow/place_image.py

# Stage delays of release 4.0's placed design, by unit, register group, memory read, port and reset recovery, screened
# against 8.0 ns of logic a stage: make fast-stage-delays RUN=fast-1, or with FAST_BUILD=build/fast-trial FAST_PATCH=
# STAGE_DATABASE=3_5_place_dp gives the placement before timing repair.
STAGE_DATABASE ?= 3_6_place_repair_timing
fast-stage-delays: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	rm -rf $(FAST_WORK)/stage_delays_$(STAGE_DATABASE) && mkdir -p $(FAST_WORK)/stage_delays_$(STAGE_DATABASE)
	STAGE_DELAYS_INPUT=$(abspath $(FAST_RESULTS)/$(STAGE_DATABASE).odb) STAGE_DELAYS_SDC=$(abspath $(FAST_RESULTS)/3_place.sdc) \
	  STAGE_DELAYS_OUT=$(abspath $(FAST_WORK)/stage_delays_$(STAGE_DATABASE)) \
	  $(call layout_fast_script,$(FAST_BUILD),flow/fast/stage_delays.tcl,stage_delays,$(FAST_WORK)/stage_delays_$(STAGE_DATABASE))
	grep -h '^stage_delays:' $(FAST_WORK)/stage_delays_$(STAGE_DATABASE)/stage_delays.log
	$(PYTHON) flow/fast/stage_delays.py $(FAST_WORK)/stage_delays_$(STAGE_DATABASE) --out runs/$(RUN)-$(STAGE_DATABASE).rst

# Check the placed design of release 4.0 against release 1.0's floorplan, and its faulty cases
# Release 4.0 keeps release 1.0's core, which was sized for 46% of release 1.0's synthesis. Its own synthesis at
# 10 ns fills 46.52% of that core (run fast-2), so the check holds it to 46.5% within the check's 0.5 points.
FAST_START_UTILIZATION := 46.5
fast-check-floorplan: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	$(call check_floorplan_fast,$<,$(FAST_BUILD)/synth/results.txt) > $(FAST_BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(FAST_BUILD)/check_floorplan.log; exit 1; }
	grep -c 'pass:' $(FAST_BUILD)/check_floorplan.log
FAST_FLOORPLAN_CASES := small_core cell_in_halo pin_east rotated_macro cut_chain met5_signals
fast-check-floorplan-case: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	for fault in $(FAST_FLOORPLAN_CASES); do \
	  if CHECK_CASE=tests/cases/floorplan_$$fault.tcl $(call check_floorplan_fast,$<,$(FAST_BUILD)/synth/results.txt) \
	    > $(FAST_BUILD)/check_floorplan_$$fault.log 2>&1; then echo "fast-check-floorplan-case: $$fault passed the check"; exit 1; fi; \
	  echo "fast-check-floorplan-case: $$fault"; grep -m 2 'FAIL' $(FAST_BUILD)/check_floorplan_$$fault.log || exit 1; \
	done

# Early sign-off run on release 4.0's placed DEF
fast-early: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/$(FAST_SIGNOFF).toml --early $(FAST_RESULTS)/3_6_place.def -j $(SIGNOFF_CORES) --out build/signoff/$(FAST_SIGNOFF)-early

# Project checks on release 4.0's netlist, with the spare flops listed apart
fast-checks: $(FAST_RESULTS)/6_final.def
	$(MAKE) --no-print-directory checks check-cases check-spares-case CHECKS=$(FAST_BUILD)/checks CHECK_STAGE=final \
	  CHECK_DATABASE=$(FAST_RESULTS)/6_final.odb CHECK_CHAINS=$(FAST_REPORTS)/scan_chains.txt XSTATE_RTL=$(FAST_SOURCE)/rtl

# Prove release 4.0's final netlist equal to its own patched RTL
fast-prove: export EQUIV_THREADS = $(THREADS)
fast-prove: export EQUIV_BUDGET_S = 3000
fast-prove: SYNTH_BUILD = $(FAST_BUILD)/synth
fast-prove: $(FAST_RESULTS)/6_final.def
	$(call layout_netlist,$(FAST_RESULTS)/6_final.odb,$(FAST_BUILD)/equiv_netlist.v)
	$(call prove,$(FAST_BUILD)/equiv,$(FAST_SOURCE)/rtl/files.f,$(FAST_BUILD)/equiv_netlist.v)

# Prove release 4.0's placed netlist equal to its own patched RTL
fast-prove-place: export EQUIV_THREADS = $(THREADS)
fast-prove-place: export EQUIV_BUDGET_S = 3000
fast-prove-place: SYNTH_BUILD = $(FAST_BUILD)/synth
fast-prove-place: $(FAST_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_netlist,$(FAST_RESULTS)/3_6_place_repair_timing.odb,$(FAST_BUILD)/equiv_place_netlist.v)
	$(call prove,$(FAST_BUILD)/equiv_place,$(FAST_SOURCE)/rtl/files.f,$(FAST_BUILD)/equiv_place_netlist.v)

# Hand-off views of release 4.0, their checks and the checks' faulty inputs
fast-views fast-views-check fast-views-check-case: $(FAST_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(@:fast-%=%) VIEWS_RESULTS=$(FAST_RESULTS) VIEWS=$(FAST_BUILD)/views

# Compare release 4.0's abstract with release 1.0's pin for pin, leaving out the antenna figures of its own wires, and
# show that the comparison fails on a pin moved by one site
fast-abstract: $(FAST_RESULTS)/6_final.def
	$(PYTHON) tests/checks/abstract_pins.py --released views/evd.lef --abstract $(FAST_BUILD)/views/out/evd.lef
fast-abstract-case:
	mkdir -p $(FAST_BUILD)/abstract_case
	sed -f tests/cases/views_lef_pin_moved.sed views/evd.lef > $(FAST_BUILD)/abstract_case/evd.lef
	if $(PYTHON) tests/checks/abstract_pins.py --released views/evd.lef --abstract $(FAST_BUILD)/abstract_case/evd.lef \
	  > $(FAST_BUILD)/abstract_case/check.log; then echo "fast-abstract-case: the moved pin passed"; exit 1; fi
	grep -m 2 'FAIL' $(FAST_BUILD)/abstract_case/check.log

# Refresh the committed views of release 4.0, once its abstract is seen to equal release 1.0's pin for pin
fast-views-commit: fast-abstract
	mkdir -p $(FAST_VIEWS)
	cp $(FAST_BUILD)/views/out/evd.lef $(foreach corner,$(VIEWS_CORNERS),$(FAST_BUILD)/views/out/evd_$(corner).lib) $(FAST_VIEWS)/
	git status --short $(FAST_VIEWS)

# Testbench, coverage and mutants on release 4.0's configuration
fast-bench: $(FAST_BUILD)/design.json
	signoff run signoff/$(FAST_SIGNOFF).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$(FAST_SIGNOFF)-bench

# Unit test of the SRAM bank wrapper with its memory clock gates and resets in mid-burst, and the same test on its three
# faulty inputs
fast-wrapper: $(FAST_BUILD)/design.json
	tests/wrapper/run.sh $(FAST_SOURCE)/rtl $(FAST_BUILD)/wrapper
fast-wrapper-case: $(FAST_BUILD)/design.json
	tests/wrapper/run.sh --case $(FAST_SOURCE)/rtl $(FAST_BUILD)/wrapper_case

# Compare release 4.0's result beats and ring reads with release 3.0's on every run of the testbench, and show that a
# flipped result bit fails
fast-transactions: $(FAST_BUILD)/design.json $(FAST_REFERENCE_BUILD)/design.json
	$(PYTHON) tests/checks/transactions.py --reference $(FAST_REFERENCE_BUILD)/src --test $(FAST_SOURCE) --out $(FAST_BUILD)/transactions \
	  --jobs $(CHECK_THREADS) --build-threads 2
fast-transactions-case: $(FAST_BUILD)/design.json $(FAST_REFERENCE_BUILD)/design.json
	$(PYTHON) tests/checks/transactions.py --reference $(FAST_REFERENCE_BUILD)/src --test $(FAST_SOURCE) --out $(FAST_BUILD)/transactions_case \
	  --fault tests/checks/result_bit_flip.patch --expect-mismatch --jobs $(CHECK_THREADS) --build-threads 2

# Power by unit and kind, with the memory ports' activity, from a sign-off run's per-instance table:
# make fast-power POWER_RUN=build/signoff/evd-fast POWER_RTL=build/fast/src/rtl POWER_OUT=build/fast/power
FAST_POWER_RUN ?= build/signoff/$(FAST_SIGNOFF)
FAST_POWER_RTL ?= $(FAST_SOURCE)/rtl
FAST_POWER_OUT ?= $(FAST_BUILD)/power
fast-power:
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) flow/power_breakdown.py $(FAST_POWER_RUN) --rtl $(FAST_POWER_RTL) --out $(FAST_POWER_OUT) --ports --period 10.0
fast-power-case:
	PDK_ROOT=$(PDK_ROOT) PYTHON=$(PYTHON) tests/checks/power_breakdown_case.sh $(FAST_POWER_RUN) $(FAST_POWER_RTL) $(FAST_BUILD)/power_case

# Sign release 4.0 off: its netlist and views first, since the sign-off run reads them, then the sign-off run beside the
# project's own checks, the power breakdown, and the RC correlation with release 1.0's per-layer table on its layout
.PHONY: fast-signoff fast-signoff-run fast-own-checks fast-rc fast-stage-margins signoff-4.0
fast-signoff: $(FAST_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory fast-synth || status=1; \
	$(MAKE) --no-print-directory fast-views || status=1; \
	$(MAKE) --no-print-directory -k -j2 fast-signoff-run fast-own-checks || status=1; \
	$(MAKE) --no-print-directory fast-power || status=1; \
	$(MAKE) --no-print-directory fast-power-case || status=1; \
	$(MAKE) --no-print-directory fast-rc RUN=$(RUN)-fast || status=1; \
	exit $$status
fast-signoff-run:
	signoff run signoff/$(FAST_SIGNOFF).toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS)
fast-own-checks:
	status=0; \
	$(MAKE) --no-print-directory fast-views-check || status=1; \
	$(MAKE) --no-print-directory fast-views-check-case || status=1; \
	$(MAKE) --no-print-directory fast-abstract || status=1; \
	$(MAKE) --no-print-directory fast-abstract-case || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan-case || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory fast-wrapper || status=1; \
	$(MAKE) --no-print-directory fast-wrapper-case || status=1; \
	$(MAKE) --no-print-directory fast-transactions || status=1; \
	$(MAKE) --no-print-directory fast-transactions-case || status=1; \
	$(MAKE) --no-print-directory fast-prove || status=1; \
	exit $$status
fast-stage-margins:
	$(MAKE) --no-print-directory stage-margins REPORTS=$(FAST_REPORTS) STAGE_SIGNOFF=build/signoff/$(FAST_SIGNOFF)/report.json RUN=$(RUN)
# The diagnosis runs whether or not the correlation holds, since it explains a miss.
fast-rc:
	status=0; \
	$(MAKE) --no-print-directory rc-correlation RC_LAYOUT=$(FAST_RESULTS) RC_DIR=$(FAST_BUILD)/rc RC_REROUTE=1 RUN=$(RUN) RC_WRITE= || status=1; \
	$(MAKE) --no-print-directory rc-diagnosis RC_LAYOUT=$(FAST_RESULTS) RC_DIR=$(FAST_BUILD)/rc RC_REROUTE=1 || status=1; \
	exit $$status
endif

# Release 4.0
signoff-4.0:
	$(MAKE) --no-print-directory fast-signoff

# Release 4.1
# Release 4.0 with eco/accept.patch on top of its four patches, in build/accept/src, synthesized and laid out again with
# release 4.0's settings in build/accept, and signed off on signoff/evd-accept.toml. Each target of release 4.0 runs
# for release 4.1 as accept-NAME, for example make accept-gds, accept-bench or accept-signoff, in a make of its own
# with release 4.1's settings. CI runs in such a make too, where accept-NAME is fast-NAME.
ACCEPT_BUILD := build/accept
ACCEPT_SOURCE := $(ACCEPT_BUILD)/src
ACCEPT_RESULTS := $(ACCEPT_BUILD)/layout/results/sky130hd/evd/base
ACCEPT_REPORTS := $(ACCEPT_BUILD)/layout/reports/sky130hd/evd/base
ACCEPT_SETTINGS := FAST_BUILD=$(ACCEPT_BUILD) FAST_PATCH="eco/fast.patch eco/accept.patch" FAST_SIGNOFF=evd-accept \
  FAST_VIEWS=views/4.1 FAST_PICTURE=doc/layout_4_1.png FAST_REFERENCE_BUILD=build/fast
RELEASE_4.0_SETTINGS := FAST_BUILD=build/fast FAST_PATCH=eco/fast.patch FAST_SIGNOFF=evd-fast \
  FAST_VIEWS=views/4.0 FAST_PICTURE=doc/layout_4_0.png FAST_REFERENCE_BUILD=$(LOW_POWER_BUILD)
ACCEPT_MAKE = $(MAKE) --no-print-directory $(ACCEPT_SETTINGS)
.PHONY: accept-edge accept-edge-case accept-cells signoff-4.1
ifeq ($(FAST_BUILD),$(ACCEPT_BUILD))
accept-%: fast-% ;
ACCEPT_SOURCE_READY := $(ACCEPT_BUILD)/design.json
else
accept-%: FORCE
	$(ACCEPT_MAKE) fast-$*
ACCEPT_SOURCE_READY := accept-source

# Compare release 4.1's result beats and ring reads with release 4.0's
.PHONY: accept-transactions accept-transactions-case
accept-transactions accept-transactions-case: FORCE
	$(MAKE) --no-print-directory $(RELEASE_4.0_SETTINGS) fast-source
	$(ACCEPT_MAKE) $(@:accept-%=fast-%)
endif

# Offer frame starts in each cycle around the arrival of a copy that clears ACCEPT, on release 4.1's RTL, and on
# release 4.0's, which loses the frame whose first beat is taken in the cycle of the arrival
accept-edge: $(ACCEPT_SOURCE_READY)
	tests/accept/run.sh $(ACCEPT_SOURCE)/rtl $(ACCEPT_BUILD)/accept_edge
accept-edge-case:
	$(MAKE) --no-print-directory $(RELEASE_4.0_SETTINGS) fast-source
	tests/accept/run.sh --case build/fast/src/rtl $(ACCEPT_BUILD)/accept_edge_case

# Placed cells of release 4.1's layout of record, by kind
accept-cells: $(ACCEPT_SOURCE_READY)
	$(ACCEPT_MAKE) fast-final
	$(PYTHON) flow/cell_count.py $(ACCEPT_RESULTS)/6_final.def

# Sign release 4.1 off
signoff-4.1:
	status=0; \
	$(MAKE) --no-print-directory accept-signoff || status=1; \
	$(MAKE) --no-print-directory accept-edge || status=1; \
	$(MAKE) --no-print-directory accept-edge-case || status=1; \
	$(MAKE) --no-print-directory accept-cells || status=1; \
	exit $$status
