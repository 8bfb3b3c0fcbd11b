# Rainstorm-BSC release 1.1 ECO sign-off configuration

include = ["signoff/rainstorm_bsc.limits.toml", "signoff/feed_points.toml"]
design = "eco/design.json"
patience = 4

# The ECO's database and GDS can be judged from another folder with -D final=FOLDER, and
# compared with release 1.0's in another with -D start=FOLDER
[vars]
final = "build/eco1/final"
start = "build/final"

# The patched RTL resynthesized with release 1.0's settings is the equivalence reference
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

# Release 1.0's final database is the start
[frozen]
start = "$start/rainstorm_bsc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO targets
# 32 AND gates and at most 8 buffers on the acknowledge net, and no cell of release 1.0 removed,
# resized or moved.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 65 nets (32 data nets, 32 gated nets and the acknowledge net). The trial on
# release 1.0's database rerouted 68, the router reworking 3 clock nets that kept their wires, so
# the bound leaves room for 2 more such nets.
[[goal]]
figure = "nets_rerouted"
max = 70
