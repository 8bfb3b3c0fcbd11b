# Release 1.2 threshold-voltage swap

set started [clock seconds]
set mode $::env(MODE)
set search $::env(SEARCH)
set guard $::env(GUARD_PS)
set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN))}]
set max_rounds $::env(SWAP_ROUNDS)
set max_mends $::env(SWAP_MEND_ROUNDS)
set share $::env(SWAP_SHARE)
set margin $::env(SWAP_MARGIN)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc log {message} {
  global started
  puts [format "vt_swap: \[%4d s\] %s" [expr {[clock seconds] - $started}] $message]
}

# Read the mode at both corners, with the clock gate arc mended as sign-off does (T1)
set corner_list {SS FF}
source scripts/read_corner_libraries.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
# Read the wires again after every set of swaps
# The timer drops the parasitics of a swapped cell's nets: a session that went on timing without
# them read -894 ps where the wires read again gave -31.5 ps. One read without a corner gives the
# fast corner other parasitics (hold 6.6 ps at FF against sign-off's 9.4), so each corner reads
# its own.
proc read_routed_wires {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_routed_wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
log "read $::env(INPUT_DB) in $mode at SS and FF"

# Leakage of each cell at SS, the mean of its state values (scripts/checks/leakage.py --table)
set leakage {}
set table [open $::env(LEAKAGE_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line cell ss tt ff
  dict set leakage $cell $ss
}
close $table

# Timing checks of the guard band, each as {delay corner}
set checks {{max SS} {min FF} {min SS}}

# Endpoints under the guard band, as {delay corner pin} -> {slack cells}
# The cells of each path (in the database's names, the endpoint's cell first) are read at once,
# since the timer's paths last only until its next search.
proc endpoints_under {limit {with_cells 0}} {
  global checks
  set found {}
  foreach check $checks {
    lassign $check delay corner
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $limit] {
      set cells {}
      if {$with_cells} {
        set cells [list [[[sta::sta_to_db_pin [$path pin]] getInst] getName]]
        foreach pin [[$path path] pins] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && $iterm ne ""} {
            set name [[$iterm getInst] getName]
            if {[lsearch -exact $cells $name] < 0} {
              lappend cells $name
            }
          }
        }
      }
      dict set found [list $delay $corner [get_full_name [$path pin]]] \
        [list [sta::time_sta_ui [$path slack]] $cells]
    }
  }
  return $found
}

proc worst_slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF] [sta::worst_slack -min -scene SS]]
}

# Paths to and from the SRAMs, whose view is typical only, reported apart
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
proc sram_slacks {} {
  global srams
  set cells [get_cells $srams]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set result {}
  foreach {delay corner} {max SS min FF min SS} {
    foreach {label selection} [list to [list -to $inputs] from [list -from $cells]] {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$selection]
      set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      lappend result "[expr {$delay eq "max" ? "setup" : "hold"}] $corner $label $slack"
    }
  }
  return [join $result ", "]
}

# Standard-cell leakage at SS from the table, for the log
proc leakage_total {} {
  global block leakage
  set total 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $leakage $name]} {
      set total [expr {$total + [dict get $leakage $name]}]
    }
  }
  return $total
}

set slew_violations_before [sta::max_slew_violation_count]
set cap_violations_before [sta::max_capacitance_violation_count]
log "before: [worst_slacks]"
log "before: SRAM paths [sram_slacks]"
log [format "before: standard-cell leakage %.2f uW at SS (table), %d slew and %d capacitance violations" \
  [leakage_total] $slew_violations_before $cap_violations_before]

# The guard of each endpoint: the lower of its slack before any swap and GUARD_PS
set baseline {}
dict for {key value} [endpoints_under $guard] {
  dict set baseline $key [lindex $value 0]
}
log "[dict size $baseline] endpoints start under the $guard ps guard"
proc guard_of {key} {
  global baseline guard
  return [expr {[dict exists $baseline $key] ? min([dict get $baseline $key], $guard) : $guard}]
}

# Cells of the clock network and the original master of every candidate
proc in_clock_network {sta_inst} {
  set pins [$sta_inst pin_iterator]
  set clock 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  $pins finish
  return $clock
}
proc next_flavour {master} {
  if {[regexp {^(.+_ASAP7_75t_)SL$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.+_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}R
  }
  return ""
}
# Slower by about 18% from SLVT to LVT and 25% from LVT to RVT at the same size
proc slowdown {master} {
  return [expr {[string match *_SL $master] ? 0.18 : 0.25}]
}
proc sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $master]
}

set original {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[in_clock_network $sta_inst]} {
    incr clock_cells
    continue
  }
  dict set original [$inst getName] [$master getName]
}
log "[dict size $original] cells may swap, $clock_cells clock network cells keep theirs"

# Swaps, as instance -> master
# The timer's replace_cell swaps the master in the database too, and keeps the timing graph in step.
proc swap {name master} {
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    error "vt_swap: no library has $master for $name"
  }
  replace_cell [get_cells $name] $lib_cell
  if {[current_master $name] ne $master} {
    error "vt_swap: $name could not take $master"
  }
}
proc current_master {name} {
  global block
  return [[[$block findInst $name] getMaster] getName]
}

set applied 0
if {$::env(SWAPS_IN) ne ""} {
  set input [open $::env(SWAPS_IN)]
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    # Split on spaces, since a list read would drop the escapes in the database's names
    lassign [regexp -inline -all {\S+} $line] name from to
    if {![dict exists $original $name] || [dict get $original $name] ne $from} {
      error "vt_swap: the listed swap of $name from $from does not fit the database"
    }
    swap $name $to
    incr applied
  }
  close $input
  read_routed_wires
  log "applied $applied listed swaps: [worst_slacks]"
}

# Estimated loss of a swap: the cell's delay at the worst corner times its slowdown
proc worst_arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
  }
  return $worst
}

# One candidate: {name to saved_uW loss_ps rank}, or "" where its slack leaves no room
proc candidate {name} {
  global leakage guard share margin
  set master [current_master $name]
  set to [next_flavour $master]
  if {$to eq "" || ![dict exists $leakage $to] || ![dict exists $leakage $master]
      || [[ord::get_db] findMaster $to] eq "NULL"} {
    return ""
  }
  set sta_inst [sta::find_instance $name]
  set seq [sequential $master]
  set out_arrival ""
  set in_arrival ""
  set slack ""
  set hold ""
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set arrival [worst_arrival $pin]
      if {$arrival ne "" && ($out_arrival eq "" || $arrival > $out_arrival)} {
        set out_arrival $arrival
      }
      set pin_slack [get_property $pin slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    } elseif {$direction eq "input"} {
      set clock_pin [sta::is_clock $pin]
      if {$seq && !$clock_pin} {
        # A flop's data and scan inputs: a slower flop needs more setup time and may need more hold
        set pin_slack [get_property $pin slack_max]
        if {$slack eq "" || $pin_slack < $slack} {
          set slack $pin_slack
        }
        set pin_hold [get_property $pin slack_min]
        if {$hold eq "" || $pin_hold < $hold} {
          set hold $pin_hold
        }
        continue
      }
      if {$seq != $clock_pin} {
        continue
      }
      set arrival [worst_arrival $pin]
      if {$arrival ne "" && ($in_arrival eq "" || $arrival > $in_arrival)} {
        set in_arrival $arrival
      }
    }
  }
  $pins finish
  if {$out_arrival eq "" || $in_arrival eq "" || $slack eq "" || $slack > 1e20} {
    return ""
  }
  # Give each cell a share of its path's room in proportion to its part of the path's delay
  # The path is taken as one pixel clock period less its slack, so the cells of one path together
  # stay within the room. The share doubles from round to round, so later rounds take the room
  # that paths with few candidates leave.
  set delay [expr {max(0.0, $out_arrival - $in_arrival)}]
  set loss [expr {max(0.5, $delay * [slowdown $master])}]
  set path_delay [expr {max($delay, 1000.0 - $slack, 1.0)}]
  set room [expr {min($slack - $guard, ($slack - $guard) * $share * max($delay, 1.0) / $path_delay)}]
  if {$room <= 0 || $margin * $loss > $room} {
    return ""
  }
  if {$seq && ($hold eq "" || $hold < $guard + 5.0)} {
    return ""
  }
  set saved [expr {[dict get $leakage $master] - [dict get $leakage $to]}]
  return [list $name $to $saved $loss [expr {$saved / $loss}]]
}

proc swapped_neighbours {cells} {
  global block original
  set found {}
  foreach name $cells {
    set inst [$block findInst $name]
    set seq [sequential [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      if {!([$iterm isOutputSignal] || ($seq && [[$iterm getMTerm] getSigType] eq "CLOCK"))} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [[$load getInst] getName]
        if {[dict exists $original $other] && [current_master $other] ne [dict get $original $other]
            && [lsearch -exact $found $other] < 0} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Swap back the cells behind each endpoint under its guard, for a bounded number of rounds
# Each broken endpoint's worst path gives the swapped cells on it; the ones that save the least
# leakage per picosecond are swapped back first, until their estimated losses cover the miss.
# A hold miss takes the capturing flop first.
# Swapped cells in an endpoint's fan-in cone and on the nets of that cone
proc swapped_in_cone {pin_name} {
  global original
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "vt_swap: no pin $pin_name"
  }
  set cone {}
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    lappend cone [[sta::sta_to_db_inst $cell] getName]
  }
  set found [swapped_neighbours $cone]
  foreach name $cone {
    if {[dict exists $original $name] && [current_master $name] ne [dict get $original $name]
        && [lsearch -exact $found $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

# Swap back every cell of a round
proc undo_round {label} {
  global original
  set reverted 0
  dict for {name master} $original {
    if {[current_master $name] ne $master} {
      swap $name $master
      incr reverted
    }
  }
  read_routed_wires
  log "$label: the whole round swapped back, $reverted cells"
  return $reverted
}

proc mend {label} {
  global guard max_mends original rank loss search
  set reverted 0
  set last {}
  set seen {}
  for {set round 1} {$round <= $max_mends} {incr round} {
    set broken {}
    dict for {key value} [endpoints_under $guard 1] {
      lassign $value slack cells
      set limit [guard_of $key]
      if {$slack < $limit - 0.01} {
        dict set broken $key [list [expr {$limit - $slack}] $cells]
      }
    }
    if {[dict size $broken] == 0} {
      return $reverted
    }
    set back {}
    set cones 0
    dict for {key value} $broken {
      lassign $value miss cells
      set delay [lindex $key 0]
      set on_path {}
      foreach name $cells {
        if {[dict exists $original $name] && [current_master $name] ne [dict get $original $name]} {
          lappend on_path $name
        }
      }
      # Swap back side loads where no cell on the path was swapped
      # A swapped load changes its pin capacitance, which moves its driver's delay, and a swapped
      # flop does the same to its clock net. Run 20's trial stopped on a scan input 0.2 ps under
      # its guard with no swapped cell on the path.
      if {[llength $on_path] == 0} {
        set on_path [swapped_neighbours $cells]
      }

      # Swap back the whole fan-in cone of an endpoint broken three times or not explained
      # Each of these rounds finds another worst path to the same endpoint, and one setup miss of
      # 0.6 ps in run 20's trial had no swapped cell on its path or its nets.
      dict incr seen $key
      if {[llength $on_path] == 0 || [dict get $seen $key] >= 3} {
        set on_path [swapped_in_cone [lindex $key 2]]
        dict set seen $key 0
        incr cones
      }
      if {[llength $on_path] == 0} {
        if {$search} {
          return [expr {$reverted + [undo_round $label]}]
        }
        error "vt_swap: $label: $key misses its guard by [format %.1f $miss] ps with no swapped cell in its cone"
      }
      set endpoint_cell [lindex $cells 0]
      set ordered [lsort -real -index 1 [lmap name $on_path {list $name [expr {[dict exists $rank $name] ? [dict get $rank $name] : 0.0}]}]]
      if {$delay eq "min" && [lsearch -exact $on_path $endpoint_cell] >= 0} {
        set ordered [linsert [lsearch -all -inline -not -index 0 $ordered $endpoint_cell] 0 [list $endpoint_cell 0]]
      }
      # An endpoint still broken after one round gets every swapped cell on its path back.
      set again [dict exists $last $key]
      set covered 0.0
      foreach entry $ordered {
        set name [lindex $entry 0]
        dict set back $name 1
        set covered [expr {$covered + ([dict exists $loss $name] ? [dict get $loss $name] : $miss)}]
        if {$covered >= $miss && !$again} {
          break
        }
      }
    }
    set last $broken
    foreach name [dict keys $back] {
      swap $name [dict get $original $name]
      incr reverted
    }
    read_routed_wires
    log "$label: mend round $round, [dict size $broken] endpoints under their guard ($cones by their cone), [dict size $back] cells swapped back"
  }
  set left [llength [dict keys [dict filter [endpoints_under $guard] script {key value} {
    expr {[lindex $value 0] < [guard_of $key] - 0.01}}]]]
  if {$left > 0} {
    if {$search} {
      return [expr {$reverted + [undo_round $label]}]
    }
    error "vt_swap: $label: $left endpoints still under their guard after $max_mends rounds"
  }
  return $reverted
}

# Swap back each swapped cell whose output net has a pin over the slew limit
proc mend_slew {label names} {
  global slew_limit original
  set reverted 0
  foreach name $names {
    if {[current_master $name] eq [dict get $original $name]} {
      continue
    }
    set over 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load slew_max] > $slew_limit} {
          set over 1
        }
      }
    }
    if {$over} {
      swap $name [dict get $original $name]
      incr reverted
    }
  }
  if {$reverted} {
    read_routed_wires
    log "$label: $reverted cells swapped back for slew over [format %.0f $slew_limit] ps"
  }
  return $reverted
}

set rank {}
set loss {}
if {$applied} {
  mend_slew listed [dict keys $original]
  mend listed
}

# Search in ranked batches
set start_leakage [leakage_total]
set last_leakage $start_leakage
if {$search} {
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set candidates {}
    dict for {name master} $original {
      set found [candidate $name]
      if {$found ne ""} {
        lappend candidates $found
      }
    }
    if {[llength $candidates] == 0} {
      log "round $round: no candidate left"
      break
    }
    set candidates [lsort -real -decreasing -index 4 $candidates]
    set share [expr {$share * 2}]
    set before {}
    foreach entry $candidates {
      lassign $entry name to saved cost key
      dict set before $name [current_master $name]
      dict set rank $name $key
      dict set loss $name $cost
      swap $name $to
    }
    read_routed_wires
    log "round $round: [dict size $before] candidates swapped one flavour up: [worst_slacks]"
    # A cell swapped back here returns to its master before this round, not to the original
    set keep_original $original
    set original $before
    set reverted [mend_slew "round $round" [dict keys $before]]
    incr reverted [mend "round $round"]
    set original $keep_original
    set now [leakage_total]
    log [format "round %d: %d swapped back, %d stand, leakage %.2f uW at SS (table): %s" $round $reverted \
      [expr {[dict size $before] - $reverted}] $now [worst_slacks]]

    # Stop once a round saves less than SWAP_MIN_GAIN of the leakage before any swap
    # In run 20's first full trial the third and fourth rounds saved 2.9% and 0.9% and swapped
    # back most of what they tried.
    if {$last_leakage - $now < $::env(SWAP_MIN_GAIN) * $start_leakage} {
      log "round $round: saved less than [expr {100 * $::env(SWAP_MIN_GAIN)}]% of the leakage before any swap, so the search stops"
      break
    }
    set last_leakage $now
  }
}

# Check the result
read_routed_wires
set broken [llength [dict keys [dict filter [endpoints_under $guard] script {key value} {
  expr {[lindex $value 0] < [guard_of $key] - 0.01}}]]]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
log "after: [worst_slacks]"
log "after: SRAM paths [sram_slacks]"
log [format "after: standard-cell leakage %.2f uW at SS (table), %d slew and %d capacitance violations" \
  [leakage_total] $slew_violations $cap_violations]
if {$broken} {
  error "vt_swap: $broken endpoints under their guard with the wires read again"
}
if {$slew_violations > $slew_violations_before || $cap_violations > $cap_violations_before} {
  error "vt_swap: the swaps add slew or capacitance violations"
}

# Every scan input has a hold check in shift (T1)
if {$mode eq "shift"} {
  set scan_inputs 0
  set worst_scan ""
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      error "vt_swap: the scan input [get_full_name $pin] has no hold slack in shift"
    }
    incr scan_inputs
    if {$worst_scan eq "" || $slack < $worst_scan} {
      set worst_scan $slack
    }
  }
  if {$scan_inputs == 0} {
    error "vt_swap: no scan input found"
  }
  log [format "after: %d scan inputs, each with a hold slack, the worst %.1f ps" $scan_inputs $worst_scan]
}

# Write the swaps that stand
set counts {}
set output [open $::env(SWAPS_OUT) w]
puts $output "# instance, release 1.1 master, release 1.2 master (eco/vt_swap.tcl, $mode)"
dict for {name master} $original {
  set now [current_master $name]
  if {$now ne $master} {
    puts $output "$name $master $now"
    set class [expr {[sequential $master] ? "flop" : "other"}]
    dict incr counts "$class [regsub {.*_75t_} $master {}]>[regsub {.*_75t_} $now {}]"
  }
}
close $output
dict for {key count} $counts {
  log "swaps: $key $count"
}

# Place the fillers again (F1) and write the database
# Each flavour has its own fillers, and a gap takes the implant of the cells beside it.
proc flavour_of {master} {
  return [expr {[regexp {_75t_(SL|L|R)$} $master -> flavour] ? $flavour : ""}]
}
proc odd_fillers {} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getName]]
  }
  set odd 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
      set master [lindex $cells $i 1]
      if {![string match FILLER* $master]} {
        continue
      }
      set flavour [flavour_of $master]
      if {$flavour ne [flavour_of [lindex $cells $i-1 1]] && $flavour ne [flavour_of [lindex $cells $i+1 1]]} {
        incr odd
      }
    }
  }
  return $odd
}
if {[info exists ::env(OUTPUT_DB)] && $::env(OUTPUT_DB) ne ""} {
  log "fillers whose flavour differs from both neighbours before filling again: [odd_fillers]"
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  log "fillers whose flavour differs from both neighbours after filling again: [odd_fillers]"
  write_db $::env(OUTPUT_DB)
  log "wrote $::env(OUTPUT_DB)"
}
log "done"
