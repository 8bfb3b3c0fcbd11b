# Rainstorm-BSC global routing

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Reserve track capacity
# M1 carries cell pins only. M2 and M3 lose the most to pin access, and M5 to M7 to the grid
# straps, which the router already counts as blocked.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Congestion is allowed through the router so that the overflow can be reported and judged here.
set congestion_report $::env(REPORT_DIR)/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "global_route: $overflow congested gcells"
if {$overflow > $::env(GRT_OVERFLOW_MAX)} {
  write_db $::env(REPORT_DIR)/global_route_failed.odb
  error "global_route: $overflow congested gcells, more than $::env(GRT_OVERFLOW_MAX); see $congestion_report"
}

# Report wire and timing
estimate_parasitics -global_routing
report_corners global_route_before_repair

# Repair setup on the routed guides
# The repair after the tree sees wires estimated from placement. In run 11 it left -43.8 ps, and
# the same block read -79.7 ps on the global routes; a repair on those routes, with the moved and
# new cells placed and their nets routed again incrementally, took it to -23.9 ps in 246 s on 4
# threads with hold unchanged.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) \
  -max_iterations $::env(GRT_SETUP_ITERATIONS)

# Repair hold on the routed guides
# In run 12 hold fell from +4.3 to -21.2 ps at FF between placement estimates and the global
# routes, on a few SRAM read paths, and the routed block read -19.0 ps, so the misses are taken
# here rather than left to the ECO.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "global_route: $overflow congested gcells after the repair"
if {$overflow > $::env(GRT_OVERFLOW_MAX)} {
  write_db $::env(REPORT_DIR)/global_route_failed.odb
  error "global_route: $overflow congested gcells after the repair, more than $::env(GRT_OVERFLOW_MAX); see $congestion_report"
}
estimate_parasitics -global_routing
report_corners global_route
report_clock_skew -setup

# Keep the guides for detailed routing
# The kit states no antenna rules and has no diode cell, so nothing is repaired here. The antenna
# check runs once on the routed wires, since on the guides of this block it had not ended after
# eight minutes.
write_db $::env(OUTPUT_DB)
puts "global_route: wrote $::env(OUTPUT_DB)"
