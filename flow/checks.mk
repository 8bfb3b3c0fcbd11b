# Project checks

PYTHON        ?= python3
BUILD         ?= build
CHECKS_DIR    := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/synth/rainstorm_bsc.v

.PHONY: checks checks-fails checks-layout checks-layout-fails \
        check-reset-x check-reset-x-netlist check-reset-x-fails \
        check-latency check-latency-fails \
        check-gated-flops check-gated-flops-fails \
        check-slvt-share check-slvt-share-fails

# The gate-level simulations take about 20 minutes together, so they run with sign-off, not in CI.
checks: check-reset-x check-reset-x-netlist check-latency check-gated-flops check-slvt-share \
        check-grid-share check-utilization check-scan-flops
checks-fails: check-reset-x-fails check-latency-fails check-gated-flops-fails check-slvt-share-fails \
              check-grid-share-fails check-utilization-fails check-scan-flops-fails
checks-layout: check-scan-shift check-idle-power check-clock-skew-tree check-clock-skew check-ir-table check-leakage
checks-layout-fails: check-scan-shift-fails check-idle-power-fails check-clock-skew-tree-fails check-clock-skew-fails \
  check-ir-table-fails check-leakage-fails

# RTL files swapped for a patched copy, as FILE=COPY, for the simulations of an ECO
CHECK_RTL_SWAPS ?=
CHECK_SWAP_ARGS  = $(foreach swap,$(CHECK_RTL_SWAPS),--swap $(swap))

# Four-state reset run
check-reset-x:
	$(PYTHON) scripts/checks/reset_x.py $(CHECK_SWAP_ARGS) --out $(CHECKS_DIR)/reset_x

check-reset-x-netlist:
	$(PYTHON) scripts/checks/reset_x.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/reset_x_netlist

# Show that the run catches a queue count without reset
check-reset-x-fails:
	@mkdir -p $(CHECKS_DIR)/reset_x_fails
	sed -e 's/if (!rst_n || push || pop)/if (push || pop)/' \
	    -e "s/count <= !rst_n ? '0 : pop/count <= pop/" \
	    rtl/bsc_pix_out.sv > $(CHECKS_DIR)/reset_x_fails/bsc_pix_out.sv
	! cmp -s rtl/bsc_pix_out.sv $(CHECKS_DIR)/reset_x_fails/bsc_pix_out.sv
	if $(PYTHON) scripts/checks/reset_x.py --out $(CHECKS_DIR)/reset_x_fails \
	  --swap rtl/bsc_pix_out.sv=$(CHECKS_DIR)/reset_x_fails/bsc_pix_out.sv 2>&1 | tee $(CHECKS_DIR)/reset_x_fails/check.log; then \
	  echo "check-reset-x-fails: the run passed a queue count without reset"; exit 1; fi
	grep 'CHECK reset_x FAIL.*pix_out_valid' $(CHECKS_DIR)/reset_x_fails/check.log
	@echo "check-reset-x-fails: the run caught the unknown pix_out_valid as expected"

# Raw-to-ratio latency
check-latency:
	$(PYTHON) scripts/checks/latency.py $(CHECK_SWAP_ARGS) --out $(CHECKS_DIR)/latency

# Show that the check catches one more ratio store stage
# The copy reads and writes the ratio store one stage later, so the word leaves a cycle later.
check-latency-fails:
	@mkdir -p $(CHECKS_DIR)/latency_fails
	$(PYTHON) scripts/checks/late_ratio_store.py rtl/bsc_ratio_store.sv $(CHECKS_DIR)/latency_fails/bsc_ratio_store.sv
	! cmp -s rtl/bsc_ratio_store.sv $(CHECKS_DIR)/latency_fails/bsc_ratio_store.sv
	if $(PYTHON) scripts/checks/latency.py --out $(CHECKS_DIR)/latency_fails \
	  --swap rtl/bsc_ratio_store.sv=$(CHECKS_DIR)/latency_fails/bsc_ratio_store.sv 2>&1 | tee $(CHECKS_DIR)/latency_fails/check.log; then \
	  echo "check-latency-fails: the check passed an extra ratio stage"; exit 1; fi
	grep 'CHECK latency FAIL .* cycles for the worst pair' $(CHECKS_DIR)/latency_fails/check.log
	@echo "check-latency-fails: the check caught the extra stage as expected"

# Flops behind a clock gate
check-gated-flops:
	$(PYTHON) scripts/checks/gated_flops.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/gated_flops

# Show that the check catches clock gates tied back to their clock
# The copy connects every net that an ICG output drives to that ICG's clock input instead.
TIE_GATES_TO_CLOCK = while (/ICGx\S+\s+\S+\s*\(([^;]*?)\)\s*;/g) { \
  my $$pins = $$1; \
  my ($$clock) = $$pins =~ /\.CLK\(\s*(\S+?)\s*\)/; \
  my ($$gated) = $$pins =~ /\.GCLK\(\s*(\S+?)\s*\)/; \
  $$clock_of{$$gated} = $$clock; } \
  s/\.(?!GCLK\b)(\w+)\(\s*(\S+?)\s*\)/exists $$clock_of{$$2} ? ".$$1($$clock_of{$$2})" : $$&/ge;

check-gated-flops-fails:
	@mkdir -p $(CHECKS_DIR)/gated_flops_fails
	perl -0777 -pe '$(TIE_GATES_TO_CLOCK)' $(CHECK_NETLIST) > $(CHECKS_DIR)/gated_flops_fails/bypassed.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/gated_flops_fails/bypassed.v
	if $(PYTHON) scripts/checks/gated_flops.py $(CHECKS_DIR)/gated_flops_fails/bypassed.v \
	  --out $(CHECKS_DIR)/gated_flops_fails 2>&1 | tee $(CHECKS_DIR)/gated_flops_fails/check.log; then \
	  echo "check-gated-flops-fails: the check passed a netlist without gating"; exit 1; fi
	grep 'CHECK gated_flops FAIL.*below 90%' $(CHECKS_DIR)/gated_flops_fails/check.log
	@echo "check-gated-flops-fails: the check caught the bypassed gates as expected"

# SLVT share
# The share is read on the final netlist once it exists, since the flow's repairs and the ECO swap
# cells to SLVT after synthesis.
SLVT_NETLIST ?= $(firstword $(wildcard $(BUILD)/views/rainstorm_bsc.v) $(CHECK_NETLIST))
check-slvt-share:
	$(PYTHON) scripts/checks/slvt_share.py $(SLVT_NETLIST) --out $(CHECKS_DIR)/slvt_share

# Show that the check catches too many SLVT cells
check-slvt-share-fails:
	@mkdir -p $(CHECKS_DIR)/slvt_share_fails
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(SLVT_NETLIST) > $(CHECKS_DIR)/slvt_share_fails/renamed.v
	if $(PYTHON) scripts/checks/slvt_share.py $(CHECKS_DIR)/slvt_share_fails/renamed.v \
	  --out $(CHECKS_DIR)/slvt_share_fails 2>&1 | tee $(CHECKS_DIR)/slvt_share_fails/check.log; then \
	  echo "check-slvt-share-fails: the check passed an all-SLVT netlist"; exit 1; fi
	grep 'CHECK slvt_share FAIL.*over 25%' $(CHECKS_DIR)/slvt_share_fails/check.log
	@echo "check-slvt-share-fails: the check caught the SLVT cells as expected"

# Layout checks
# Each reads the newest database that exists, so the placed one stands in until the final one is built.
CHECKS_OPENROAD := openroad -no_init -exit -threads 4
LAYOUT_DB       ?= $(firstword $(wildcard $(BUILD)/final/rainstorm_bsc.odb $(BUILD)/place/detail_place.odb) $(BUILD)/place/scan_stitch.odb)
GRID_DB_CHECKED ?= $(firstword $(wildcard $(BUILD)/final/rainstorm_bsc.odb $(BUILD)/place/detail_place.odb) $(BUILD)/floorplan/power_grid.odb)
# The chains are ordered again on the clock tree, so a database from the tree on has the tree's list.
SCAN_CHAIN_LIST ?= $(if $(wildcard $(BUILD)/final/rainstorm_bsc.odb),$(BUILD)/cts/chains.txt,$(BUILD)/place/chains.txt)
# Every flop of the netlist that the layout was built from must be on a chain but the listed stages.
SCAN_SYNTH_NETLIST ?= $(BUILD)/synth/rainstorm_bsc.v
UTILIZATION_DB  ?= $(BUILD)/floorplan/scan_swap.odb
CHECK_TECH_LEF  ?= $(BUILD)/platform/asap7_tech_7m.lef

.PHONY: check-scan-shift check-scan-shift-fails check-scan-flops check-scan-flops-fails \
        check-idle-power check-idle-power-fails \
        check-grid-share check-grid-share-fails \
        check-utilization check-utilization-fails

# Scan shift through every chain
check-scan-shift:
	$(PYTHON) scripts/checks/scan_shift.py --db $(LAYOUT_DB) --chains $(SCAN_CHAIN_LIST) --synth-netlist $(SCAN_SYNTH_NETLIST) \
	  --out $(CHECKS_DIR)/scan_shift

# Compare the chains with the synthesized flops, without shifting
check-scan-flops:
	$(PYTHON) scripts/checks/scan_shift.py --flops-only --chains $(SCAN_CHAIN_LIST) --synth-netlist $(SCAN_SYNTH_NETLIST) \
	  --out $(CHECKS_DIR)/scan_flops

# Show that the comparison catches a flop taken off chain 0
check-scan-flops-fails:
	@mkdir -p $(CHECKS_DIR)/scan_flops_fails
	awk '/^chain 0 / { $$4 -= 1; print; drop = 1; next } drop && !/^#/ { drop = 0; next } { print }' $(SCAN_CHAIN_LIST) \
	  > $(CHECKS_DIR)/scan_flops_fails/chains.txt
	if $(PYTHON) scripts/checks/scan_shift.py --flops-only --chains $(CHECKS_DIR)/scan_flops_fails/chains.txt \
	  --synth-netlist $(SCAN_SYNTH_NETLIST) --out $(CHECKS_DIR)/scan_flops_fails 2>&1 | tee $(CHECKS_DIR)/scan_flops_fails/check.log; then \
	  echo "check-scan-flops-fails: the check passed a flop off the chains"; exit 1; fi
	grep 'CHECK scan_flops FAIL 1 flops off the chains that are not listed stages' $(CHECKS_DIR)/scan_flops_fails/check.log
	@echo "check-scan-flops-fails: the check caught the flop off the chains as expected"

# Show that the run catches two flops of chain 3 with their scan inputs exchanged
check-scan-shift-fails:
	@mkdir -p $(CHECKS_DIR)/scan_shift_fails
	INPUT_DB=$(LAYOUT_DB) CHAIN_LIST=$(SCAN_CHAIN_LIST) CHAIN=3 OUTPUT_NETLIST=$(CHECKS_DIR)/scan_shift_fails/swapped.v \
	  $(CHECKS_OPENROAD) scripts/checks/swap_scan_input.tcl
	if $(PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_shift_fails/swapped.v --chains $(SCAN_CHAIN_LIST) \
	  --synth-netlist $(SCAN_SYNTH_NETLIST) \
	  --out $(CHECKS_DIR)/scan_shift_fails 2>&1 | tee $(CHECKS_DIR)/scan_shift_fails/check.log; then \
	  echo "check-scan-shift-fails: the run passed a swapped scan input"; exit 1; fi
	grep 'CHECK scan_shift FAIL 1 of 8 chains broken (chain 3)' $(CHECKS_DIR)/scan_shift_fails/check.log
	@echo "check-scan-shift-fails: the run caught the swapped scan input as expected"

# Idle power against full load
check-idle-power:
	$(PYTHON) scripts/checks/idle_power.py --db $(LAYOUT_DB) --out $(CHECKS_DIR)/idle_power

# Show that the check catches a design whose clock gates are bypassed
check-idle-power-fails:
	@mkdir -p $(CHECKS_DIR)/idle_power_fails
	INPUT_DB=$(LAYOUT_DB) OUTPUT_DB=$(CHECKS_DIR)/idle_power_fails/ungated.odb \
	  $(CHECKS_OPENROAD) scripts/checks/bypass_clock_gates.tcl
	if $(PYTHON) scripts/checks/idle_power.py --db $(CHECKS_DIR)/idle_power_fails/ungated.odb \
	  --out $(CHECKS_DIR)/idle_power_fails 2>&1 | tee $(CHECKS_DIR)/idle_power_fails/check.log; then \
	  echo "check-idle-power-fails: the check passed a design without clock gating"; exit 1; fi
	grep 'CHECK idle_power FAIL.*over 15%' $(CHECKS_DIR)/idle_power_fails/check.log
	@echo "check-idle-power-fails: the check caught the bypassed gates as expected"

# Grid share of the routing tracks
check-grid-share:
	$(PYTHON) scripts/checks/grid_share.py $(GRID_DB_CHECKED) --tech-lef $(CHECK_TECH_LEF) --out $(CHECKS_DIR)/grid_share

# Show that the check catches M7 straps every 2 um
check-grid-share-fails:
	@mkdir -p $(CHECKS_DIR)/grid_share_fails
	INPUT_DB=$(GRID_DB_CHECKED) OUTPUT_DB=$(CHECKS_DIR)/grid_share_fails/extra_straps.odb \
	  $(CHECKS_OPENROAD) scripts/checks/add_m7_straps.tcl
	if $(PYTHON) scripts/checks/grid_share.py $(CHECKS_DIR)/grid_share_fails/extra_straps.odb --tech-lef $(CHECK_TECH_LEF) \
	  --out $(CHECKS_DIR)/grid_share_fails 2>&1 | tee $(CHECKS_DIR)/grid_share_fails/check.log; then \
	  echo "check-grid-share-fails: the check passed a crowded M7"; exit 1; fi
	grep 'CHECK grid_share FAIL.*over 30%' $(CHECKS_DIR)/grid_share_fails/check.log
	@echo "check-grid-share-fails: the check caught the extra straps as expected"

# Utilization at floorplan
check-utilization:
	$(PYTHON) scripts/checks/utilization.py $(UTILIZATION_DB) --settings flow/settings.mk --out $(CHECKS_DIR)/utilization

# Show that the check catches a floorplan with one macro missing
check-utilization-fails:
	@mkdir -p $(CHECKS_DIR)/utilization_fails
	echo 'read_db $(UTILIZATION_DB); foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { odb::dbInst_destroy $$inst; break } }; write_db $(CHECKS_DIR)/utilization_fails/one_macro_less.odb' \
	  | $(CHECKS_OPENROAD)
	if $(PYTHON) scripts/checks/utilization.py $(CHECKS_DIR)/utilization_fails/one_macro_less.odb --settings flow/settings.mk \
	  --out $(CHECKS_DIR)/utilization_fails 2>&1 | tee $(CHECKS_DIR)/utilization_fails/check.log; then \
	  echo "check-utilization-fails: the check passed a floorplan without one macro"; exit 1; fi
	grep 'CHECK utilization FAIL.*outside the tolerance' $(CHECKS_DIR)/utilization_fails/check.log
	@echo "check-utilization-fails: the check caught the missing macro as expected"
	echo 'read_db $(UTILIZATION_DB); set block [ord::get_db_block]; set die [$$block getDieArea]; set rect [odb::Rect]; $$rect init 0 0 [$$die xMax] [expr {[$$die yMax] + 2700}]; $$block setDieArea $$rect; write_db $(CHECKS_DIR)/utilization_fails/taller_die.odb' \
	  | $(CHECKS_OPENROAD)
	if $(PYTHON) scripts/checks/utilization.py $(CHECKS_DIR)/utilization_fails/taller_die.odb --settings flow/settings.mk \
	  --out $(CHECKS_DIR)/utilization_fails 2>&1 | tee $(CHECKS_DIR)/utilization_fails/ratio.log; then \
	  echo "check-utilization-fails: the check passed a die 2 um too tall"; exit 1; fi
	grep 'CHECK utilization FAIL.*not 1.6:1 within one row pair' $(CHECKS_DIR)/utilization_fails/ratio.log
	@echo "check-utilization-fails: the check caught the die 2 um too tall as expected"

# Routed checks
# They read the final database and the SPEF extracted from it, {corner} standing for SS, TT or FF.
# For a trial on an earlier database, point ROUTED_DB_CHECKED at it and set
# ROUTED_SPEF_CHECKED=estimate, which estimates the parasitics from its global routes.
ROUTED_DB_CHECKED   ?= $(BUILD)/final/rainstorm_bsc.odb
ROUTED_SPEF_CHECKED ?= $(BUILD)/views/rainstorm_bsc_{corner}.spef
CHECK_PARASITICS     = $(if $(filter estimate,$(ROUTED_SPEF_CHECKED)),--estimate,--spef '$(ROUTED_SPEF_CHECKED)')
CHECK_RC            ?= $(BUILD)/platform/setRC.tcl
FEED_POINTS         ?= signoff/feed_points.toml
FEED_POINT_PITCH    ?= 30

.PHONY: feed-points check-clock-skew check-clock-skew-fails check-clock-skew-tree check-clock-skew-tree-fails \
  check-ir-table check-ir-table-fails

# Supply feed points on the M7 straps
feed-points:
	INPUT_DB=$(ROUTED_DB_CHECKED) OUTPUT=$(FEED_POINTS) FEED_POINT_PITCH=$(FEED_POINT_PITCH) \
	  $(CHECKS_OPENROAD) scripts/feed_points.tcl

# Clock skew within clk_pix
check-clock-skew:
	$(PYTHON) scripts/checks/clock_skew.py --db $(ROUTED_DB_CHECKED) $(CHECK_PARASITICS) --rc $(CHECK_RC) \
	  --out $(CHECKS_DIR)/clock_skew

# Show that the check catches a late SRAM clock
# The copy puts twelve BUFx2 in front of one SRAM clock pin. Each adds about 14 ps even at FF, so the
# pin arrives at least 160 ps later than before, beyond the 80 ps window whatever the rest of the tree
# does. The new nets have no wires, so the copy is timed with parasitics estimated from placement.
check-clock-skew-fails:
	@mkdir -p $(CHECKS_DIR)/clock_skew_fails
	INPUT_DB=$(ROUTED_DB_CHECKED) OUTPUT_DB=$(CHECKS_DIR)/clock_skew_fails/late_sram_clock.odb \
	  OUTPUT_SPEF=$(CHECKS_DIR)/clock_skew_fails/late_sram_clock.spef RC=$(CHECK_RC) \
	  MACRO=u_raw_store.u_raw_sram0.u_macro STAGES=12 BUFFER=BUFx2_ASAP7_75t_R \
	  $(CHECKS_OPENROAD) scripts/checks/delay_sram_clock.tcl
	if $(PYTHON) scripts/checks/clock_skew.py --db $(CHECKS_DIR)/clock_skew_fails/late_sram_clock.odb \
	  --spef $(CHECKS_DIR)/clock_skew_fails/late_sram_clock.spef --rc $(CHECK_RC) \
	  --out $(CHECKS_DIR)/clock_skew_fails 2>&1 | tee $(CHECKS_DIR)/clock_skew_fails/check.log; then \
	  echo "check-clock-skew-fails: the check passed a late SRAM clock"; exit 1; fi
	grep 'CHECK clock_skew FAIL.*over 80 ps' $(CHECKS_DIR)/clock_skew_fails/check.log
	test $$(grep -c 'latest .* at u_raw_store.u_raw_sram0.u_macro/clk' $(CHECKS_DIR)/clock_skew_fails/check.log) -eq 3
	@echo "check-clock-skew-fails: the check caught the late SRAM clock at every corner as expected"

# Clock skew after the tree's last legalisation
# The tree's cells are locked from the clock-tree stage on, so the repaired database holds the tree
# as it is routed. Judged on placement estimates at 60 ps, which leaves 20 ps of the 80 ps window
# for routing.
TREE_DB_CHECKED ?= $(CTS_DB)
TREE_SKEW_MAX   := 60

check-clock-skew-tree:
	$(PYTHON) scripts/checks/clock_skew.py --db $(TREE_DB_CHECKED) --placement --rc $(CHECK_RC) \
	  --limit $(TREE_SKEW_MAX) --out $(CHECKS_DIR)/clock_skew_tree

# Show that the tree check catches a late SRAM clock
check-clock-skew-tree-fails:
	@mkdir -p $(CHECKS_DIR)/clock_skew_tree_fails
	INPUT_DB=$(TREE_DB_CHECKED) OUTPUT_DB=$(CHECKS_DIR)/clock_skew_tree_fails/late_sram_clock.odb \
	  OUTPUT_SPEF=$(CHECKS_DIR)/clock_skew_tree_fails/late_sram_clock.spef RC=$(CHECK_RC) \
	  MACRO=u_raw_store.u_raw_sram0.u_macro STAGES=12 BUFFER=BUFx2_ASAP7_75t_R \
	  $(CHECKS_OPENROAD) scripts/checks/delay_sram_clock.tcl
	if $(PYTHON) scripts/checks/clock_skew.py --db $(CHECKS_DIR)/clock_skew_tree_fails/late_sram_clock.odb \
	  --placement --rc $(CHECK_RC) --limit $(TREE_SKEW_MAX) \
	  --out $(CHECKS_DIR)/clock_skew_tree_fails 2>&1 | tee $(CHECKS_DIR)/clock_skew_tree_fails/check.log; then \
	  echo "check-clock-skew-tree-fails: the check passed a late SRAM clock"; exit 1; fi
	grep 'CHECK clock_skew FAIL.*over 60 ps' $(CHECKS_DIR)/clock_skew_tree_fails/check.log
	test $$(grep -c 'latest .* at u_raw_store.u_raw_sram0.u_macro/clk' $(CHECKS_DIR)/clock_skew_tree_fails/check.log) -eq 3
	@echo "check-clock-skew-tree-fails: the check caught the late SRAM clock at every corner as expected"

# Static IR drop per rail and the power hand-off table
HANDOFF_DOC ?= doc/power_handoff.rst

check-ir-table:
	$(PYTHON) scripts/checks/ir_table.py --db $(ROUTED_DB_CHECKED) $(CHECK_PARASITICS) --feed-points $(FEED_POINTS) \
	  --rc $(CHECK_RC) --tech-lef $(CHECK_TECH_LEF) --doc $(HANDOFF_DOC) --out $(CHECKS_DIR)/ir_table

# Show that the check catches a grid fed at a single point
# The copy keeps the first point of each net, next to the south-west corner of the core. The whole
# current of the block then enters through one M7 strap and spreads over the die on the M5 and M6
# straps, whose path to the far corner alone is several times longer than that to the nearest of
# the 45 points.
check-ir-table-fails:
	@mkdir -p $(CHECKS_DIR)/ir_table_fails
	awk '/^sources\./ { first = 1 } /^  \[/ { if (!first) next; first = 0 } { print }' $(FEED_POINTS) \
	  > $(CHECKS_DIR)/ir_table_fails/one_point.toml
	test $$(grep -c '^  \[' $(CHECKS_DIR)/ir_table_fails/one_point.toml) -eq 2
	if $(PYTHON) scripts/checks/ir_table.py --db $(ROUTED_DB_CHECKED) $(CHECK_PARASITICS) \
	  --feed-points $(CHECKS_DIR)/ir_table_fails/one_point.toml --rc $(CHECK_RC) --tech-lef $(CHECK_TECH_LEF) \
	  --out $(CHECKS_DIR)/ir_table_fails 2>&1 | tee $(CHECKS_DIR)/ir_table_fails/check.log; then \
	  echo "check-ir-table-fails: the check passed a grid fed at one point"; exit 1; fi
	grep 'CHECK ir_table FAIL.*drop over 3%' $(CHECKS_DIR)/ir_table_fails/check.log
	@echo "check-ir-table-fails: the check caught the single feed point as expected"

# Standard-cell leakage by flavour and class
# At SS, TT and FF, without the SRAMs. With LEAKAGE_REFERENCE set (release 1.1's final database for
# release 1.2), the leakage at SS must be at most LEAKAGE_MAX_RATIO of the reference's.
.PHONY: check-leakage check-leakage-fails
LEAKAGE_REFERENCE ?=
LEAKAGE_MAX_RATIO ?= 0.65

check-leakage:
	$(PYTHON) scripts/checks/leakage.py --db $(ROUTED_DB_CHECKED) $(if $(LEAKAGE_REFERENCE),--reference $(LEAKAGE_REFERENCE)) \
	  --max-ratio $(LEAKAGE_MAX_RATIO) --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/leakage

# Show that the check fails on a database measured against itself, and on a kit without FF libraries
check-leakage-fails:
	@mkdir -p $(CHECKS_DIR)/leakage_fails/platform/lib/NLDM
	if $(PYTHON) scripts/checks/leakage.py --db $(ROUTED_DB_CHECKED) --reference $(ROUTED_DB_CHECKED) \
	  --max-ratio $(LEAKAGE_MAX_RATIO) --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/leakage_fails \
	  2>&1 | tee $(CHECKS_DIR)/leakage_fails/check.log; then \
	  echo "check-leakage-fails: the check passed a database at 100% of itself"; exit 1; fi
	grep 'CHECK leakage FAIL.*100.0% of the reference at SS (over 65%)' $(CHECKS_DIR)/leakage_fails/check.log
	find $(CHECKS_DIR)/leakage_fails/platform/lib/NLDM -type l -delete
	for library in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[ST][ST]_nldm_*; do \
	  ln -s $$library $(CHECKS_DIR)/leakage_fails/platform/lib/NLDM/; done
	if $(PYTHON) scripts/checks/leakage.py --db $(ROUTED_DB_CHECKED) --platform $(CHECKS_DIR)/leakage_fails/platform \
	  --out $(CHECKS_DIR)/leakage_fails 2>&1 | tee $(CHECKS_DIR)/leakage_fails/corner.log; then \
	  echo "check-leakage-fails: the check passed without FF libraries"; exit 1; fi
	grep 'CHECK leakage FAIL no LVT library at the FF corner' $(CHECKS_DIR)/leakage_fails/corner.log
	@echo "check-leakage-fails: the check caught the measure against itself and the missing corner as expected"
