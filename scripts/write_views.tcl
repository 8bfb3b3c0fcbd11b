# Rainstorm-BSC timing views

# Read one corner
# Each corner gets a session of its own. With several loaded, every model takes the slow
# corner's clock-to-output and hides hold misses at the level above.
set corner $::env(CORNER)
set mode $::env(MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
file mkdir $::env(LIBERTY_DIR)
foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
  # Drop the condition on the clock gates' falling arc
  # With SE or ENA held at 1, as scan_en is in shift mode, the kit's condition disables the gate's
  # default arc, so no rising edge passes and the shift model would come out without scan arcs.
  # Sign-off mends the kit's Liberty in the same way.
  set input [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended} {
    set library $::env(LIBERTY_DIR)/[regsub {\.gz$} [file tail $library] {}]
    set output [open $library w]
    puts -nonewline $output $text
    close $output
    puts "write_views: $mended clock gate arcs mended in [file tail $library]"
  }
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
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
