# Rainstorm-BSC flow settings

# Runs
export THREADS := 4

# Floorplan
# The core holds standard cells and macros at 48%, with the swap to scan flops counted in.
export CORE_UTILIZATION := 48
export CORE_ASPECT      := 1.6
export CORE_MARGIN      := 2.16
export CORE_UTILIZATION_TOLERANCE := 0.25

# Macro row
# A channel between two pin edges holds two macros' capture registers (up to 2 x 128 scan flops of
# 0.365 um2) and room for five hold buffers on each of 2 x 138 inputs (0.073 um2 each), about 194 um2.
# At 40% fill over the 84 um macro height that is 5.8 um of rows, so 12 um leaves the rest for the
# pin escape on M2 to M4 and for the repair buffers.
export MACRO_CHANNEL := 12.0
export MACRO_HALO    := 1.08
export MACRO_ORDER   := u_raw_sram0 u_raw_sram1 u_raw_sram2 u_raw_sram3 u_luma_sram0 u_luma_sram1 u_luma_sram2 u_ratio_sram0 u_ratio_sram1

# Pins
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL   := M5

# Scan
export SCAN_CHAINS := 8

# Taps
# Taps every 25 um in checkerboard keep every cell within 12.5 um of a tap, well inside the 30 um rule.
export TAP_DISTANCE := 25

# Power grid
export M7_STRAP_WIDTH := 0.544
export M7_STRAP_PITCH := 30
export M7_TRACK_SHARE_MAX := 30

# Placement
export PLACE_DENSITY     := 0.60
# Timing-driven global placement resizes the whole netlist in each of its iterations, which takes
# about 15 minutes at 90,000 cells, so the repair runs once after legalisation instead.
export GPL_TIMING_DRIVEN := 0
export SETUP_REPAIR_PASSES := 3
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Clock tree
# The tree is built from LVT buffers, the flavour of the flops. Clock wires are estimated on M5,
# and the tree is routed from M4 up.
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS     := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER  := M5
export MIN_CLOCK_LAYER := M4
# After the tree, each clock gate's group of registers that ends early gets a chain of small LVT
# buffers ahead of the gate, up to the latest register of the tree (flow/balance_tree.tcl).
export CLOCK_PAD_BUFFER    := BUFx2_ASAP7_75t_L
export CLOCK_PAD_TOLERANCE := 8
export CLOCK_PAD_ROUNDS    := 4
# Each SRAM clock pin gets its own buffer on the ungated tree, aimed 40 ps ahead of the mean
# register arrival at SS (half the 80 ps skew window), from a net whose driver lies within 60 um.
# The buffer sits beside that driver, and with its wire to the macro it adds about 60 ps at SS.
export MACRO_CLOCK_BUFFER       := BUFx8_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_DELAY := 60
export MACRO_CLOCK_LEAD         := 40
export MACRO_CLOCK_REACH        := 60

# Timing repair
# Hold keeps 10 ps in hand for the difference between the block alone and flat timing at the top.
export SETUP_MARGIN := 0
export HOLD_MARGIN  := 10
export CTS_REPAIR_TNS       := 100
export CTS_SETUP_ITERATIONS := 200
# Setup repair on the global routes
export GRT_REPAIR_TNS       := 100
export GRT_SETUP_ITERATIONS := 300

# Global routing
# Capacity kept back per layer, with M2 and M3 reserved most for pin access.
export GRT_LAYER_ADJUSTMENTS := M2 0.50 M3 0.40 M4 0.20 M5 0.20 M6 0.20 M7 0.20
export GRT_OVERFLOW_MAX      := 0

# Detailed routing and fill
export ROUTE_THREADS := 8
# Each flavour gets its own fillers, since a gap takes the implant of the cells beside it.
export FILL_CELLS    := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ECO
# Setup is repaired by SLVT swaps only (same footprint, same wires). Each hold buffer is an RVT
# BUFx2, about 10 ps at FF.
export ECO_HOLD_BUFFER       := BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_DELAY := 10
# Each input port that meets logic, and each output driven by other than a buffer, gets this buffer.
export ECO_PORT_BUFFER       := BUFx4_ASAP7_75t_R
# An output port this many um or more from its register gets repeaters at most this far apart.
export ECO_PORT_REACH        := 80
# A driver whose routed slew at SS comes within this share of the limit is upsized.
export ECO_SLEW_MARGIN       := 0.10
# A clock gate whose output slew at TT exceeds this many ps gets the next larger gate.
export ECO_CLOCK_SLEW        := 55
# A clock net that is split for slew is cut into groups that span about this many um at most.
export ECO_CLOCK_SPAN        := 30
# The first round and one round of slew, swap and hold repair on its routed result. A routing
# took 47 minutes on 8 threads on run 12's database, for 3,277 nets.
export ECO_ROUNDS            := 2
# Routing attempts in a round before it gives up on pins without an access point
export ECO_ROUTE_ATTEMPTS    := 4
