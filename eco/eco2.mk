# Release 1.2 build: leakage recovery by threshold-voltage swap

# The swap reads release 1.1's final database and its extracted wires, and changes nothing that
# releases 1.0 and 1.1 build. Release 1.2 keeps release 1.1's function, so it signs off with
# release 1.1's patched RTL and bench and its resynthesized netlist.
ECO2_DIR          := $(BUILD)/eco2
ECO2_SWAP_DIR     := $(ECO2_DIR)/swap
ECO2_START_DB     := $(ECO1_FINAL_DB)
ECO2_START_SPEF   := $(ECO1_VIEWS_DIR)/rainstorm_bsc_SS.spef
ECO2_TABLE        := $(ECO2_SWAP_DIR)/leakage_table.txt
ECO2_DB           := $(ECO2_SWAP_DIR)/eco2.odb
ECO2_SWAPS        := $(ECO2_SWAP_DIR)/swaps.txt
ECO2_GUARD_PS     := 10
ECO2_ROUNDS       := 6
ECO2_MEND_ROUNDS  := 12
ECO2_SHARE        := 2.0
ECO2_MARGIN       := 1.2
ECO2_MIN_GAIN     := 0.01

.PHONY: eco2-swap eco2-views eco2-lef eco2-lef-fails eco2-signoff eco2-signoff-command eco2-signoff-checks \
        test-eco2-configuration

$(ECO2_SWAP_DIR)/swap.stamp: $(ECO2_START_DB) $(ECO2_START_SPEF) FORCE
	$(call stamp,$(ECO2_START_DB) $(ECO2_START_SPEF) eco/vt_swap.tcl scripts/read_corner_libraries.tcl \
	  scripts/checks/leakage.py constraints/func.sdc constraints/shift.sdc,$(ECO2_GUARD_PS) $(ECO2_ROUNDS) \
	  $(ECO2_MEND_ROUNDS) $(ECO2_SHARE) $(ECO2_MARGIN) $(ECO2_MIN_GAIN) $(ECO_SLEW_MARGIN) $(FILL_CELLS) $(THREADS))

ECO2_ENV = PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(ECO2_START_DB) SPEF=$(ECO2_START_SPEF) LEAKAGE_TABLE=$(ECO2_TABLE) GUARD_PS=$(ECO2_GUARD_PS) \
           ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SWAP_ROUNDS=$(ECO2_ROUNDS) SWAP_MEND_ROUNDS=$(ECO2_MEND_ROUNDS) \
           SWAP_SHARE=$(ECO2_SHARE) SWAP_MARGIN=$(ECO2_MARGIN) SWAP_MIN_GAIN=$(ECO2_MIN_GAIN) REPORT_DIR=$(ECO2_SWAP_DIR) FILL_CELLS="$(FILL_CELLS)"

# The swap in three sessions
# The first searches in func, the second applies its swaps in shift and swaps back what breaks
# there, and the third applies the result in func again, where nothing may break, places the
# fillers again and writes the database. The stage fails if the last two lists differ.
$(ECO2_DB) $(ECO2_SWAPS) &: $(ECO2_SWAP_DIR)/swap.stamp
	@rm -f $(ECO2_DB) $(ECO2_SWAPS)
	$(PYTHON) scripts/checks/leakage.py --table $(ECO2_TABLE) --platform $(PLATFORM_DIR) --out $(ECO2_SWAP_DIR)
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory eco2-session SESSION=search MODE=func SEARCH=1 SWAPS_IN= \
	  SWAPS_OUT=$(ECO2_SWAP_DIR)/swaps_func.txt OUTPUT_DB=; \
	$(MAKE) --no-print-directory eco2-session SESSION=shift MODE=shift SEARCH=0 SWAPS_IN=$(ECO2_SWAP_DIR)/swaps_func.txt \
	  SWAPS_OUT=$(ECO2_SWAP_DIR)/swaps_shift.txt OUTPUT_DB=; \
	$(MAKE) --no-print-directory eco2-session SESSION=final MODE=func SEARCH=0 SWAPS_IN=$(ECO2_SWAP_DIR)/swaps_shift.txt \
	  SWAPS_OUT=$(ECO2_SWAP_DIR)/swaps_final.txt OUTPUT_DB=$(ECO2_DB); \
	if ! cmp -s <(grep -v '^#' $(ECO2_SWAP_DIR)/swaps_shift.txt) <(grep -v '^#' $(ECO2_SWAP_DIR)/swaps_final.txt); then \
	  echo "eco2: the final func session swapped back cells that the shift session kept"; rm -f $(ECO2_DB); exit 1; fi; \
	cp $(ECO2_SWAP_DIR)/swaps_final.txt $(ECO2_SWAPS); \
	echo "== eco2 swap took $$((SECONDS - start)) s" | tee $(ECO2_SWAP_DIR)/swap_time.log

.PHONY: eco2-session
eco2-session:
	@mkdir -p $(ECO2_SWAP_DIR)
	@echo "== eco2 $(SESSION) session"
	@start=$$SECONDS; $(ECO2_ENV) MODE=$(MODE) SDC=constraints/$(MODE).sdc SEARCH=$(SEARCH) SWAPS_IN=$(SWAPS_IN) \
	  SWAPS_OUT=$(SWAPS_OUT) OUTPUT_DB=$(OUTPUT_DB) LIBERTY_DIR=$(ECO2_SWAP_DIR)/liberty_$(SESSION) \
	  $(OPENROAD) eco/vt_swap.tcl 2>&1 | tee $(ECO2_SWAP_DIR)/$(SESSION).log; \
	  echo "== eco2 $(SESSION) took $$((SECONDS - start)) s" | tee -a $(ECO2_SWAP_DIR)/$(SESSION).log
	@if grep -E 'WARNING STA-[0-9]+\].* not found' $(ECO2_SWAP_DIR)/$(SESSION).log; then \
	  echo "eco2 $(SESSION): a constraint matches nothing"; exit 1; fi

eco2-swap: $(ECO2_DB)

# Final database and views of release 1.2
# Release 1.0's rules build them from the swapped database into release 1.2's folders.
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_FINAL_DB  := $(ECO2_FINAL_DIR)/rainstorm_bsc.odb
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
ECO2_VIEWS_ENV := FINISH_INPUT_DB=$(ECO2_DB) FINAL_DIR=$(ECO2_FINAL_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
                  READBACK_DIR=$(ECO2_DIR)/readback

eco2-views: $(ECO2_DB)
	$(MAKE) --no-print-directory -o $(ECO2_DB) $(ECO2_VIEWS_ENV) views
	$(MAKE) --no-print-directory -j 2 eco2-lef

# Compare the abstract with release 1.1's
# A flavour swap changes no port, pin, blockage or outline, so the abstracts must be equal.
eco2-lef:
	cmp $(ECO1_VIEWS_DIR)/rainstorm_bsc.lef $(ECO2_VIEWS_DIR)/rainstorm_bsc.lef
	@echo "CHECK eco2_lef PASS release 1.2's abstract equals release 1.1's"

# Show that the comparison catches a pin moved by 1 nm
eco2-lef-fails:
	@mkdir -p $(ECO2_DIR)/checks/lef_copy
	awk '/^ *PIN pix_out_valid$$/ { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' \
	  $(ECO2_VIEWS_DIR)/rainstorm_bsc.lef > $(ECO2_DIR)/checks/lef_copy/rainstorm_bsc.lef
	! cmp -s $(ECO2_VIEWS_DIR)/rainstorm_bsc.lef $(ECO2_DIR)/checks/lef_copy/rainstorm_bsc.lef
	if $(MAKE) --no-print-directory eco2-lef ECO2_VIEWS_DIR=$(ECO2_DIR)/checks/lef_copy \
	  > $(ECO2_DIR)/checks/lef_copy/check.log 2>&1; then \
	  echo "eco2-lef-fails: the comparison passed a moved pin"; exit 1; fi
	grep 'differ' $(ECO2_DIR)/checks/lef_copy/check.log
	@echo "eco2-lef-fails: the comparison caught the moved pin as expected"

# Sign-off of release 1.2
# The command judges release 1.2's database against release 1.1's, and the project's checks run on
# release 1.2's database and views with release 1.1's netlists and patched RTL. Utilization is
# judged at floorplan and the tree skew on the repaired tree, which release 1.2 shares.
ECO2_SIGNOFF    := signoff run signoff/rainstorm_bsc_eco2.toml -j $(THREADS)
ECO2_CHECKS_ENV := CHECKS_DIR=$(ECO2_DIR)/checks CHECK_NETLIST=$(ECO1_NETLIST) SLVT_NETLIST=$(ECO2_VIEWS_DIR)/rainstorm_bsc.v \
                   LAYOUT_DB=$(ECO2_FINAL_DB) GRID_DB_CHECKED=$(ECO2_FINAL_DB) SCAN_CHAIN_LIST=$(TREE_CHAIN_LIST) \
                   ROUTED_DB_CHECKED=$(ECO2_FINAL_DB) ROUTED_SPEF_CHECKED=$(ECO2_VIEWS_DIR)/rainstorm_bsc_{corner}.spef \
                   HANDOFF_DOC=$(ECO2_DIR)/checks/power_handoff.rst \
                   CHECK_RTL_SWAPS=rtl/bsc_cfg_cdc.sv=$(ECO1_SRC)/rtl/bsc_cfg_cdc.sv \
                   LEAKAGE_REFERENCE=$(ECO1_FINAL_DB)

# Release 1.2 from an existing release 1.1 database: swap, views, sign-off and checks
eco2-signoff:
	status=0; \
	$(MAKE) --no-print-directory -k eco2-views || status=1; \
	$(MAKE) --no-print-directory -k -j 2 eco2-signoff-command eco2-signoff-checks || status=1; \
	exit $$status

eco2-signoff-command: $(ECO1_NETLIST) $(ECO1_SRC)/tb.ok
	@mkdir -p $(BUILD)/logs
	$(ECO2_SIGNOFF) $(SIGNOFF_ARGS) > $(BUILD)/logs/eco2_signoff_command.log 2>&1; status=$$?; \
	  tail -n 40 $(BUILD)/logs/eco2_signoff_command.log; exit $$status

eco2-signoff-checks: $(ECO1_NETLIST) $(ECO1_SRC)/rtl.ok
	@mkdir -p $(BUILD)/logs $(ECO2_DIR)/checks
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO2_CHECKS_ENV) checks > $(BUILD)/logs/eco2_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k $(ECO2_CHECKS_ENV) checks-layout > $(BUILD)/logs/eco2_checks_layout.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k eco2-lef eco2-lef-fails > $(BUILD)/logs/eco2_checks_views.log 2>&1 || status=1; \
	grep -h '^CHECK ' $(BUILD)/logs/eco2_checks.log $(BUILD)/logs/eco2_checks_layout.log $(BUILD)/logs/eco2_checks_views.log; \
	exit $$status

# The configuration reads, its locked files equal the lock where one is present, and its design
# (release 1.1's patched RTL) passes the design check, for continuous integration. Without a lock
# to compare, the lock check is not applicable, and a run of it alone judges nothing and fails.
test-eco2-configuration: $(ECO1_SRC)/rtl.ok
	signoff validate signoff/rainstorm_bsc_eco2.toml
	$(ECO2_SIGNOFF) --only lock,design --out $(SIGNOFF_CI)/eco2_configuration
