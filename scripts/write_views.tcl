# Rainstorm-BSC timing views

# Read one corner
# Each corner gets a session of its own. With several loaded, every model takes the slow
# corner's clock-to-output and hides hold misses at the level above.
set corner $::env(CORNER)
set mode $::env(MODE)
source [file dirname [info script]]/read_corner_libraries.tcl
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# Read the constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the model, so the
# driving cells are dropped for the views.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell ""
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]

# Write the views
set name rainstorm_bsc_${mode}_${corner}
write_timing_model -library_name $name -cell_name rainstorm_bsc $::env(VIEWS_DIR)/$name.lib
write_sdc -no_timestamp $::env(VIEWS_DIR)/rainstorm_bsc_${mode}.sdc
puts "write_views: wrote $name.lib and rainstorm_bsc_${mode}.sdc in $::env(VIEWS_DIR)"
puts [format "write_views: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
