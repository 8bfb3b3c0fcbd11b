# Release 1.1 ECO build

# The ECO reads release 1.0's final database and changes nothing that release 1.0 builds. Its RTL
# and bench are patched copies under the build folder, and its database and views have their own
# folders there.
ECO1_DIR         := $(BUILD)/eco1
ECO1_SRC         := $(ECO1_DIR)/src
ECO1_RTL_PATCH   := eco/cfg_rdata_rtl.patch
ECO1_BENCH_PATCH := eco/cfg_rdata_bench.patch
ECO1_NETLIST     := $(ECO1_DIR)/synth/rainstorm_bsc.v
ECO1_RESULTS     := $(ECO1_DIR)/synth/orfs/results/asap7/rainstorm_bsc/base
ECO1_RTL         := $(CURDIR)/$(ECO1_SRC)/rtl/bsc_pkg.sv \
                    $(addprefix $(CURDIR)/$(ECO1_SRC)/,$(filter-out %/bsc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco1-src eco1-synth eco1-eco eco1-views

# Patched copies of the RTL and the bench
$(ECO1_SRC)/rtl.stamp: FORCE | $(BUILD)
	$(call stamp,$(wildcard rtl/*.sv) $(ECO1_RTL_PATCH))

$(ECO1_SRC)/rtl.ok: $(ECO1_SRC)/rtl.stamp
	rm -rf $(ECO1_SRC)/rtl
	cp -r rtl $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_RTL_PATCH)
	touch $@

$(ECO1_SRC)/tb.stamp: FORCE | $(BUILD)
	$(call stamp,$(wildcard tb/*.sv tb/models/*) $(ECO1_BENCH_PATCH))

$(ECO1_SRC)/tb.ok: $(ECO1_SRC)/tb.stamp
	rm -rf $(ECO1_SRC)/tb
	cp -r tb $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_BENCH_PATCH)
	touch $@

eco1-src: $(ECO1_SRC)/rtl.ok $(ECO1_SRC)/tb.ok

# Synthesize the copy
# The same configuration, settings and thread count as release 1.0's synthesis, with only the
# source list pointed at the copy. The netlist is the reference for equivalence, never laid out.
$(ECO1_DIR)/synth/synth.stamp: $(STACK_FILES) FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) flow/config.mk flow/synth.tcl constraints/func.sdc $(STACK_FILES),$(DONT_USE_CELLS) $(THREADS))

$(ECO1_NETLIST): $(ECO1_DIR)/synth/synth.stamp $(ECO1_SRC)/rtl.ok
	rm -rf $(ECO1_DIR)/synth/orfs
	$(call run,synth,$(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_DIR)/synth/orfs "VERILOG_FILES=$(ECO1_RTL)" \
	  $(CURDIR)/$(ECO1_RESULTS)/1_2_yosys.v)
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

eco1-synth: $(ECO1_NETLIST)

# Apply the ECO to release 1.0's final database
# The script adds the gates and routes globally, and release 1.0's ECO routing session routes the
# touched nets with an empty list of pins to clear, refills and extracts.
ECO1_ECO_DIR    := $(ECO1_DIR)/eco
ECO1_PLACED_DB  := $(ECO1_ECO_DIR)/placed.odb
ECO1_DB         := $(ECO1_ECO_DIR)/eco1.odb
ECO1_AND_CELL   := AND2x2_ASAP7_75t_R
ECO1_START_DB   := $(BUILD)/final/rainstorm_bsc.odb
ECO1_START_SPEF := $(BUILD)/views/rainstorm_bsc_SS.spef

$(ECO1_ECO_DIR)/eco1.stamp: $(ECO1_START_DB) $(ECO1_START_SPEF) FORCE
	$(call stamp,$(ECO1_START_DB) $(ECO1_START_SPEF) eco/cfg_rdata.tcl flow/eco_route.tcl $(CORNER_INPUTS) $(RCX_RULES),$(ECO1_AND_CELL) \
	  $(GRT_LAYER_ADJUSTMENTS) $(ROUTE_THREADS) $(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DONT_USE_CELLS))

$(ECO1_PLACED_DB): $(ECO1_ECO_DIR)/eco1.stamp
	$(call run,eco1,$(LATE_ENV) ECO1_AND_CELL=$(ECO1_AND_CELL) INPUT_DB=$(ECO1_START_DB) SPEF=$(ECO1_START_SPEF) \
	  OUTPUT_DB=$@ REPORT_DIR=$(ECO1_ECO_DIR) $(OPENROAD) eco/cfg_rdata.tcl)
	$(call no_unmatched,eco1)

$(ECO1_DB): $(ECO1_PLACED_DB)
	: > $(ECO1_ECO_DIR)/no_pins.txt
	$(call run,eco1_route,$(LATE_ENV) ECO_ROUND=1 ECO_REROUTE_PINS=$(ECO1_ECO_DIR)/no_pins.txt PLACED_DB=$< \
	  ROUTED_DB=$@ ROUTED_SPEF=$(ECO1_ECO_DIR)/eco1.spef REPORT_DIR=$(ECO1_ECO_DIR) \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl)

eco1-eco: $(ECO1_DB)

# Final database and views of the ECO
# Release 1.0's rules build them from the ECO's routed database into the ECO's folders. The
# routed database itself is never remade by that make.
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_FINAL_DB  := $(ECO1_FINAL_DIR)/rainstorm_bsc.odb
ECO1_VIEWS_DIR := $(ECO1_DIR)/views
ECO1_VIEWS_ENV := FINISH_INPUT_DB=$(ECO1_DB) FINAL_DIR=$(ECO1_FINAL_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) \
                  READBACK_DIR=$(ECO1_DIR)/readback

eco1-views: $(ECO1_DB)
	$(MAKE) --no-print-directory -o $(ECO1_DB) $(ECO1_VIEWS_ENV) views
	$(MAKE) --no-print-directory -j 6 eco1-lef eco1-paths

# Compare the abstract with release 1.0's
# The ECO changes no port, pin, blockage or outline, so the abstracts must be equal.
.PHONY: eco1-lef eco1-lef-fails eco1-paths
eco1-lef:
	cmp $(BUILD)/views/rainstorm_bsc.lef $(ECO1_VIEWS_DIR)/rainstorm_bsc.lef
	@echo "CHECK eco1_lef PASS the ECO's abstract equals release 1.0's"

# Show that the comparison catches a pin moved by 1 nm
eco1-lef-fails:
	@mkdir -p $(ECO1_DIR)/checks/lef_copy
	awk '/^ *PIN cfg_ack$$/ { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' \
	  $(ECO1_VIEWS_DIR)/rainstorm_bsc.lef > $(ECO1_DIR)/checks/lef_copy/rainstorm_bsc.lef
	! cmp -s $(ECO1_VIEWS_DIR)/rainstorm_bsc.lef $(ECO1_DIR)/checks/lef_copy/rainstorm_bsc.lef
	if $(MAKE) --no-print-directory eco1-lef ECO1_VIEWS_DIR=$(ECO1_DIR)/checks/lef_copy \
	  > $(ECO1_DIR)/checks/lef_copy/check.log 2>&1; then \
	  echo "eco1-lef-fails: the comparison passed a moved pin"; exit 1; fi
	grep 'differ' $(ECO1_DIR)/checks/lef_copy/check.log
	@echo "eco1-lef-fails: the comparison caught the moved pin as expected"

# Time the register port paths in each mode at each corner
ECO1_PATH_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
ECO1_PATH_LOGS := $(foreach run,$(ECO1_PATH_RUNS),$(ECO1_DIR)/paths/$(run).log)

eco1-paths: $(ECO1_PATH_LOGS)
	@grep -h '^eco1_paths:' $^

$(ECO1_DIR)/paths/%.log: $(ECO1_FINAL_DB) $(ECO1_VIEWS_DIR)/rainstorm_bsc_SS.spef eco/report_paths.tcl scripts/read_corner_libraries.tcl
	@mkdir -p $(dir $@)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc INPUT_DB=$(ECO1_FINAL_DB) \
	  SPEF=$(ECO1_VIEWS_DIR)/rainstorm_bsc_$$corner.spef LIBERTY_DIR=$(ECO1_DIR)/paths/liberty_$* \
	  $(OPENROAD) eco/report_paths.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# Sign-off of the ECO
# The command judges the ECO's database against release 1.0's, and the project's checks run on the
# ECO's database, netlists and patched RTL. Utilization is judged at floorplan and the tree skew on
# the repaired tree, which the ECO shares with release 1.0.
ECO1_SIGNOFF    := signoff run signoff/rainstorm_bsc_eco1.toml -j $(THREADS)
ECO1_CHECKS_ENV := CHECKS_DIR=$(ECO1_DIR)/checks CHECK_NETLIST=$(ECO1_NETLIST) SLVT_NETLIST=$(ECO1_VIEWS_DIR)/rainstorm_bsc.v \
                   LAYOUT_DB=$(ECO1_FINAL_DB) GRID_DB_CHECKED=$(ECO1_FINAL_DB) SCAN_CHAIN_LIST=$(TREE_CHAIN_LIST) \
                   ROUTED_DB_CHECKED=$(ECO1_FINAL_DB) ROUTED_SPEF_CHECKED=$(ECO1_VIEWS_DIR)/rainstorm_bsc_{corner}.spef \
                   HANDOFF_DOC=$(ECO1_DIR)/checks/power_handoff.rst \
                   CHECK_RTL_SWAPS=rtl/bsc_cfg_cdc.sv=$(ECO1_SRC)/rtl/bsc_cfg_cdc.sv

.PHONY: eco1-signoff eco1-signoff-command eco1-signoff-checks
eco1-signoff:
	status=0; \
	$(MAKE) --no-print-directory -k eco1-views || status=1; \
	$(MAKE) --no-print-directory -k -j 2 eco1-signoff-command eco1-signoff-checks || status=1; \
	exit $$status

eco1-signoff-command: $(ECO1_NETLIST) $(ECO1_SRC)/tb.ok
	@mkdir -p $(BUILD)/logs
	$(ECO1_SIGNOFF) $(SIGNOFF_ARGS) > $(BUILD)/logs/eco1_signoff_command.log 2>&1; status=$$?; \
	  tail -n 40 $(BUILD)/logs/eco1_signoff_command.log; exit $$status

eco1-signoff-checks: $(ECO1_NETLIST) $(ECO1_SRC)/rtl.ok
	@mkdir -p $(BUILD)/logs $(ECO1_DIR)/checks
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS_ENV) checks > $(BUILD)/logs/eco1_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS_ENV) checks-layout > $(BUILD)/logs/eco1_checks_layout.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k eco1-lef eco1-lef-fails eco1-paths > $(BUILD)/logs/eco1_checks_views.log 2>&1 || status=1; \
	grep -h '^CHECK ' $(BUILD)/logs/eco1_checks.log $(BUILD)/logs/eco1_checks_layout.log $(BUILD)/logs/eco1_checks_views.log; \
	exit $$status

# Function checks of the patched copy for continuous integration
# Mutants and coverage of the copy run with the ECO's full sign-off.
.PHONY: test-eco1-function
test-eco1-function: $(ECO1_SRC)/rtl.ok $(ECO1_SRC)/tb.ok
	$(ECO1_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_CI)/eco1_function
