# Rainstorm-BSC flow settings

# Runs
# Release 1.0 was built and signed off at 8 threads, and synthesis is stamped with the count.
export THREADS := 8

# Floorplan
# The outline is fixed at RTL freeze. The die is 285.984 x 178.740 um, 1.6:1, and the core inside
# the 2.16 um margin holds the frozen netlist's cells and macros at 48%, with the swap to scan
# flops counted in (10,961.1 um2 of cells and 12,640.3 um2 of macros in 49,128 um2).
export CORE_UTILIZATION := 48
export CORE_WIDTH       := 281.664
export CORE_HEIGHT      := 174.420
export CORE_MARGIN      := 2.16
# The frozen netlist filled this outline to 48.04%. The window select change after freeze took
# 214 um2 of cells off, to 47.61% on the scan-swapped floorplan, and the fixed outline does not
# follow it, so the tolerance admits half a point.
export CORE_UTILIZATION_TOLERANCE := 0.5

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
# Timing-driven placement reweights the nets at two overflow points only, since each point runs a
# virtual repair of the whole netlist. Beside run 14 it took 9 minutes more and gained about 12 ps
# of setup on the global routes and 10 ps on the routed block, with 3.6% fewer cells.
export GPL_TIMING_DRIVEN    := 1
export GPL_TIMING_OVERFLOWS := 49 29
export SETUP_REPAIR_PASSES := 3
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Clock tree
# Each clock gate drives at most this many registers, through a copy of its own where the RTL's
# enable reaches more, and is sized by its count (up to 8, 16 and 24 registers).
export CLOCK_GATE_GROUP := 24
# A gate's group is halved until its box spans at most this many um, width and height together.
export CLOCK_GATE_SPAN  := 40
export CLOCK_GATE_CELLS := 8 ICGx1_ASAP7_75t_L 16 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L
# The tree is built from LVT buffers, the flavour of the flops. Clock wires are estimated on M5,
# and the tree is routed from M4 up.
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS     := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER  := M5
export MIN_CLOCK_LAYER := M4
# The tree builder clusters its sinks, gates and ungated registers, ten to a leaf buffer within
# 40 um. This gave the gates' clock pins the narrowest spread of the settings tried on run 12's
# placement (296 to 335 ps at SS, against 279 to 460 with the builder's own insertion delays).
export CTS_CLUSTER_SIZE     := 10
export CTS_CLUSTER_DIAMETER := 40
# After the tree, each gate steps along this ladder towards the median of the groups' latest
# registers, and stronger while its registers' estimated slew at SS exceeds CLOCK_GATE_SLEW; a
# group that still ends early gets a chain of small LVT buffers, after its gate where the gate
# drives only registers, ending in CLOCK_PAD_DRIVER there (flow/balance_tree.tcl).
# Every gate stays LVT, the flavour of the tree's buffers, so that the corners scale alike.
export CLOCK_GATE_LADDER      := ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
                                 ICGx5_ASAP7_75t_L
export CLOCK_GATE_SIZE_ROUNDS := 3
export CLOCK_GATE_SLEW        := 70
export CLOCK_PAD_BUFFER       := BUFx2_ASAP7_75t_L
export CLOCK_PAD_DRIVER       := BUFx6f_ASAP7_75t_L
export CLOCK_PAD_TOLERANCE    := 8
# Only groups more than this many ps ahead of the tree's latest register are padded, up to that
# point, so that a few late groups do not pull the whole tree after them.
export CLOCK_PAD_WINDOW       := 30
export CLOCK_PAD_ROUNDS       := 4
# A tree cell should move no more than this many um in the legalisation after it is placed. Each
# goes to the nearest free site when it is placed (flow/tree_place.tcl), and the distance from the
# point asked is reported against the same figure.
export CLOCK_MOVE_MAX         := 2.0
# Each SRAM clock pin gets its own buffer on the ungated tree, aimed 40 ps ahead of the mean
# register arrival at SS (half the 80 ps skew window), from a net whose driver lies within 100 um.
# The buffer sits beside that driver, and with its wire to the macro it adds about 60 ps at SS.
export MACRO_CLOCK_BUFFER       := BUFx8_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_DELAY := 60
export MACRO_CLOCK_LEAD         := 40
export MACRO_CLOCK_REACH        := 100
# The SRAM clock pins stay within this many ps of the latest register, whatever the lead asks.
export MACRO_CLOCK_SPAN         := 50
# Each SRAM clock pin's target is later by this many ps for each um from its buffer to the pin,
# since the placement estimate of that wire is too slow (flow/cts.tcl, fitted on run 14).
export MACRO_CLOCK_WIRE_ALLOWANCE := 0.39

# Timing repair
# Hold keeps 10 ps in hand for the difference between the block alone and flat timing at the top.
# Setup on the global routes aims at 0, since run 12's routed block read 3.5 ps better than its
# global routes (-37.5 to -34.0 ps). The repair after the tree aims 30 ps higher, since the same
# run lost 35.6 ps from placement estimates to the global routes (-45.7 to -81.3 ps).
export SETUP_MARGIN     := 0
export CTS_SETUP_MARGIN := 30
export HOLD_MARGIN      := 10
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
# A net whose slew the wire makes is split into groups of at most this many loads, each behind
# its own buffer (flow/eco.tcl).
export ECO_SLEW_BUFFER       := BUFx4_ASAP7_75t_R
export ECO_SLEW_GROUP        := 16
# A clock gate whose output slew at TT exceeds this many ps gets the next larger gate.
export ECO_CLOCK_SLEW        := 55
# A clock net that is split for slew is cut into groups that span about this many um at most.
# Splits are off, so that slow tree buffers are upsized in place: splitting moves the tree's
# drivers, and in the trial on run 12's database two splits beside the root of the register tree
# put a capture clock 120 ps ahead of its launch clock.
export ECO_CLOCK_SPLIT       := 0
export ECO_CLOCK_SPAN        := 30
# The first round and up to two rounds of slew, swap and hold repair, each on the routed and
# extracted result of the round before; a round that changes nothing ends the stage. Run 13 ran
# one round only, for time, and its slew step, planned on estimated wires, left one BUFx4f
# driving 108 test enable pins at 1.072 ns once routed. Run 15's second and last round buffered
# two select nets whose new wires no round judged (163 pins over the limit after routing), so a
# third round may follow. A routing took about 25 minutes on 8 threads in run 13 (593 nets).
export ECO_ROUNDS            := 3
# Routing attempts in a round before it gives up on pins without an access point
export ECO_ROUTE_ATTEMPTS    := 4
