# Rainstorm-BSC ECO: clock drivers that are slow at the typical corner
# Sign-off limits the slew at every clock pin at TT, while the flow loads only SS and FF. This
# session loads TT alone with the routed wires, and lists each driver of a clock net whose slowest
# clock-pin slew exceeds ECO_CLOCK_SLEW, for eco.tcl to upsize.

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1140
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_2\[12\]*.lib*]] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Worst clock-pin slew behind each driver
set worst {}
set pins 0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  incr over
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco_clock_drivers: [get_full_name $pin] has no single driving pin"
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {[string first \[ $inst] >= 0} {
    error "eco_clock_drivers: $inst has a name that eco.tcl cannot look up in both the timer and the database"
  }
  if {![dict exists $worst $inst] || $slew > [dict get $worst $inst]} {
    dict set worst $inst $slew
  }
}
set out [open $::env(CLOCK_DRIVERS) w]
dict for {inst slew} $worst {
  puts $out [format "%s %s %.1f" $inst [get_property [get_cells $inst] ref_name] $slew]
}
close $out
puts [format "eco_clock_drivers: %d of %d clock pins over %s ps at TT, behind %d drivers" \
  $over $pins $::env(ECO_CLOCK_SLEW) [dict size $worst]]
