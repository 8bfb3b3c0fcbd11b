# Rainstorm-BSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
BUILD        := build

include flow/settings.mk
include flow/checks.mk

export PLATFORM_DIR
export FLOW_DIR  := $(CURDIR)/flow
export STACK_DIR := $(CURDIR)/$(BUILD)/platform
export FUNC_SDC  := $(CURDIR)/constraints/func.sdc

OPENROAD := openroad -no_init -exit -threads $(THREADS)

.PHONY: all stack synth floorplan place picture ci-flow check-floorplan check-floorplan-fails FORCE
all: place

# Rewrite a stamp only when the hash of its files and settings changes
# A stage depends on its stamp, so it reruns on a change of content, never on a date alone. Paths
# inside the checkout are hashed relative to it, so a build folder serves any checkout of the same files.
define stamp
@mkdir -p $(dir $@)
@{ echo '$(strip $(2))'; sha256sum $(1) | sed 's| $(CURDIR)/| |'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Time a stage and keep its log
define run
@echo "== $(1)"
@start=$$SECONDS; $(2) 2>&1 | tee $(dir $@)$(1).log; \
  echo "== $(1) took $$((SECONDS - start)) s" | tee -a $(dir $@)$(1).log
endef

# Fail on a constraint that matched nothing
define no_unmatched
@if grep -E 'WARNING STA-[0-9]+\].* not found' $(dir $@)$(1).log; then \
  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(BUILD):
	mkdir -p "$$(readlink -m $(BUILD))"

# Stack
STACK_INPUTS := scripts/reduce_stack.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl
STACK_FILES  := $(STACK_DIR)/asap7_tech_7m.lef $(STACK_DIR)/make_tracks.tcl $(STACK_DIR)/setRC.tcl

$(BUILD)/platform/stack.stamp: FORCE | $(BUILD)
	$(call stamp,$(STACK_INPUTS))

$(STACK_FILES) &: $(BUILD)/platform/stack.stamp
	$(PYTHON) scripts/reduce_stack.py --platform $(PLATFORM_DIR) --out $(STACK_DIR)

stack: $(STACK_FILES)

# Synthesis
# ORFS runs up to the netlist only, since its own database would need the full stack. The platform
# sets its own list of cells to avoid, so the full list goes on the command line, with DFFHQx4
# added because it has no scan twin.
SYNTH_DIR      := $(BUILD)/synth
SYNTH_RESULTS  := $(SYNTH_DIR)/orfs/results/asap7/rainstorm_bsc/base
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
NETLIST        := $(SYNTH_DIR)/rainstorm_bsc.v
ORFS           := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/orfs NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(SYNTH_DIR)/synth.stamp: $(STACK_FILES) FORCE
	$(call stamp,$(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl constraints/func.sdc $(STACK_FILES),$(DONT_USE_CELLS) $(THREADS))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	rm -rf $(SYNTH_DIR)/orfs
	$(call run,synth,$(ORFS) $(CURDIR)/$(SYNTH_RESULTS)/1_2_yosys.v)
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	@awk '$$NF ~ /_ASAP7_75t_(L|R|SL)$$/ { cells += $$1; if ($$NF ~ /_SL$$/) slvt += $$1 } \
	  END { printf "synth: %d cells, SLVT share %.1f%%\n", cells, 100 * slvt / cells }' \
	  $(SYNTH_DIR)/orfs/reports/asap7/rainstorm_bsc/base/synth_stat.txt | tee $(SYNTH_DIR)/summary.txt

synth: $(NETLIST)

# Floorplan, scan swap, taps and power grid
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/floorplan.odb
SCAN_SWAP_DB  := $(FLOORPLAN_DIR)/scan_swap.odb
TAPS_DB       := $(FLOORPLAN_DIR)/taps.odb
GRID_DB       := $(FLOORPLAN_DIR)/power_grid.odb

FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) \
                      $(MACRO_ORDER) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)

$(FLOORPLAN_DIR)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(STACK_FILES) flow/floorplan.tcl flow/scan_rules.tcl,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/floorplan.stamp
	$(call run,floorplan,NETLIST=$(NETLIST) OUTPUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

$(FLOORPLAN_DIR)/scan_swap.stamp: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/scan_swap.tcl flow/scan_rules.tcl)

$(SCAN_SWAP_DB): $(FLOORPLAN_DIR)/scan_swap.stamp
	$(call run,scan_swap,INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ $(OPENROAD) flow/scan_swap.tcl)

$(FLOORPLAN_DIR)/taps.stamp: $(SCAN_SWAP_DB) FORCE
	$(call stamp,$(SCAN_SWAP_DB) flow/taps.tcl,$(TAP_DISTANCE) $(MACRO_HALO))

$(TAPS_DB): $(FLOORPLAN_DIR)/taps.stamp
	$(call run,taps,INPUT_DB=$(SCAN_SWAP_DB) OUTPUT_DB=$@ $(OPENROAD) flow/taps.tcl)

$(FLOORPLAN_DIR)/power_grid.stamp: $(TAPS_DB) FORCE
	$(call stamp,$(TAPS_DB) flow/power_grid.tcl,$(M7_STRAP_WIDTH) $(M7_STRAP_PITCH) $(MACRO_HALO))

$(GRID_DB): $(FLOORPLAN_DIR)/power_grid.stamp
	$(call run,power_grid,INPUT_DB=$(TAPS_DB) OUTPUT_DB=$@ $(OPENROAD) flow/power_grid.tcl)

floorplan: $(GRID_DB)

# Placement and scan stitching
PLACE_DIR       := $(BUILD)/place
GLOBAL_PLACE_DB := $(PLACE_DIR)/global_place.odb
SCAN_STITCH_DB  := $(PLACE_DIR)/scan_stitch.odb
DETAIL_PLACE_DB := $(PLACE_DIR)/detail_place.odb
CHAIN_LIST      := $(PLACE_DIR)/chains.txt
TIMING_INPUTS   := flow/timing.tcl constraints/func.sdc $(STACK_FILES)

$(PLACE_DIR)/global_place.stamp: $(GRID_DB) FORCE
	$(call stamp,$(GRID_DB) flow/global_place.tcl $(TIMING_INPUTS),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_TIMING_OVERFLOWS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(GLOBAL_PLACE_DB): $(PLACE_DIR)/global_place.stamp
	$(call run,global_place,INPUT_DB=$(GRID_DB) OUTPUT_DB=$@ $(OPENROAD) flow/global_place.tcl)
	$(call no_unmatched,global_place)

$(PLACE_DIR)/scan_stitch.stamp: $(GLOBAL_PLACE_DB) FORCE
	$(call stamp,$(GLOBAL_PLACE_DB) flow/scan_stitch.tcl flow/scan_rules.tcl $(TIMING_INPUTS),$(SCAN_CHAINS))

$(SCAN_STITCH_DB) $(CHAIN_LIST) &: $(PLACE_DIR)/scan_stitch.stamp
	$(call run,scan_stitch,INPUT_DB=$(GLOBAL_PLACE_DB) OUTPUT_DB=$(SCAN_STITCH_DB) CHAIN_LIST=$(CHAIN_LIST) REPORT_DIR=$(PLACE_DIR) $(OPENROAD) flow/scan_stitch.tcl)
	$(call no_unmatched,scan_stitch)

$(PLACE_DIR)/detail_place.stamp: $(SCAN_STITCH_DB) FORCE
	$(call stamp,$(SCAN_STITCH_DB) flow/detail_place.tcl $(TIMING_INPUTS),$(SETUP_REPAIR_PASSES))

$(DETAIL_PLACE_DB): $(PLACE_DIR)/detail_place.stamp
	$(call run,detail_place,INPUT_DB=$(SCAN_STITCH_DB) OUTPUT_DB=$@ $(OPENROAD) flow/detail_place.tcl)
	$(call no_unmatched,detail_place)

place: $(DETAIL_PLACE_DB)

# Floorplan and scan checks
CHECK_ENV := FLOORPLAN_DB=$(SCAN_SWAP_DB) CHAIN_LIST=$(CHAIN_LIST) SETTINGS=$(CURDIR)/flow/settings.mk

check-floorplan: $(SCAN_STITCH_DB) $(CHAIN_LIST)
	$(CHECK_ENV) PLACED_DB=$(SCAN_STITCH_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a copy with one macro turned
check-floorplan-fails: $(SCAN_STITCH_DB) $(CHAIN_LIST)
	INPUT_DB=$(SCAN_STITCH_DB) OUTPUT_DB=$(PLACE_DIR)/turned_macro.odb $(OPENROAD) scripts/turn_macro.tcl
	if $(CHECK_ENV) PLACED_DB=$(PLACE_DIR)/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(PLACE_DIR)/turned_macro.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a turned macro"; exit 1; fi
	grep 'FAIL.*orientation' $(PLACE_DIR)/turned_macro.log
	@echo "check-floorplan-fails: the check caught the turned macro as expected"

ci-flow: check-floorplan check-floorplan-fails

# Continuous integration
# The model's own tests, the sign-off command's function checks of release 1.0 and of the release
# 1.1 ECO's patched copy, the flow through global placement with the floorplan check, the early
# sign-off on the placed database, and the project's own checks.
# The test places without timing-driven reweighting: with it, global placement takes about 13
# minutes against about 1.5 (run 15), and none of the checks that the test runs on the placed
# database (floorplan, scan stitching, the early sign-off) reads timing. The full build places
# with it.
SIGNOFF      := signoff run signoff/rainstorm_bsc.toml -j $(THREADS)
SIGNOFF_CI   := $(BUILD)/signoff

.PHONY: test test-model test-function test-early
test: test-model test-function test-eco1-function test-eco2-configuration ci-flow test-early checks checks-fails
test: export GPL_TIMING_DRIVEN := 0

test-model:
	$(PYTHON) -m pytest -q tests

test-function: | $(BUILD)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/function

test-early: $(SCAN_STITCH_DB)
	$(SIGNOFF) --early $(SCAN_STITCH_DB) --out $(SIGNOFF_CI)/early

# Clock tree, routing, ECO and finish
CTS_DIR         := $(BUILD)/cts
ROUTE_DIR       := $(BUILD)/route
ECO_DIR         := $(BUILD)/eco
FINAL_DIR       := $(BUILD)/final
VIEWS_DIR       := $(BUILD)/views
TREE_DB         := $(CTS_DIR)/tree.odb
CTS_DB          := $(CTS_DIR)/cts.odb
TREE_CHAIN_LIST := $(CTS_DIR)/chains.txt
GLOBAL_ROUTE_DB := $(ROUTE_DIR)/global_route.odb
DETAIL_ROUTE_DB := $(ROUTE_DIR)/detail_route.odb
ROUTED_SPEF     := $(ROUTE_DIR)/detail_route.spef
ECO_DB          := $(ECO_DIR)/eco.odb
FINAL_DB        := $(FINAL_DIR)/rainstorm_bsc.odb
FINAL_DEF       := $(FINAL_DIR)/rainstorm_bsc.def
FINAL_GDS       := $(FINAL_DIR)/rainstorm_bsc.gds
CORNER_INPUTS   := flow/corners.tcl constraints/func.sdc $(STACK_FILES)
RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
LATE_ENV        := DONT_USE_CELLS="$(DONT_USE_CELLS)" RCX_RULES=$(RCX_RULES)

.PHONY: cts route eco final views gds signoff

$(CTS_DIR)/cts.stamp: $(DETAIL_PLACE_DB) FORCE
	$(call stamp,$(DETAIL_PLACE_DB) flow/cts.tcl flow/split_gates.tcl flow/balance_tree.tcl flow/tree_place.tcl $(CORNER_INPUTS),$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_WIRE_LAYER) \
	  $(MIN_CLOCK_LAYER) $(CLOCK_GATE_GROUP) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_CELLS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
	  $(CLOCK_GATE_LADDER) $(CLOCK_GATE_SIZE_ROUNDS) $(CLOCK_MOVE_MAX) \
	  $(CLOCK_PAD_BUFFER) $(CLOCK_PAD_DRIVER) $(CLOCK_GATE_SLEW) $(CLOCK_PAD_TOLERANCE) $(CLOCK_PAD_WINDOW) $(CLOCK_PAD_ROUNDS) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_BUFFER_DELAY) $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_REACH) $(MACRO_CLOCK_SPAN) $(MACRO_CLOCK_WIRE_ALLOWANCE) \
	  $(DONT_USE_CELLS))

$(TREE_DB): $(CTS_DIR)/cts.stamp
	$(call run,cts,$(LATE_ENV) INPUT_DB=$(DETAIL_PLACE_DB) OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl)
	$(call no_unmatched,cts)

$(CTS_DIR)/cts_repair.stamp: $(TREE_DB) $(CHAIN_LIST) FORCE
	$(call stamp,$(TREE_DB) $(CHAIN_LIST) flow/cts_repair.tcl flow/scan_order.tcl $(CORNER_INPUTS),$(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(CTS_REPAIR_TNS) \
	  $(CTS_SETUP_ITERATIONS) $(DONT_USE_CELLS))

# The repair first orders the scan chains leaf by leaf on the tree (flow/scan_order.tcl), and
# writes the chain list that the later stages and the scan shift check read.
$(CTS_DB) $(TREE_CHAIN_LIST) &: $(CTS_DIR)/cts_repair.stamp
	$(call run,cts_repair,$(LATE_ENV) INPUT_DB=$(TREE_DB) OUTPUT_DB=$(CTS_DB) CHAIN_LIST=$(CHAIN_LIST) \
	  TREE_CHAIN_LIST=$(TREE_CHAIN_LIST) $(OPENROAD) flow/cts_repair.tcl)
	$(call no_unmatched,cts_repair)

cts: $(CTS_DB)

global-route: $(GLOBAL_ROUTE_DB)

$(ROUTE_DIR)/global_route.stamp: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/global_route.tcl $(CORNER_INPUTS),$(GRT_LAYER_ADJUSTMENTS) $(GRT_OVERFLOW_MAX) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(GRT_REPAIR_TNS) $(GRT_SETUP_ITERATIONS) \
	  $(DONT_USE_CELLS))

$(GLOBAL_ROUTE_DB): $(ROUTE_DIR)/global_route.stamp
	$(call run,global_route,$(LATE_ENV) INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ REPORT_DIR=$(ROUTE_DIR) $(OPENROAD) flow/global_route.tcl)
	$(call no_unmatched,global_route)

# Detailed routing is the one stage that takes more threads than the rest.
$(ROUTE_DIR)/detail_route.stamp: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DB) flow/detail_route.tcl,$(ROUTE_THREADS) $(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER))

$(DETAIL_ROUTE_DB): $(ROUTE_DIR)/detail_route.stamp
	$(call run,detail_route,INPUT_DB=$(GLOBAL_ROUTE_DB) OUTPUT_DB=$@ REPORT_DIR=$(ROUTE_DIR) \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl)

route: $(DETAIL_ROUTE_DB)

$(ROUTED_SPEF): $(DETAIL_ROUTE_DB) flow/extract.tcl
	$(call run,extract_routed,RCX_RULES=$(RCX_RULES) INPUT_DB=$(DETAIL_ROUTE_DB) SPEF_FILES=$@ $(OPENROAD) flow/extract.tcl)

$(ECO_DIR)/eco.stamp: $(DETAIL_ROUTE_DB) $(ROUTED_SPEF) FORCE
	$(call stamp,$(DETAIL_ROUTE_DB) $(ROUTED_SPEF) flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_clock_drivers.tcl flow/eco_known_pins.txt \
	  $(CORNER_INPUTS) $(RCX_RULES),$(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_BUFFER_DELAY) $(GRT_LAYER_ADJUSTMENTS) \
	  $(ROUTE_THREADS) $(FILL_CELLS) $(ECO_PORT_BUFFER) $(ECO_PORT_REACH) $(ECO_SLEW_MARGIN) $(ECO_SLEW_BUFFER) $(ECO_SLEW_GROUP) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_SPLIT) $(ECO_CLOCK_SPAN) \
	  $(ECO_ROUNDS) $(ECO_ROUTE_ATTEMPTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DONT_USE_CELLS))

# Each round of the ECO routes only the nets that it touched. Routing that stops on a pin without
# an access point runs again from the round's placed database, up to ECO_ROUTE_ATTEMPTS times,
# with that pin's net cleared (flow/eco.sh).
$(ECO_DB): $(ECO_DIR)/eco.stamp
	$(call run,eco,$(LATE_ENV) INPUT_DB=$(DETAIL_ROUTE_DB) SPEF=$(ROUTED_SPEF) OUTPUT_DB=$@ REPORT_DIR=$(ECO_DIR) \
	  bash flow/eco.sh)
	$(call no_unmatched,eco)

eco: $(ECO_DB)

# Final database, DEF, netlists and abstract
# The release 1.1 ECO builds its own final database and views with these rules, from its routed
# database (FINISH_INPUT_DB) into folders of its own.
FINISH_INPUT_DB ?= $(ECO_DB)

$(FINAL_DIR)/final.stamp: $(FINISH_INPUT_DB) FORCE
	$(call stamp,$(FINISH_INPUT_DB) flow/finish.tcl)

$(FINAL_DB) $(FINAL_DEF) $(VIEWS_DIR)/rainstorm_bsc.v $(VIEWS_DIR)/rainstorm_bsc_physical.v $(VIEWS_DIR)/rainstorm_bsc.lef &: \
  $(FINAL_DIR)/final.stamp
	@mkdir -p $(VIEWS_DIR)
	$(call run,finish,INPUT_DB=$(FINISH_INPUT_DB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/finish.tcl)

final: $(FINAL_DB)

# GDS
# KLayout streams the DEF with the reduced technology LEF and the platform's layer map, keeps the
# cells as instances and merges the kit's cell layouts. The platform ships no layout for the SRAM,
# so it stays an empty cell that the decks treat as a black box. The stream is written again
# without time stamps, so that a rebuilt GDS can be compared with a released one by checksum.
CELL_LEFS      := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS       := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_LYT    := $(FINAL_DIR)/rainstorm_bsc.lyt
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

$(FINAL_GDS): $(FINAL_DEF) $(CELL_GDS) $(STACK_FILES)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_LYT) --reference-dir $(FINAL_DIR) \
	  --lef-files $(STACK_DIR)/asap7_tech_7m.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	$(call run,gds,GDS_ALLOW_EMPTY='^fakeram_256x128$$' klayout -zz -rd design_name=rainstorm_bsc \
	  -rd in_def=$(FINAL_DEF) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(KLAYOUT_LYT) -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)
	$(KLAYOUT_PYTHON) scripts/untimed_gds.py $@

# No shape above M7 in the GDS
# The check reads every cell under the top, and takes the layer numbers from the kit's DRC deck.
DRC_DECK       := $(PLATFORM_DIR)/drc/asap7.lydrc
GDS_LAYERS_OK  := $(FINAL_DIR)/gds_layers.ok

$(GDS_LAYERS_OK): $(FINAL_GDS) scripts/check_gds_layers.py
	$(call run,gds_layers,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(FINAL_GDS) --deck $(DRC_DECK))
	@touch $@

gds: $(FINAL_GDS) $(GDS_LAYERS_OK)

# Show that the check catches one M8 shape (80/0 in the kit's numbering) in a copy of the GDS
.PHONY: check-gds-layers-fails
check-gds-layers-fails: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/add_gds_shape.py $(FINAL_GDS) $(FINAL_DIR)/m8_shape.gds --layer 80 --box 100 100 101 101
	if $(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(FINAL_DIR)/m8_shape.gds --deck $(DRC_DECK) \
	  2>&1 | tee $(FINAL_DIR)/m8_shape.log; then \
	  echo "check-gds-layers-fails: the check passed an M8 shape"; exit 1; fi
	grep 'FAIL 1 shapes on M8' $(FINAL_DIR)/m8_shape.log
	@echo "check-gds-layers-fails: the check caught the M8 shape as expected"

# Layout picture for the README, from the final DEF
picture: $(FINAL_DEF)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FINAL_DEF) doc/routed.png --tech-lef $(STACK_DIR)/asap7_tech_7m.lef --platform $(PLATFORM_DIR)

# Parasitics and timing views
# The kit has one set of extraction rules, so each corner's SPEF holds the same parasitics. Each
# Liberty model is written in a session of its own, with one corner loaded.
VIEW_CORNERS := SS TT FF
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rainstorm_bsc_$(corner).spef)
VIEW_LIBS    := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rainstorm_bsc_$(mode)_$(corner).lib))
VIEW_SDC     := $(VIEWS_DIR)/rainstorm_bsc_func.sdc $(VIEWS_DIR)/rainstorm_bsc_shift.sdc

$(VIEW_SPEF) &: $(FINAL_DB) flow/extract.tcl
	$(call run,extract,RCX_RULES=$(RCX_RULES) INPUT_DB=$(FINAL_DB) SPEF_FILES="$(VIEW_SPEF)" $(OPENROAD) flow/extract.tcl)

VIEW_ENV := INPUT_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) LIBERTY_DIR=$(BUILD)/liberty

$(VIEW_LIBS) $(VIEW_SDC) &: $(VIEW_SPEF) scripts/write_views.tcl constraints/func.sdc constraints/shift.sdc
	$(call run,views_func_SS,$(VIEW_ENV) CORNER=SS MODE=func SDC=constraints/func.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_SS.spef $(OPENROAD) scripts/write_views.tcl)
	$(call run,views_func_TT,$(VIEW_ENV) CORNER=TT MODE=func SDC=constraints/func.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_TT.spef $(OPENROAD) scripts/write_views.tcl)
	$(call run,views_func_FF,$(VIEW_ENV) CORNER=FF MODE=func SDC=constraints/func.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_FF.spef $(OPENROAD) scripts/write_views.tcl)
	$(call run,views_shift_SS,$(VIEW_ENV) CORNER=SS MODE=shift SDC=constraints/shift.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_SS.spef $(OPENROAD) scripts/write_views.tcl)
	$(call run,views_shift_TT,$(VIEW_ENV) CORNER=TT MODE=shift SDC=constraints/shift.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_TT.spef $(OPENROAD) scripts/write_views.tcl)
	$(call run,views_shift_FF,$(VIEW_ENV) CORNER=FF MODE=shift SDC=constraints/shift.sdc \
	  SPEF=$(VIEWS_DIR)/rainstorm_bsc_FF.spef $(OPENROAD) scripts/write_views.tcl)

# Read the views back
# Fresh sessions read the technology LEF and the abstract, first against the final database and the
# feed points, then with each mode's models. Any warning there comes from a view, so it fails.
READBACK_DIR := $(BUILD)/readback
READBACK_ENV := TECH_LEF=$(STACK_DIR)/asap7_tech_7m.lef LEF=$(VIEWS_DIR)/rainstorm_bsc.lef VIEWS_DIR=$(VIEWS_DIR) \
                WORK_DIR=$(READBACK_DIR)
READBACK_OK  := $(READBACK_DIR)/abstract.ok $(READBACK_DIR)/func.ok $(READBACK_DIR)/shift.ok

define no_warnings
@if grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' $(dir $@)$(1).log; then \
  echo "$(1): a view read back with warnings or errors"; exit 1; fi
endef

$(READBACK_DIR)/abstract.ok: $(VIEWS_DIR)/rainstorm_bsc.lef $(FINAL_DB) $(STACK_FILES) $(FEED_POINTS) scripts/read_abstract.tcl
	@mkdir -p $(READBACK_DIR)
	$(call run,read_abstract,$(READBACK_ENV) INPUT_DB=$(FINAL_DB) FEED_POINTS=$(FEED_POINTS) $(OPENROAD) scripts/read_abstract.tcl)
	$(call no_warnings,read_abstract)
	@touch $@

$(READBACK_DIR)/func.ok: $(VIEWS_DIR)/rainstorm_bsc.lef $(VIEW_LIBS) $(STACK_FILES) scripts/read_timing_views.tcl
	@mkdir -p $(READBACK_DIR)
	$(call run,read_func,$(READBACK_ENV) MODE=func CORNERS="$(VIEW_CORNERS)" $(OPENROAD) scripts/read_timing_views.tcl)
	$(call no_warnings,read_func)
	@touch $@

$(READBACK_DIR)/shift.ok: $(VIEWS_DIR)/rainstorm_bsc.lef $(VIEW_LIBS) $(STACK_FILES) scripts/read_timing_views.tcl
	@mkdir -p $(READBACK_DIR)
	$(call run,read_shift,$(READBACK_ENV) MODE=shift CORNERS="$(VIEW_CORNERS)" $(OPENROAD) scripts/read_timing_views.tcl)
	$(call no_warnings,read_shift)
	@touch $@

views: $(FINAL_GDS) $(GDS_LAYERS_OK) $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDC) $(VIEWS_DIR)/rainstorm_bsc.v \
       $(VIEWS_DIR)/rainstorm_bsc.lef $(READBACK_OK)

# Full sign-off
# The build folder is emptied first, so every level is rebuilt from the checkout. Both the
# sign-off command and the project's own checks run, side by side on the finished views, and
# either one failing fails the target. Each keeps its output in a log of its own. A view that fails
# its read-back still lets both run on the layout, and fails the target at the end. The release
# 1.1 ECO is applied to the finished database and signed off in the same way alongside
# (eco/eco1.mk), and release 1.2's swap is applied to release 1.1's database as soon as its views
# exist and signed off alongside too (eco/eco2.mk). The target passes only if all three releases
# pass.
.PHONY: signoff signoff-command signoff-checks eco-releases
signoff:
	rm -rf "$$(readlink -m $(BUILD))"
	status=0; \
	$(MAKE) --no-print-directory -k views || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-command signoff-checks eco-releases || status=1; \
	exit $$status

# Releases 1.1 and 1.2 on release 1.0's database
eco-releases:
	status=0; \
	$(MAKE) --no-print-directory -k eco1-views || status=1; \
	$(MAKE) --no-print-directory -k -j 3 eco1-signoff-command eco1-signoff-checks eco2-signoff || status=1; \
	exit $$status

signoff-command:
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_command.log 2>&1; status=$$?; \
	  tail -n 40 $(BUILD)/logs/signoff_command.log; exit $$status

signoff-checks:
	@mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory -k checks > $(BUILD)/logs/checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k checks-layout > $(BUILD)/logs/checks_layout.log 2>&1 || status=1; \
	grep -h '^CHECK ' $(BUILD)/logs/checks.log $(BUILD)/logs/checks_layout.log; \
	exit $$status

# Release 1.1 ECO
include eco/eco1.mk

# Release 1.2 leakage recovery
include eco/eco2.mk
