# Rainstorm-BSC ECO round

set_thread_count $::env(ROUTE_THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]

# Every change is made in the database itself (swapMaster, new instances and nets), which the
# timer follows, so the extracted wires of every unchanged net stay in use. The resizer is not
# used, since it stops on a session that holds extracted wires (EST-0104).
# The first round makes every kind of change. Later rounds start from the routed and extracted
# result of the one before and repair only slew, setup by swaps, and hold.
set eco_round $::env(ECO_ROUND)
set first_round [expr {$eco_round == 1}]
set prefix [expr {$first_round ? "eco" : "eco$eco_round"}]

proc read_routed_wires {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_routed_wires
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_corners eco_before_$eco_round
puts "eco_before_$eco_round: [sta::max_slew_violation_count] pins over their slew limit"

# Open the routing for changes
# Cell changes need the incremental router running (signal 11 in the router's callback without
# it); the router then routes again the nets that the changes touch.
remove_fillers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells that this round changes or adds, by name, and other nets whose pins change
set changed {}
set rewired {}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger cell of the same function and flavour, or "" where there is none
# Cell names are FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR; the candidates share the function and flavour,
# and the next one by area is taken. Clock gates are excluded from synthesis and repair, so
# their sizes are allowed here by name.
proc larger_cell {master} {
  if {![regexp {^(.+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$} $master -> function flavour]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 0
  foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x\[0-9p\]+\[a-zA-Z\]*_ASAP7_75t_$flavour\$" $name]} {
      continue
    }
    if {$function eq "ICG"} {
      if {[string match *DC* $name]} {
        continue
      }
    } elseif {[dont_use $name]} {
      continue
    }
    set candidate [get_property $lib_cell area]
    if {$candidate > $area && ($best eq "" || $candidate < $best_area)} {
      set best $name
      set best_area $candidate
    }
  }
  return $best
}

proc upsize {inst_name reason} {
  global block changed
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set larger [larger_cell $master]
  if {$larger eq ""} {
    return 0
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $larger]]} {
    error "eco: $inst_name could not take $larger"
  }
  dict set changed $inst_name "$reason: $master to $larger"
  return 1
}

# A new net for a buffer's output
# Where the buffer will drive an output port, the port's net keeps its name and the driver's side
# is renamed, since the netlist names a port's net after the port. Without that, run 9 wrote
# 63 outputs with two drivers and a loop through their buffers.
proc buffered_net {net name} {
  global block
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port_net [$net getName]
      if {![$net rename ${name}_driver]} {
        error "eco: the net $port_net could not be renamed"
      }
      return [odb::dbNet_create $block $port_net]
    }
  }
  return [odb::dbNet_create $block ${name}_net]
}

# A new buffer between a net's driver and all of its loads (an output port moves with the loads)
proc buffer_after {net_name master name} {
  global block
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffered [buffered_net $net $name]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

# Cut a list of {iterm x y} into count groups of near equal size, halving along the longer side
proc bisect_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect_loads [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# New buffers between a net's driver and its loads, one for each group of at most size loads
# by location, each at its group's centre; returns the new buffers' names. A net that drives an
# output port gets one buffer after its driver instead.
proc split_loads {net_name master name size} {
  global block changed
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set buffer [buffer_after $net_name $master $name]
      lassign [[$net getFirstOutput] getAvgXY] found x y
      place_at $buffer $x $y
      return [list $name]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [expr {int(ceil([llength $loads] / double($size)))}]
  set index 0
  set names {}
  foreach group [bisect_loads $loads $count] {
    incr index
    lappend names ${name}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set buffered [odb::dbNet_create $block ${name}_${index}_net]
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $buffered
      lappend xs $x
      lappend ys $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_at $buffer [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  return $names
}

# A new buffer between an output port and its net, whose other loads stay on the net
proc buffer_port {net_name master name} {
  global block
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffered [buffered_net $net $name]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

# A new buffer ahead of one load pin
proc buffer_before {iterm master name} {
  global block
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc driver_slew {driver_inst} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells $driver_inst] -filter "direction == output"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc worst_sink_slew {driver_inst} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells $driver_inst] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# 0. Tie cells beside the macros they hold
# A tie cell that holds pins of several macros keeps the nearest one, and each other macro gets a
# copy of the cell beside its pins. In run 9 one TIELOx1 held the unused write data of six SRAMs
# (192 pins across the die), and buffering its net gave 2.4 ns of slew at SS after routing.
set ties 0
foreach inst [expr {$first_round ? [$block getInsts] : {}}] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {$net eq "NULL" || $net eq "" || [[$output getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set groups {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        dict lappend groups [[$iterm getInst] getName] $iterm
      }
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set origin [$inst getBBox]
    set nearest ""
    set nearest_distance 0
    dict for {macro iterms} $groups {
      set box [[lindex $iterms 0] getBBox]
      set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $macro
        set nearest_distance $distance
      }
    }
    dict for {macro iterms} $groups {
      if {$macro eq $nearest} {
        continue
      }
      incr ties
      set name ${prefix}_tie_$ties
      dict set rewired [$net getName] 1
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set held [odb::dbNet_create $block ${name}_net]
      set low 0
      set high 0
      set first 1
      foreach iterm $iterms {
        set box [$iterm getBBox]
        if {$first || [$box yMin] < $low} {
          set low [$box yMin]
        }
        if {$first || [$box yMax] > $high} {
          set high [$box yMax]
        }
        set first 0
        $iterm disconnect
        $iterm connect $held
      }
      [$copy findITerm [[$output getMTerm] getName]] connect $held
      # Put the copy just outside the macro's pin edge, level with the middle of its pins.
      set macro_box [[$block findInst $macro] getBBox]
      place_at $copy [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.0]}] [expr {($low + $high) / 2}]
      dict set changed $name "tie copy of [$inst getName] for [llength $iterms] pins of $macro"
    }
  }
}
puts "eco: $ties tie cells added beside macros"

# 1. Slow data nets
# Each pin over the limit less the margin names its net's driver. The driver is upsized where its
# own output is slow. Where the wire makes the slew (the worst load more than twice the driver's
# own slew), or no larger cell is left, the loads are split by location into groups of at most
# ECO_SLEW_GROUP, each with a buffer at its centre. In run 15 two select nets of 84 and 114 mux
# inputs within 26 um read up to 302 ps at their loads behind 71 ps at their driver; the driver
# went up to BUFx24 without effect, and one buffer after it then drove all the loads on the old
# wire (163 pins over the limit after routing).
# A buffered net keeps only its old extracted wire, which no longer describes it, so its driver
# is not judged again; the next round judges the new nets on their own extracted wires.
set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN))}]
set buffered 0
set buffered_drivers {}
for {set round 1} {$round <= 3} {incr round} {
  # A changed cell's nets keep their extracted wires, which stay close to what they will be
  # after the change; they are read again before each measurement.
  read_routed_wires
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    # A tie cell's net holds a constant, and a split one keeps an old wire that no longer fits it.
    if {[llength $driver] == 1
        && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    if {[llength $driver] == 1 && [lsearch -exact $buffered_drivers \
          [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]] < 0} {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] \
        [[sta::sta_to_db_net $net] getName]
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {inst net} $drivers {
    puts [format "eco: slew round %d, %s (%s) drives %s" $round $inst \
      [[[$block findInst $inst] getMaster] getName] $net]
    set wire_bound [expr {[worst_sink_slew $inst] > 2.0 * [driver_slew $inst]}]
    if {$wire_bound || ![upsize $inst "data slew, round $round"]} {
      incr buffered
      set name ${prefix}_slew_$buffered
      set names [split_loads $net $::env(ECO_SLEW_BUFFER) $name $::env(ECO_SLEW_GROUP)]
      lappend buffered_drivers $inst
      foreach buffer $names {
        dict set changed $buffer [format "data slew, round %d: one of %d buffers after %s (%s)" $round \
          [llength $names] $inst [expr {$wire_bound ? "slew made by the wire" : "no larger cell"}]]
      }
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over [format %.0f $slew_limit] ps"
}

# 2. Port buffers
set ports 0
set repeaters 0
foreach bterm [expr {$first_round ? [$block getBTerms] : {}}] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[lsearch -exact {clk_pix clk_cfg} $name] >= 0 || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set bare 0
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    set master [[[$iterm getInst] getMaster] getName]
    if {($direction eq "input" && $io eq "INPUT") || ($direction eq "output" && $io eq "OUTPUT")} {
      if {![string match BUF* $master]} {
        set bare 1
      }
    }
  }
  if {!$bare} {
    continue
  }
  incr ports
  lassign [$bterm getFirstPinLocation] found x y
  set buffer ${prefix}_port_$ports
  # An input's buffer takes every load of the port. An output's buffer drives the port alone,
  # since the register behind it can also feed logic and the next scan cell far from the port
  # (in run 9, scan_out[2] took x_part_q[61]'s logic loads through its buffer: -297 ps).
  if {$direction eq "input"} {
    place_at [buffer_after [$net getName] $::env(ECO_PORT_BUFFER) $buffer] $x $y
  } else {
    set port_buffer [buffer_port [$net getName] $::env(ECO_PORT_BUFFER) $buffer]
    place_at $port_buffer $x $y
    # An output whose register stands far from the port gets repeaters on the way, evenly spaced
    # and at most ECO_PORT_REACH apart. In run 10, scan_out[2]'s buffer stood at the port and its
    # register, a scan flop with the weakest output, drove the wire across the die (0.545 ns at SS).
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    set count [expr {int(ceil($distance / $::env(ECO_PORT_REACH))) - 1}]
    set load [$port_buffer findITerm A]
    for {set k $count} {$k >= 1} {incr k -1} {
      set share [expr {double($k) / ($count + 1)}]
      set repeater [buffer_before $load $::env(ECO_PORT_BUFFER) ${buffer}_rep$k]
      place_at $repeater [expr {int($driver_x + ($x - $driver_x) * $share)}] \
        [expr {int($driver_y + ($y - $driver_y) * $share)}]
      dict set changed ${buffer}_rep$k [format "repeater %d of %d for output %s, %.0f um from its register" \
        $k $count $name $distance]
      set load [$repeater findITerm A]
      incr repeaters
    }
  }
  dict set changed $buffer "port buffer for $direction $name"
}
puts "eco: $ports port buffers, $repeaters repeaters on outputs"
read_routed_wires
report_corners eco_after_sizes_$eco_round
puts "eco_after_sizes_$eco_round: [sta::max_slew_violation_count] pins over their slew limit"

# 3. Flavour swaps on the setup paths
# Each LVT or RVT cell on the data part of a path that misses setup at SS becomes its SLVT twin,
# which has the same footprint and pins, so no wire changes. Rounds go on until setup is met, no
# path has a cell left to swap, or ten rounds have run (a dry run on run 8's routed database
# still found 12 cells to swap in its fourth and last round).
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc sequential {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
              -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)]
  if {[llength $ends] == 0} {
    break
  }
  set twins {}
  foreach end $ends {
    set cells {}
    # The timer lists a path from its endpoint back to its start, through the launching clock's
    # tree to the clock port. Read in that order, run 10's ECO took the launching tree's buffers
    # for the data part and swapped 78 clock buffers and no data cell, which moved the clock
    # arrivals by up to 62 ps (skew 67 to 95 ps at SS). So the list is put in launch order, the
    # endpoint, on the capturing register, is left out, and no cell that drives a clock net
    # is taken.
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
      set pins [lreverse $pins]
    }
    if {[get_full_name [lindex $pins end]] ne [get_full_name [$end pin]]} {
      error "eco: the path to [get_full_name [$end pin]] does not end on its endpoint"
    }
    foreach pin [lrange $pins 0 end-1] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential [[$inst getMaster] getName]]} {
        # The data part starts after the last register or clock gate on the path.
        set cells {}
        continue
      }
      if {[drives_clock $inst]} {
        continue
      }
      if {[lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
      }
    }
    foreach name $cells {
      set master [[[$block findInst $name] getMaster] getName]
      if {[regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]
          && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
        dict set twins $name ${stem}SL
      }
    }
  }
  if {[dict size $twins] == 0} {
    break
  }
  dict for {name twin} $twins {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin_master [[ord::get_db] findMaster $twin]
    # The kit's twins share their pin shapes, so a swap keeps its wires. A twin that did not
    # would have its nets routed again.
    if {[pin_shapes $master] ne [pin_shapes $twin_master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set rewired [[$iterm getNet] getName] 1
        }
      }
    }
    if {![$inst swapMaster $twin_master]} {
      error "eco: $name could not take $twin"
    }
    incr swapped
  }
  puts "eco: swap round $round, [llength $ends] endpoints miss setup, [dict size $twins] cells to SLVT"
}
report_corners eco_after_swap_$eco_round
puts "eco: $swapped cells swapped to SLVT"

# 4. Hold buffers
read_routed_wires
# Each endpoint within the hold margin at either corner, and with setup slack to spare at SS, gets
# buffers ahead of its data pin up to the margin. One buffer gives about 10 ps at FF. Endpoints
# that met hold by less than the margin are taken too: in run 10 the ECO took only misses, and
# three endpoints that had met hold by a few ps missed it by up to 3.4 ps once every net was
# routed again.
set misses {}
foreach corner {FF SS} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
    set pin [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
}
puts "eco: [dict size $misses] endpoints within $::env(HOLD_MARGIN) ps of missing hold"
set inserted 0
set skipped 0
set plan {}
dict for {name slack} $misses {
  set pin [get_pins $name]
  set setup [sta::time_sta_ui [[find_timing_paths -to $pin -path_delay max -corner SS] slack]]
  set count [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_BUFFER_DELAY)))}]
  if {$setup < $count * 2 * $::env(ECO_HOLD_BUFFER_DELAY) + 20} {
    puts [format "eco: %s has hold slack %.1f ps, under the margin, and setup slack %.1f ps is too small for a buffer" \
      $name $slack $setup]
    incr skipped
    continue
  }
  dict set plan $name $count
}
dict for {name count} $plan {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    incr inserted
    place_at [buffer_before $iterm $::env(ECO_HOLD_BUFFER) ${prefix}_hold_$inserted] $x $y
    dict set changed ${prefix}_hold_$inserted "hold buffer for $name"
  }
}
read_routed_wires
puts "eco: $inserted hold buffers inserted, $skipped endpoints left"
# The plan stops here, since the split clock nets below have no wires until they are routed.
report_corners eco_planned_$eco_round

# 5. Clock nets that are slow at TT
# In run 7 these were leaf buffers whose six to eight registers lie up to 135 um apart, so the
# slew comes from the wire and a larger buffer does not cure it. Each such net's sinks are cut
# along the net's longer side into groups of equal count, as many as make each group span about
# ECO_CLOCK_SPAN at most (two at least); the driver keeps the group nearest to it, and each other
# group gets a copy of the driver at its centre, fed from the driver's own input net, so that all
# groups keep about the same clock arrival; the driver itself moves to the centre of its group.
# In run 10 a cut into two halves left two of seven such nets over the limit: one whose halves
# still spanned too much wire, and one whose driver stood away from all of its sinks. A clock gate, which has no such copy, is upsized instead. This comes
# last: the new nets have no extracted wires until they are routed, so their registers would look
# early to the hold repair above.
proc sink_pins {driver_inst} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_cells $driver_inst] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend sinks $load
    }
  }
  return $sinks
}

proc split_clock_net {driver_name clone_prefix} {
  global block
  set driver [$block findInst $driver_name]
  set input_net [[$driver findITerm A] getNet]
  set output_net [[$driver findITerm Y] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] < 2} {
    return {}
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set span [expr {max($span_x, $span_y) / 1000.0}]
  # Groups along the longer side, each spanning at most about ECO_CLOCK_SPAN
  set groups [expr {min([llength $sinks], max(2, int(ceil($span / $::env(ECO_CLOCK_SPAN)))))}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {$g * [llength $sinks] / $groups}]
    set last [expr {($g + 1) * [llength $sinks] / $groups - 1}]
    set part [lrange $sinks $first $last]
    set cx 0
    set cy 0
    foreach sink $part {
      set cx [expr {$cx + [lindex $sink 1]}]
      set cy [expr {$cy + [lindex $sink 2]}]
    }
    lappend parts [list $part [expr {$cx / [llength $part]}] [expr {$cy / [llength $part]}]]
  }
  # The driver keeps the group nearest to it, and each other group gets a copy at its centre
  lassign [[$driver findITerm A] getAvgXY] found dx dy
  set nearest 0
  set nearest_distance 1e18
  for {set g 0} {$g < $groups} {incr g} {
    lassign [lindex $parts $g] part cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $nearest_distance} {
      set nearest $g
      set nearest_distance $distance
    }
  }
  # The driver moves to the centre of the group that it keeps: in run 10 three such nets held
  # their sinks within 5 to 13 um and still read over 60 ps at TT, since the driver stood away
  # from all of them.
  lassign [lindex $parts $nearest] part cx cy
  $driver setLocation $cx $cy
  $driver setPlacementStatus PLACED
  set clones {}
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $nearest} {
      continue
    }
    lassign [lindex $parts $g] part cx cy
    set clone_name ${clone_prefix}_[llength $clones]
    set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
    set clone_net [odb::dbNet_create $block ${clone_name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    lappend clones [list $clone_name [llength $part] [format %.0f $span]]
  }
  return $clones
}

# The list describes the routed database of the stage's input, so only the first round reads it.
set targets {}
if {$first_round} {
  set fp [open $::env(CLOCK_DRIVERS)]
  while {[gets $fp line] >= 0} {
    lassign $line inst master slew_tt
    dict set targets $inst [list $slew_tt [expr {[worst_sink_slew $inst] * $::env(ECO_CLOCK_SLEW) / $slew_tt}]]
  }
  close $fp
}
set split 0
set clones 0
dict for {inst target} $targets {
  lassign $target slew_tt slew_ss
  if {$::env(ECO_CLOCK_SPLIT) && [string match BUF* [get_property [get_cells $inst] ref_name]]} {
    incr split
    set copies [split_clock_net $inst ${prefix}_clock_$split]
    foreach copy $copies {
      lassign $copy clone moved span
      incr clones
      dict set changed $clone "clock slew [format %.1f $slew_tt] ps at TT: copy of $inst for $moved of its sinks over $span um"
    }
    dict set changed $inst "clock slew [format %.1f $slew_tt] ps at TT: moved to the centre of its sinks, shared with [llength $copies] copies"
  } else {
    upsize $inst "clock slew [format %.1f $slew_tt] ps at TT"
  }
}
puts "eco: [dict size $targets] clock drivers slow at TT, $split split with $clones copies"

# Keep the list of changes
set out [open $::env(REPORT_DIR)/eco_changes_$eco_round.txt w]
dict for {name reason} $changed {
  puts $out "$name $reason"
}
close $out
puts "eco: [dict size $changed] cells changed or added, listed in eco_changes_$eco_round.txt"
if {[dict size $changed] == 0 && [dict size $rewired] == 0 && $swapped == 0} {
  puts "eco: round $eco_round changes nothing"
  exit
}

# Place the changed cells
# Old cells are locked, so only the new, resized and moved cells go into free sites. Each keeps
# two free sites either side, since a cell that abuts an unchanged flop can take the access
# points of its pins.
set moving {}
dict for {name reason} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  dict set moving $inst 1
  dpl::set_padding_inst $inst 2 2
}
set locked {}
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && [dict exists $moving $inst]} {
    # Free a resized tree cell for this legalisation only, and report how far it moves
    $inst setPlacementStatus PLACED
    lappend released [list $inst {*}[$inst getLocation]]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0.0
foreach cell $released {
  lassign $cell inst x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / 1000.0)}]
  $inst setPlacementStatus FIRM
}
puts [format "eco: %d resized tree cells legalised, farthest move %.2f um" [llength $released] $farthest]
report_corners eco_placed_$eco_round

# Remove the wires of every net whose pins changed or moved
# These are the nets of the changed cells and the nets that lost pins to them. Every other net
# keeps its wires, and the router routes these from new guides.
dict for {inst flag} $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] 1
    }
  }
}
set unrouted 0
dict for {name flag} $rewired {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the net $name to route again is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [dict size $rewired] nets to route again, $unrouted of them with wires removed"

# Route the changes globally
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion_$eco_round.rpt
write_db $::env(PLACED_DB)
puts "eco: wrote $::env(PLACED_DB)"
