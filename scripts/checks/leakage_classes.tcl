# Rainstorm-BSC standard cells by class, for the leakage check
# Lists every placed core cell of a database with its master and class: clock network (a cell
# with an output in the propagated clock network of the func mode), flop (a sequential cell that
# is not in the clock network) or other. Physical-only cells and the SRAM macros are listed apart.

set corner TT
source scripts/read_corner_libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The clock network is found with the timing, so the timing is brought up first.
sta::worst_slack -max

set out [open $::env(CLASS_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "$name [$master getName] macro"
    continue
  }
  if {![$inst isPlaced]} {
    error "leakage_classes: $name is not placed"
  }
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    puts $out "$name [$master getName] physical"
    continue
  }
  set class other
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set class clock
      break
    }
  }
  $pins finish
  if {$class eq "other" && [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    set class flop
  }
  puts $out "$name [$master getName] $class"
}
close $out
puts "leakage_classes: wrote $::env(CLASS_LIST)"
