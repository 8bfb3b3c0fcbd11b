# Rainstorm-BSC clock tree

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Lift the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them far from the registers.
# Their pins join the register tree after it is built, ahead of the registers in the skew window.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins lifted"

# Every tree cell goes to a free site when it is placed, and stays there (flow/tree_place.tcl)
source $::env(FLOW_DIR)/tree_place.tcl
tree_place::init

# Split the large clock gates
source $::env(FLOW_DIR)/split_gates.tcl
split_gates::run
tree_place::report "clock gates"
detailed_placement

# Build the tree
# The tree reaches the clock gates and the few ungated registers only. Below each gate its own
# registers hang on the gate's output with no buffer, so every gated branch has the same depth, and
# the gates are sized afterwards to even out what remains (flow/balance_tree.tcl).
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets {clk_pix clk_cfg} \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -repair_clock_nets

# List the tree cells with their places
proc tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && [$output getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
      lappend cells [list $inst {*}[$inst getLocation]]
    }
  }
  return $cells
}

# Legalise and report how far the tree cells moved
proc legalise_tree {label} {
  set cells [tree_cells]
  detailed_placement
  set moved 0
  set farthest 0.0
  set farthest_name ""
  foreach cell $cells {
    lassign $cell inst x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
    if {$distance > 0} {
      incr moved
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  puts [format "cts: %s legalisation: %d tree cells, %d moved, farthest %.2f um (%s)" \
    $label [llength $cells] $moved $farthest $farthest_name]
  if {$farthest > $::env(CLOCK_MOVE_MAX)} {
    puts [format "cts: a tree cell moved %.2f um in the %s legalisation, more than %.1f um" \
      $farthest $label $::env(CLOCK_MOVE_MAX)]
  }
}

# Put the built tree's cells on free sites, and legalise the logic around them, before the tree
# is timed, so that the balancing sees the tree's final places
foreach cell [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [tree_cells]] {
  lassign $cell inst x y
  if {![tree_place::fixed_status $inst]} {
    tree_place::place $inst $x $y
  }
}
tree_place::report "tree buffers"
legalise_tree first

# Time the tree
# The port budgets count from the mean clock arrival, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Balance the gated branches
source $::env(FLOW_DIR)/balance_tree.tcl
balance_tree::run

# Measure the register arrivals at SS
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_pix SS]} {
    return ""
  }
  return [expr {[dict get $times clk_pix SS] * 1e12}]
}
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "cts: %d registers on clk_pix, arrival %.1f to %.1f ps, mean %.1f ps at SS" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

# Collect the ungated tree nets
# Every net of the clk_pix tree ahead of the clock gates is a candidate, the balancing delay
# chains included, since they offer a spread of arrivals.
set candidates {}
set queue [list [$block findNet clk_pix]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set time [arrival [sta::find_pin [$driver getName]]]
    if {$time ne ""} {
      lappend candidates [list $net $driver $time]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getType] eq "CORE" && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "cts: [llength $candidates] ungated tree nets under clk_pix"

# Drive each SRAM clock pin from a buffer of its own
# The buffer hangs on the tree net within reach whose arrival, plus the buffer's delay, comes
# nearest the target, and is placed beside that net's driver. The target is a set lead ahead of
# the mean register arrival, so the clock covers most of the macro hold time, but no more than
# MACRO_CLOCK_SPAN ahead of the latest register, so the pins stay inside the skew window. The
# first pick assumes MACRO_CLOCK_BUFFER_DELAY; the second takes each buffer's timed delay, and a pin
# still early after that gets small buffers ahead of its own.
set latest [tcl::mathfunc::max {*}$arrivals]
set target [expr {max($mean - $::env(MACRO_CLOCK_LEAD), $latest - $::env(MACRO_CLOCK_SPAN))}]
puts [format "cts: SRAM clock target %.1f ps at SS" $target]

# Each pin's own target is later by MACRO_CLOCK_WIRE_ALLOWANCE for each um between its buffer
# and the pin. The placement estimate of that wire's delay was too high: from the tree stage to
# the final layout of run 14, the SRAM clock pins came 40 to 79 ps earlier while the registers
# came 44.8 ps earlier on average, and the difference grew by 0.39 ps for each um of the
# buffer's output wire (8 to 93 um; within 8 ps of that line for all nine).
proc pin_target {target x y pin_x pin_y} {
  return [expr {$target + $::env(MACRO_CLOCK_WIRE_ALLOWANCE) * (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
}

proc buffer_target {target buffer pin} {
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  lassign [$pin getAvgXY] found pin_x pin_y
  return [pin_target $target $x $y $pin_x $pin_y]
}

proc pick_net {x y delay target candidates} {
  set best ""
  set best_error 1e12
  foreach candidate $candidates {
    lassign $candidate net driver time
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    if {$distance > $::env(MACRO_CLOCK_REACH)} {
      continue
    }
    set error [expr {abs($time + $delay - [pin_target $target $driver_x $driver_y $x $y])}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc hang_buffer {buffer candidate} {
  dict set ::macro_clock_hung [$buffer getName] $candidate
  lassign $candidate net driver time
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [$driver getAvgXY] found driver_x driver_y
  tree_place::place_centre $buffer $driver_x $driver_y
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_buffers {}
foreach pin $macro_pins {
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set best [pick_net $x $y $::env(MACRO_CLOCK_BUFFER_DELAY) $target $candidates]
  if {$best eq ""} {
    error "cts: no clk_pix tree net within $::env(MACRO_CLOCK_REACH) um of $macro"
  }

  # Insert the buffer
  set name [string map {. _} [regsub {\.u_macro$} $macro {}]]_clock_buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_out]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  hang_buffer $buffer $best
  lappend macro_buffers [list $pin $buffer $x $y]
}

# Pick again with each buffer's own delay
# The delay follows the buffer to its new driver, so the pick is repeated with each new delay.
# Each pick is timed, and the buffer ends on the best one timed. A late pin counts its lateness
# and an early one a quarter of its lead, since padding below can delay a pin but nothing can
# make it earlier. In run 14's first build the last pick of three was kept untimed, and four
# SRAM clock pins came out 39 to 57 ps after the target, up to 7 ps after the latest register.
proc pick_error {time target} {
  return [expr {$time > $target ? $time - $target : ($target - $time) / 4.0}]
}
set macro_clock_best {}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $macro_buffers {
    lassign $entry pin buffer x y
    set name [$buffer getName]
    set driver_time [arrival [sta::find_pin $name/A]]
    set time [arrival [sta::find_pin [[$pin getInst] getName]/clk]]
    set error [pick_error $time [buffer_target $target $buffer $pin]]
    if {![dict exists $macro_clock_best $name] || $error < [lindex [dict get $macro_clock_best $name] 1]} {
      dict set macro_clock_best $name [list [dict get $macro_clock_hung $name] $error]
    }
    if {$round < 4} {
      hang_buffer $buffer [pick_net $x $y [expr {$time - $driver_time}] $target $candidates]
    }
  }
}
foreach entry $macro_buffers {
  lassign $entry pin buffer x y
  hang_buffer $buffer [lindex [dict get $macro_clock_best [$buffer getName]] 0]
}

# Pad the pins that are still early
estimate_parasitics -placement
sta::worst_slack_cmd max
# The pads are added one at a time and timed, since a pad's delay depends on its place; in run
# 14 two pads counted at 18 ps each left u_raw_sram3 11 ps early, and the tree's skew at 60.1 ps.
foreach entry $macro_buffers {
  lassign $entry pin buffer x y
  set macro [[$pin getInst] getName]
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set count 0
  set pin_target [buffer_target $target $buffer $pin]
  while {$count < 8} {
    set time [arrival [sta::find_pin $macro/clk]]
    if {$pin_target - $time < $::env(CLOCK_PAD_TOLERANCE)} {
      break
    }
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins [sta::find_pin [$buffer getName]/A] \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
      -buffer_name [$buffer getName]_pad -net_name [$buffer getName]_pad_net
    tree_place::place_centre [[[[$buffer findITerm A] getNet] getFirstOutput] getInst] $buffer_x $buffer_y
    incr count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "cts: %s/clk through %s from %s with %d pad buffers, %.1f ps against %.1f ps at SS" \
    $macro [$buffer getName] [[[$buffer findITerm A] getNet] getName] $count \
    [arrival [sta::find_pin $macro/clk]] $pin_target]
}
foreach net [$block getNets] {
  if {[string match *_clock_buffer_pad_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
tree_place::report "SRAM clock buffers"

# Legalise the tree buffers
# Each tree cell's move in this legalisation is reported, and every tree cell is then fixed, so
# that no later legalisation moves it.
legalise_tree final
foreach cell [tree_cells] {
  [lindex $cell 0] setPlacementStatus FIRM
}
puts "cts: every tree cell fixed from here"

write_db $::env(OUTPUT_DB)
puts "cts: wrote $::env(OUTPUT_DB)"
