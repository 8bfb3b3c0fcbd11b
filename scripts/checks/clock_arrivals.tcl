# Clock arrivals at one corner

# Read one corner
# Each corner gets a session of its own. With several loaded, the timer mixes their clock latencies.
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Annotate parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
  # Estimate the tree's wires on the layer that it is routed on, as the flow does.
  source $::env(RC)
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement
} else {
  if {![grt::have_routes]} {
    error "clock_arrivals: $::env(INPUT_DB) holds no global routes to estimate from"
  }
  source $::env(RC)
  estimate_parasitics -global_routing
}
sta::worst_slack_cmd max

# List clock nets without parasitics
# A SPEF that does not fit the database leaves nets unannotated, and the timer then sees only their pin loads.
if {$::env(SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      puts "UNANNOTATED [string trim $line]"
    }
  }
}

# List the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "MACRO [$inst getName]"
  }
}

# Write the arrival of the rising clock edge at every sink
# Each arrival lies midway between the early and the late path, so the derates do not widen the spread.
set clock $::env(CLOCK)
set out [open $::env(ARRIVALS) w]
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key found_clock found_corner source_edge
        if {$found_clock eq $clock && $source_edge eq "rise"} {
          lappend times $time
        }
      }
    }
  }
  if {[llength $times]} {
    set arrival [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-12}]
    puts $out [format "%.3f %s" $arrival [get_full_name $pin]]
  }
}
close $out
puts "clock_arrivals: wrote $::env(ARRIVALS)"
