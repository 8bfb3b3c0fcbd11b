# Rainstorm-BSC final database and layout views

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Check the layout
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted signal nets have no wire"
}

# Check that no net takes a port's name apart from the port's own net
# The written netlist would merge such a net into the port and give the port a second driver.
set stray {}
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    lappend stray [$bterm getName]
  }
}
if {[llength $stray]} {
  error "finish: [llength $stray] nets carry a port's name but are not its net: [lrange $stray 0 4]"
}

# Count cells without fill, taps and decap
set cells 0
set cell_area 0.0
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "finish: %d placed standard cells, %.1f um2" $cells $cell_area]

# Write the database and the DEF
# Both are written ahead of any extraction, which would drop the router's patches.
write_db $::env(FINAL_DIR)/rainstorm_bsc.odb
write_def $::env(FINAL_DIR)/rainstorm_bsc.def
puts "finish: wrote $::env(FINAL_DIR)/rainstorm_bsc.odb and rainstorm_bsc.def"

# Write the netlists
# The plain netlist leaves out fill and taps, which have no logic. The physical one keeps every
# cell and the supply connections for layout versus schematic checks at the level above.
write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_DIR)/rainstorm_bsc.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/rainstorm_bsc_physical.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rainstorm_bsc.lef
puts "finish: wrote the netlists and the abstract to $::env(VIEWS_DIR)"
