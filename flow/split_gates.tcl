# Rainstorm-BSC clock gate split
#
# Flat synthesis gives one clock gate to each enable, and the largest drive up to 1,120 registers
# over 115 um. Below such a gate the tree builder adds four or five levels, while a gate of ten
# registers has none, so the gated subtrees differed by up to 125 ps and needed padding. Each gate
# with more than CLOCK_GATE_GROUP registers is therefore cut into groups of about that size by
# halving its registers along the longer side of their box, and every group gets a copy of the
# gate at its centre. The copies share the clock, enable and test enable of the original, so the
# function is unchanged (sign-off proves clock gates as enables and accepts cloned gates). Every
# gate that drives registers goes to the free site nearest its registers' centre and stays there
# (flow/tree_place.tcl).

namespace eval split_gates {
  variable block [ord::get_db_block]

  # Cut a list of {iterm x y} into count groups of near equal size
  proc bisect {sinks count} {
    if {$count <= 1} {
      return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
      [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
  }

  # Halve every group whose box spans more than span um, width and height together
  proc compact {groups span} {
    set result {}
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      if {[llength $group] > 1 && $extent > $span} {
        lappend result {*}[compact [bisect $group 2] $span]
      } else {
        lappend result $group
      }
    }
    return $result
  }

  # Pick the gate for a number of registers
  proc master_for {count masters} {
    foreach {most master} $masters {
      if {$count <= $most} {
        return $master
      }
    }
    return $master
  }

  proc centre {group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
  }

  # List the gate masters by the most registers each may drive
  proc masters {} {
    set masters {}
    foreach {most name} $::env(CLOCK_GATE_CELLS) {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "split_gates: no master $name"
      }
      lappend masters $most $master
    }
    return $masters
  }

  proc run {} {
    variable block
    set size $::env(CLOCK_GATE_GROUP)
    set masters [masters]

    # Collect the gates first, since copies join the block
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }

    set copies 0
    set split 0
    set largest 0
    foreach gate $gates {
      set output [[$gate findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set sinks {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $gate} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        }
      }
      set count [expr {int(ceil([llength $sinks] / double($size)))}]
      set groups [compact [bisect $sinks $count] $::env(CLOCK_GATE_SPAN)]
      # A gate left whole moves to its registers too, since the placer puts it by its enable
      # logic; in run 14 one sat 25 um from its 24 registers and read 68 ps of clock slew at TT.
      if {[llength $groups] == 1} {
        $gate swapMaster [master_for [llength $sinks] $masters]
        if {[llength $sinks]} {
          lassign [centre $sinks] x y
          tree_place::place_centre $gate $x $y
        }
        continue
      }
      incr split

      # Keep the first group on the original gate and give each other its own copy
      set index 0
      foreach group $groups {
        lassign [centre $group] x y
        set master [master_for [llength $group] $masters]
        if {$index == 0} {
          $gate swapMaster $master
          tree_place::place_centre $gate $x $y
        } else {
          set name [$gate getName]_split_$index
          set copy [odb::dbInst_create $block $master $name]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block ${name}_clock]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
          }
          tree_place::place_centre $copy $x $y
          incr copies
        }
        set largest [expr {max($largest, [llength $group])}]
        incr index
      }
    }
    puts "split_gates: $split gates cut into groups of at most $largest registers, $copies copies added"
  }
}
