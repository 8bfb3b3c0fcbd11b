# Rainstorm-BSC ECO routing

set_thread_count $::env(ROUTE_THREADS)
read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# The database keeps the escapes of a netlist name, which the router's messages may drop.
proc pin_instance {pin} {
  global block
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}

# Remove the wires of pins without access
# Each pin that detailed routing found without an access point (DRT-1231) in an earlier attempt
# or run loses the wires of its own net, which is then routed from its guides. The cells within
# 1 um of its cell are listed, to show whether the ECO placed or moved one beside it.
set fp [open $::env(ECO_REROUTE_PINS)]
set cleared 0
set reach [ord::microns_to_dbu 1.0]
while {[gets $fp line] >= 0} {
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  set inst [pin_instance $pin]
  if {$inst eq "NULL"} {
    error "eco_route: the pin $pin to route again names no instance"
  }
  set box [$inst getBBox]
  puts [format "eco_route: %s on %s at x %.3f um, y %.3f um" $pin [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {$other eq $inst || [$near xMin] > [$box xMax] + $reach || [$near xMax] < [$box xMin] - $reach
        || [$near yMin] > [$box yMax] || [$near yMax] < [$box yMin]} {
      continue
    }
    puts [format "eco_route:   beside it %s (%s) at x %.3f um, y %.3f um" [$other getName] \
      [[$other getMaster] getName] [ord::dbu_to_microns [$near xMin]] [ord::dbu_to_microns [$near yMin]]]
  }
  set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $fp
puts "eco_route: $cleared nets of pins without access cleared"

# Record the wires before routing
set before {}
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr open
    }
  } else {
    dict set before [$net getName] "[$wire length] [$wire count]"
  }
}
puts "eco_route: $open nets to route, [dict size $before] nets keep their wires"

# Route
# A stop on a pin without an access point (DRT-1231) ends the session, and flow/eco.sh runs it
# again with that pin's net cleared.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc_$round.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco_route: $violations violations after routing"
if {$violations > 0} {
  error "eco_route: $violations routing violations, listed in $::env(REPORT_DIR)/eco_drc_$round.rpt"
}

# Count the nets that the router changed
set rerouted 0
set moved 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name]} {
    incr rerouted
  } elseif {[dict get $before $name] ne "[[$net getWire] length] [[$net getWire] count]"} {
    incr moved
  }
}
puts "eco_route: $rerouted nets routed, and the router reworked $moved nets that kept their wires"
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas_$round.rpt
puts "eco_route: [ant::antenna_violation_count] antenna violations"

# Fill and connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ROUTED_DB)
puts "eco_route: wrote $::env(ROUTED_DB)"

# Extract the new wires
# Extraction drops the router's patches from the session, so it follows the write.
source $::env(STACK_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTED_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_corners eco_routed_$round
puts "eco_routed_$round: [sta::max_slew_violation_count] pins over their slew limit"
