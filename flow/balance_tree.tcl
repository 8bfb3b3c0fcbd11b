# Rainstorm-BSC clock balancing after the tree is built
#
# The registers are grouped by the clock gate in front of them (or, where no gate is, by the net
# that clocks them). The gates are first sized towards the median of the groups' latest arrivals,
# and each group that still ends more than CLOCK_PAD_WINDOW ahead of the tree's latest register
# then gets a chain of buffers, up to that point. A gate's enable timing does not change, since
# the gate and its registers move together.
#
# Where a gate drives only registers, its chain goes after the gate, between the gate's output
# and its registers, and ends in CLOCK_PAD_DRIVER, which then drives the registers. Run 13 put
# every chain ahead of its gate: its 1,673 padding buffers toggled while the gates were closed and
# took 3.04 mW of the 4.42 mW that the clock network drew between frames (idle 18.8% of full load
# against 15%), and the gates that stayed small to keep their groups late drove up to 24
# registers with up to 83 ps of slew at TT after routing. A gate also steps stronger, whatever
# its lateness, while the estimated slew at its registers exceeds CLOCK_GATE_SLEW at SS; in run 13
# no gate below 70 ps on placement estimates read more than 55 ps at TT after routing.

namespace eval balance_tree {
  variable block [ord::get_db_block]
  variable clock_pins {}

  # Arrival of the rising clk_pix edge at a pin at SS, in ps, or "" where clk_pix does not reach
  proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_pix SS]} {
      return ""
    }
    return [expr {[dict get $times clk_pix SS] * 1e12}]
  }

  proc driver {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        return $other
      }
    }
    return ""
  }

  # True where every pin is a register clock pin
  proc registers_only {pins} {
    variable clock_pins
    foreach pin $pins {
      if {![dict exists $clock_pins [get_full_name $pin]]} {
        return 0
      }
    }
    return 1
  }

  # Group every clk_pix register clock pin by the pin where its group is entered. At the gate
  # level a group is a clock gate's whole subtree, entered at the gate's clock pin. At the leaf
  # level it is the registers of one leaf buffer, entered at that buffer's input, or those
  # that a gate drives directly. Registers that neither fits are entered at their own pins. Returns a dict from group name to
  # {entry pins} {register arrivals}.
  proc groups {level} {
    variable clock_pins
    set result [dict create]
    set clock_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      dict set clock_pins [get_full_name $pin] 1
    }
    foreach pin [sta::all_registers -clock_pins] {
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }

      # Find the leaf buffer
      set leaf ""
      set net [get_nets -of_objects $pin]
      set out [driver $pin]
      if {$out ne ""} {
        set input [get_pins -of_objects [$out instance] -filter "direction == input"]
        if {[llength $input] == 1 && [registers_only [get_pins -of_objects $net -filter "direction == input"]]} {
          set leaf [list "buffer [get_full_name [$out instance]]" $input]
        }
      }

      # Find the clock gate
      set gate ""
      set direct 0
      set current $pin
      while {1} {
        set out [driver $current]
        if {$out eq ""} {
          break
        }
        set inst [$out instance]
        if {[string match ICG* [get_property $inst ref_name]]} {
          set gate [list [get_full_name $inst] [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]]
          set direct [expr {$current eq $pin}]
          break
        }
        set input [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $input] != 1} {
          break
        }
        set current $input
      }

      if {$level eq "gate" && $gate ne ""} {
        lassign $gate key entry
      } elseif {$leaf ne ""} {
        lassign $leaf key entry
      } elseif {$gate ne "" && $direct} {
        lassign $gate key entry
      } else {
        set key "net [get_full_name $net]"
        set entry $pin
      }
      if {![dict exists $result $key]} {
        dict set result $key [list {} {}]
      }
      lassign [dict get $result $key] entries times
      if {[lsearch -exact $entries $entry] < 0} {
        lappend entries $entry
      }
      lappend times $time
      dict set result $key [list $entries $times]
    }
    return $result
  }

  # Worst estimated slew, in ps (the kit's time unit), at the pins that a gate's output drives
  proc sink_slew {inst} {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == GCLK"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }

  # The register clock pins behind a clock gate's output, where the gate drives registers only,
  # else an empty list
  proc gated_loads {key} {
    set inst [get_cells -quiet $key]
    if {[llength $inst] != 1 || ![string match ICG* [get_property $inst ref_name]]} {
      return {}
    }
    set output [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 0 || ![registers_only $loads]} {
      return {}
    }
    return $loads
  }

  proc summary {label groups} {
    set all {}
    dict for {key value} $groups {
      lappend all {*}[lindex $value 1]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "balance: %s: %d groups, %d registers, %.1f to %.1f ps at SS, spread %.1f ps" \
      $label [dict size $groups] [llength $all] $low $high [expr {$high - $low}]]
    return $high
  }

  # Step each clock gate along the ladder of CLOCK_GATE_LADDER, weaker where its registers end
  # early and stronger where they end late, towards the median of the groups' latest registers.
  # A step changes the gate's delay by its own drive, so the registers move with no cell added.
  proc size_gates {} {
    variable block
    set ladder $::env(CLOCK_GATE_LADDER)
    set tolerance $::env(CLOCK_PAD_TOLERANCE)
    for {set round 1} {$round <= $::env(CLOCK_GATE_SIZE_ROUNDS)} {incr round} {
      set groups [groups gate]
      set lates {}
      dict for {key value} $groups {
        lappend lates [tcl::mathfunc::max {*}[lindex $value 1]]
      }
      set lates [lsort -real $lates]
      set target [lindex $lates [expr {[llength $lates] / 2}]]
      set weaker 0
      set stronger 0
      set for_slew 0
      dict for {key value} $groups {
        set inst [$block findInst $key]
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set late [tcl::mathfunc::max {*}[lindex $value 1]]
        set step [lsearch -exact $ladder [[$inst getMaster] getName]]
        if {$step < 0} {
          continue
        }
        # Never go below the size that the gate's register count asks for, to keep its slew
        set floor [lsearch -exact $ladder [[split_gates::master_for [llength [lindex $value 1]] \
          [split_gates::masters]] getName]]
        set slew [sink_slew $inst]
        if {$slew > $::env(CLOCK_GATE_SLEW) && $step < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
          tree_place::refit $inst
          incr stronger
          incr for_slew
        } elseif {$late < $target - $tolerance && $step > max(0, $floor)
            && $slew < $::env(CLOCK_GATE_SLEW) / 2.0} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
          tree_place::refit $inst
          incr weaker
        } elseif {$late > $target + $tolerance && $step < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
          tree_place::refit $inst
          incr stronger
        }
      }
      puts [format "balance: gate sizing round %d: target %.1f ps, %d gates weaker, %d stronger (%d for slew over %s ps)" \
        $round $target $weaker $stronger $for_slew $::env(CLOCK_GATE_SLEW)]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      if {$weaker + $stronger == 0} {
        break
      }
    }
    summary "after gate sizing" [groups gate]
  }

  proc run {} {
    variable block
    set buffer $::env(CLOCK_PAD_BUFFER)
    set tolerance $::env(CLOCK_PAD_TOLERANCE)
    summary "before gate sizing" [groups gate]
    size_gates
    set groups [groups gate]
    set target [expr {[summary "before" $groups] - $::env(CLOCK_PAD_WINDOW)}]
    # Pad whole gate subtrees in the first round and single leaf buffers after it. The first
    # round stops short of the target, and the later ones add a buffer where over three
    # quarters of one is still missing. The delay of one buffer is refined from each round.
    set step 17.5
    set added 0
    set counter 0
    for {set round 1} {$round <= $::env(CLOCK_PAD_ROUNDS)} {incr round} {
      if {$round > 1} {
        set groups [groups leaf]
      }
      set planned [dict create]
      dict for {key value} $groups {
        lassign $value entries times
        set late [tcl::mathfunc::max {*}$times]
        set reach [expr {$round == 1 ? 0.0 : $step / 4.0}]
        set count [expr {int(floor(($target - $late + $reach) / $step))}]
        if {$target - $late > $tolerance && $count > 0} {
          dict set planned $key [list $count $late]
        }
      }
      if {[dict size $planned] == 0} {
        break
      }
      set round_buffers 0
      set round_gated 0
      dict for {key plan} $planned {
        lassign $plan count late
        set entries [lindex [dict get $groups $key] 0]
        set loads [expr {$round == 1 ? [gated_loads $key] : {}}]
        set cells [lrepeat $count $buffer]
        if {[llength $loads]} {
          # After the gate: each buffer goes in front of the registers, so the last one drives them
          # from their centre. Run 14 placed the chain at the gate, and three drivers of 24
          # registers sat at one end of a 34 um row (up to 72 ps of clock slew at TT).
          set entries $loads
          lset cells end $::env(CLOCK_PAD_DRIVER)
          incr round_gated
          set xs {}
          set ys {}
          foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            lappend xs $load_x
            lappend ys $load_y
          }
          set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
          set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        } else {
          lassign [[sta::sta_to_db_pin [lindex $entries 0]] getAvgXY] found x y
        }
        # Each buffer of a chain takes the free site nearest the point, so that no legalisation
        # moves it after it has been timed (flow/tree_place.tcl).
        foreach cell $cells {
          incr counter
          set name clkpad_${counter}
          insert_buffer -buffer_cell $cell -load_pins $entries \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
          # The new buffer drives the entry pins; it goes to the free site nearest the point
          set new [[[sta::sta_to_db_pin [lindex $entries 0]] getNet] getFirstOutput]
          tree_place::place_centre [$new getInst] $x $y
          incr round_buffers
        }
      }
      incr added $round_buffers
      tree_place::report "padding round $round"
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set groups [groups [expr {$round == 1 ? "gate" : "leaf"}]]
      # Refine the step from the planned groups' movement
      set moved 0.0
      set moved_buffers 0
      dict for {key plan} $planned {
        lassign $plan count late
        if {[dict exists $groups $key]} {
          set now [tcl::mathfunc::max {*}[lindex [dict get $groups $key] 1]]
          set moved [expr {$moved + $now - $late}]
          incr moved_buffers $count
        }
      }
      if {$moved_buffers > 0} {
        set step [expr {max(5.0, $moved / $moved_buffers)}]
      }
      puts [format "balance: round %d: %d groups padded with %d buffers (%d groups after their gates), %.1f ps a buffer" \
        $round [dict size $planned] $round_buffers $round_gated $step]
      summary "round $round" $groups
    }
    # Mark the new nets as clock nets for the router
    # insert_buffer appends a number to the net name that it is given (clkpad_643_net2183), so
    # the pattern ends in a wildcard; up to run 12 it ended in _net and matched none of them.
    foreach net [$block getNets] {
      if {[string match clkpad_*_net* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    puts "balance: $added buffers in all"
  }
}
