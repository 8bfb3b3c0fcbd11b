# Release 1.1 read data ECO

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]

# Time release 1.0 with its routed wires
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_corners eco1_before

# Trace a port back to its true-polarity net
# Every output register has only a QN output, which also carries its scan chain. An inverter,
# behind a buffer on some bits, turns it back and a port buffer drives the port, so the net
# between the inverter and the port buffer has the register's polarity. The trace stops on any
# other structure, since an AND on a QN net gives d OR a.
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco1: the net of $port has [llength $loads] cell pins, not only its port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco1: $port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
  }
  set net [[$buffer findITerm A] getNet]
  set inverter [[$net getFirstOutput] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "eco1: the buffer of $port is fed by [$inverter getName], not an inverter"
  }
  set register [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|HB)} [[$register getMaster] getName]]} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[[$register getMaster] findMTerm QN] eq "NULL"} {
    error "eco1: the inverter of $port is fed by [$register getName], not a register's QN"
  }
  return [list $buffer $net $register]
}

# Find the acknowledge net
lassign [port_net cfg_ack] ack_buffer ack_net ack_register
puts "eco1: cfg_ack from [$ack_register getName] through net [$ack_net getName] ([$ack_net getITermCount] pins)"

# Open the routing for changes
# The incremental router must run while cells change, and then routes the nets that they touch.
remove_fillers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Gate each read data bit with the acknowledge
# The AND goes between the bit's inverter and its port buffer, on the buffer's place, and
# detailed placement moves it to the nearest free sites.
set and_master [[ord::get_db] findMaster $::env(ECO1_AND_CELL)]
set added {}
set rewired [dict create [$ack_net getName] 1]
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [port_net cfg_rdata\[$bit\]] buffer data_net register
  set gate [odb::dbInst_create $block $and_master eco1_rdata_and_$bit]
  set gated [odb::dbNet_create $block eco1_rdata_$bit]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $ack_net
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  lappend added $gate $buffer
  dict set rewired [$data_net getName] 1
  dict set rewired [$gated getName] 1
}
puts "eco1: [expr {[llength $added] / 2}] AND gates of $::env(ECO1_AND_CELL) added"

# Place the new gates
# Every cell of release 1.0 is locked, so only the new gates are legalised. Each keeps two free
# sites either side, so that it takes no pin access from the cells that it abuts.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {gate buffer} $added {
  dpl::set_padding_inst $gate 2 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0.0
foreach {gate buffer} $added {
  lassign [$gate getLocation] x y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "eco1: %s at x %.3f um, y %.3f um, %.2f um from %s" [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance [$buffer getName]]
}
puts [format "eco1: farthest gate %.2f um from its port buffer" $farthest]
check_placement -verbose

# Remove the wires of the touched nets
# These are the data nets, the new gated nets and the acknowledge net. Every other net keeps its
# wires, and no other net is cleared for pin access.
set cleared 0
dict for {name flag} $rewired {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco1: [dict size $rewired] nets to route again, $cleared of them with wires removed"

# Route the changes globally
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco1_congestion.rpt
write_db $::env(OUTPUT_DB)
puts "eco1: wrote $::env(OUTPUT_DB)"
