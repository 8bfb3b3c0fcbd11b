# Release 1.1 register port paths

# Read one corner and mode
set corner $::env(CORNER)
set mode $::env(MODE)
source scripts/read_corner_libraries.tcl
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Give the worst slack of a group of paths, or fail where there is none
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "report_paths: no $delay path $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Report the read data and acknowledge outputs
# The read data paths through the new gates' acknowledge inputs are given apart, since only they
# are new.
set gates [get_pins eco1_rdata_and_*/B]
if {[llength $gates] != 32} {
  error "report_paths: [llength $gates] acknowledge inputs of read data gates, not 32"
}
foreach {name selection} [list cfg_rdata [list -to [get_ports cfg_rdata*]] \
                               acknowledge [list -through $gates -to [get_ports cfg_rdata*]] \
                               cfg_ack [list -to [get_ports cfg_ack]]] {
  lassign [worst max {*}$selection] setup setup_from
  lassign [worst min {*}$selection] hold hold_from
  puts [format "eco1_paths: %s %s %s setup %.1f ps from %s, hold %.1f ps from %s" $mode $corner $name \
    $setup $setup_from $hold $hold_from]
}
puts [format "eco1_paths: %s %s whole block setup %.1f ps, hold %.1f ps" $mode $corner \
  [expr {[sta::worst_slack -max] * 1.0}] [expr {[sta::worst_slack -min] * 1.0}]]
report_checks -path_delay max -through $gates -to [get_ports cfg_rdata*] -format full_clock_expanded -fields {slew cap}
