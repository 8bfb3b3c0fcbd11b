# Rainstorm-BSC scan chain order on the clock tree
#
# Once the tree is built, each chain keeps its flops but takes them leaf by leaf: the flops that one
# clock driver serves follow each other, and the leaves come in the order in which the placed chain
# first reached them, so the chain stays in its strip. Run 11's tree left 8,476 endpoints short of
# hold before repair, and 5,964 of the 10,838 hold buffers ended on scan inputs, since neighbours
# in the placed order hang on different leaves whose arrivals differ by up to about 100 ps at SS.
# Neighbours on one leaf share the whole clock path, so only the leaf changes carry that skew.

# Read a chain list as written by scan_stitch.tcl
# Returns a list of {index clock flop_names}.
proc read_chain_list {path} {
  set chains {}
  set fp [open $path]
  set index -1
  while {[gets $fp line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> index clock length]} {
      lappend chains [list $index $clock $length {}]
      continue
    }
    if {[llength $chains] == 0} {
      error "scan_order: $path lists a flop before any chain header"
    }
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list [string trim $line]]]
  }
  close $fp
  set result {}
  foreach chain $chains {
    lassign $chain index clock length flops
    if {[llength $flops] != $length} {
      error "scan_order: chain $index states $length flops and lists [llength $flops]"
    }
    lappend result [list $index $clock $flops]
  }
  return $result
}

# The cell that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [$inst getName] has no clock net"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Order each chain leaf by leaf, stitch it again, and write the new list
proc order_chains_by_leaf {block in_list out_list} {
  set chains [read_chain_list $in_list]
  set out [open $out_list w]
  puts $out "# chain clock length scan_in scan_out, then one flop a line from scan_in to scan_out"
  puts $out "# every flop inverts: QN of each flop drives SI of the next"
  puts $out "# ordered leaf by leaf on the clock tree by flow/scan_order.tcl"
  set total_before 0
  set total_after 0
  set freed {}
  foreach chain $chains {
    lassign $chain index clock names
    set insts {}
    set leaves {}
    set groups [dict create]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan_order: chain $index names $name, which is not in the database"
      }
      set leaf [clock_leaf $inst]
      if {![dict exists $groups $leaf]} {
        lappend leaves $leaf
      }
      dict lappend groups $leaf $inst
      lappend insts $inst
    }
    set order {}
    foreach leaf $leaves {
      lappend order {*}[dict get $groups $leaf]
    }

    # Count the neighbours on different leaves before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $insts]} {incr i} {
      if {[clock_leaf [lindex $insts $i]] ne [clock_leaf [lindex $insts [expr {$i - 1}]]]} {
        incr before
      }
      if {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order [expr {$i - 1}]]]} {
        incr after
      }
    }
    incr total_before $before
    incr total_after $after

    # Stitch again from scan_in to scan_out
    # Each flop's QN net already exists (scan_stitch.tcl made one where the flop had none).
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      error "scan_order: chain $index has no scan_in or scan_out port with a net"
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        dict set freed [$old getName] $old
      }
      $si disconnect
    }
    set previous [$in_term getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan_order: [$inst getName] has no QN net"
      }
    }
    # Rename the port's old net when the chain leaves it
    # The netlist names a port's net after the port. A net that keeps the name after the port has
    # moved to another net, and still drives other loads, becomes a second driver of the port in
    # the written netlist (run 13: scan_out[0] to [3] and [5], and 22 registers behind them).
    set old_out [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_out ne "NULL" && $old_out ne $previous} {
      if {[$old_out getName] eq [$out_term getName]} {
        $old_out rename "[$out_term getName]_chain_end"
      }
      dict set freed [$old_out getName] $old_out
    }

    puts $out "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $order {
      puts $out [$inst getName]
    }
    puts [format "scan_order: chain %d on %s, %d flops, %d leaves, neighbours on different leaves %d before and %d after" \
      $index $clock [llength $order] [llength $leaves] $before $after]
  }
  close $out

  # Remove buffers that only fed scan inputs before, and whose nets now have no load
  set removed 0
  set queue [dict values $freed]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }
  puts "scan_order: neighbours on different leaves $total_before before and $total_after after; $removed buffers without loads removed"
}
