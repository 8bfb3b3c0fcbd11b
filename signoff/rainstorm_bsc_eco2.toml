# Rainstorm-BSC release 1.2 sign-off configuration: leakage recovery by threshold-voltage swap

include = ["signoff/rainstorm_bsc.limits.toml", "signoff/feed_points.toml"]
design = "eco/design.json"
patience = 4

# Release 1.2's database and GDS can be judged from another folder with -D final=FOLDER, and
# compared with release 1.1's in another with -D start=FOLDER
[vars]
final = "build/eco2/final"
start = "build/eco1/final"

# Release 1.2 keeps release 1.1's function: release 1.1's patched RTL and bench are its design and
# bench, and that RTL resynthesized with release 1.0's settings is the equivalence reference
[files]
synth = "build/eco1/synth/rainstorm_bsc.v"
odb = "$final/rainstorm_bsc.odb"
gds = "$final/rainstorm_bsc.gds"

# Reduced seven-layer stack, written by the stack script at build time
[platform]
lef = ["build/platform/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# The kit's model ORs each write into the old word, so the macro gets a model that replaces it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[31]"]
reason = "no register field holds write-data bit 15 or 31 (the interface, Registers), so writes ignore them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the scan stage after synthesis"

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through the two stages of its own clock's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_q", "u_cfg_cdc.answer_q"]
reason = "four-phase handshake of the register port: the request enters clk_pix and the answer enters clk_cfg through two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.write_q", "u_cfg_cdc.address_q", "u_cfg_cdc.wdata_q", "u_cfg_cdc.read_data_q"]
reason = "the access is held while the request is high and taken on the synchronized request; the read data is held while the answer is high and taken on the synchronized answer"

# Release 1.1's final database is the start
# A flavour swap changes a cell's master and nothing else, which the logic check counts as a
# resize; the metal and via layers of the kit's seven-layer stack must be unchanged.
[frozen]
start = "$start/rainstorm_bsc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V0", "V1", "V2", "V3", "V4", "V5", "V6"]

# Release 1.2 targets
# No cell added, removed or moved, and no net routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Every swap counts as a resized cell: recorded, not bounded
[[goal]]
figure = "cells_resized"

# Standard-cell leakage at most 65% of release 1.1's
# The power check's leakage figure (leakage_power_mw, at the typical corner of its [power] run)
# sums every leaf instance, the nine SRAMs included. The macro's Liberty gives each SRAM a
# cell_leakage_power of 128.900 uW, 1.1601 mW for the nine, which no swap changes. Release 1.1's
# sign-off (run 19) gave leakage_power_mw = 1.315577, so its standard cells leak
# 1.315577 - 1.1601 = 0.155477 mW. The goal is the standard-cell share of release 1.2 over that:
# (leakage_power_mw - 1.1601) / 0.155477 <= 0.65, that is leakage_power_mw <= 1.261160.
[[goal]]
figure = "standard_cell_leakage_ratio"
value = "(leakage_power_mw - 1.1601) / 0.155477"
max = 0.65
