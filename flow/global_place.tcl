# Rainstorm-BSC global placement

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/timing.tcl

# Place
# Timing-driven placement sizes the nets by the functional constraints at the slow corner. Cells
# get one site of padding on each side to leave the detailed placer room near the macro channels.
set placement_options [list -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  # Each overflow point reweights the nets from a virtual repair of the whole netlist, which
  # costs minutes at this size, so the points are a short list of our own.
  lappend placement_options -timing_driven \
    -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOWS)
}
global_placement {*}$placement_options

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
puts "global_place: wrote $::env(OUTPUT_DB)"
