# Rainstorm-BSC legal places for clock tree cells
#
# A clock tree cell is timed where it is put, so it goes straight to a legal site and stays
# there: the nearest free site of a row, where no fixed cell (tap, macro, or a tree cell placed
# before it) stands. It is then marked FIRM, and the detailed placer moves the logic cells out
# of its way instead of moving it. In run 14 the detailed placer moved a leaf buffer 18.28 um
# after the tree was built, and in a trial of padding chains placed at their registers' centre
# one padding buffer moved 18.41 um after it had been timed.

namespace eval tree_place {
  # Rows as {y x_min x_max site_width orient height}, sorted by y
  variable rows {}
  # Distinct row heights in ascending order, and the row indices at each
  variable row_ys {}
  variable rows_at [dict create]
  # Occupied spans of each row: row index -> dict of instance name -> {x_min x_max}
  variable used [dict create]
  # Rows that each placed instance occupies
  variable where [dict create]
  # Statistics of the snaps since the last report
  variable count 0
  variable farthest 0.0
  variable farthest_name ""
  variable over 0

  proc fixed_status {inst} {
    return [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  }

  # Read the rows and every fixed cell
  proc init {} {
    variable rows
    variable row_ys
    variable rows_at
    variable used
    variable where
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] \
        [[$row getSite] getHeight]]
    }
    set rows [lsort -integer -index 0 $rows]
    set rows_at [dict create]
    set index 0
    foreach row $rows {
      dict lappend rows_at [lindex $row 0] $index
      incr index
    }
    set row_ys [lsort -integer [dict keys $rows_at]]
    set used [dict create]
    set where [dict create]
    set fixed 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [fixed_status $inst]} {
        occupy $inst
        incr fixed
      }
    }
    puts "tree_place: [llength $rows] rows, $fixed fixed cells"
    reset_statistics
  }

  proc reset_statistics {} {
    variable count
    variable farthest
    variable farthest_name
    variable over
    set count 0
    set farthest 0.0
    set farthest_name ""
    set over 0
  }

  # Row indices whose span in y overlaps from y_min up to y_max
  proc rows_between {y_min y_max} {
    variable row_ys
    variable rows_at
    set result {}
    set first [lsearch -sorted -integer -bisect $row_ys $y_min]
    if {$first < 0} {
      set first 0
    }
    variable rows
    for {set i $first} {$i < [llength $row_ys]} {incr i} {
      set y [lindex $row_ys $i]
      if {$y >= $y_max} {
        break
      }
      foreach index [dict get $rows_at $y] {
        lassign [lindex $rows $index] row_y x_min x_max site orient height
        if {$row_y + $height > $y_min} {
          lappend result $index
        }
      }
    }
    return $result
  }

  # Mark an instance's box as occupied in the rows that it covers
  proc occupy {inst} {
    variable used
    variable where
    variable rows
    set box [$inst getBBox]
    set name [$inst getName]
    set covered {}
    foreach index [rows_between [$box yMin] [$box yMax]] {
      lassign [lindex $rows $index] y x_min x_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
        dict set used $index $name [list [$box xMin] [$box xMax]]
        lappend covered $index
      }
    }
    dict set where $name $covered
  }

  # Forget an instance's spans
  proc release {inst} {
    variable used
    variable where
    set name [$inst getName]
    if {![dict exists $where $name]} {
      return
    }
    foreach index [dict get $where $name] {
      dict unset used $index $name
    }
    dict unset where $name
  }

  # The free x nearest target for a cell of the given width in one row, or "" where none fits
  proc free_x {index width target} {
    variable rows
    variable used
    lassign [lindex $rows $index] y x_min x_max site
    set spans {}
    if {[dict exists $used $index]} {
      set spans [lsort -integer -index 0 [dict values [dict get $used $index]]]
    }
    set best ""
    set best_cost 1e18
    set start $x_min
    foreach span [concat $spans [list [list $x_max $x_max]]] {
      lassign $span span_min span_max
      # The gap runs from start to span_min
      set low [expr {$x_min + int(ceil(($start - $x_min) / double($site))) * $site}]
      set high [expr {$x_min + int(floor(($span_min - $width - $x_min) / double($site))) * $site}]
      if {$low <= $high} {
        set x [expr {$x_min + int(round(($target - $x_min) / double($site))) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x - $target)}]
        if {$cost < $best_cost} {
          set best $x
          set best_cost $cost
        }
      }
      set start [expr {max($start, $span_max)}]
    }
    return $best
  }

  # Put a cell on the free site nearest the point where its lower left corner should be, in
  # database units, mark it FIRM and return the distance from that point in um
  proc place {inst x y} {
    variable rows
    variable row_ys
    variable rows_at
    variable count
    variable farthest
    variable farthest_name
    variable over
    release $inst
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    set best_cost 1e18
    # Visit the row heights outwards from y, and stop once the height alone costs more
    set middle [lsearch -sorted -integer -bisect $row_ys $y]
    set below $middle
    set above [expr {$middle + 1}]
    while {$below >= 0 || $above < [llength $row_ys]} {
      set pick ""
      if {$below >= 0 && ($above >= [llength $row_ys]
          || abs([lindex $row_ys $below] - $y) <= abs([lindex $row_ys $above] - $y))} {
        set pick [lindex $row_ys $below]
        incr below -1
      } else {
        set pick [lindex $row_ys $above]
        incr above
      }
      set dy [expr {abs($pick - $y)}]
      if {$dy >= $best_cost} {
        break
      }
      foreach index [dict get $rows_at $pick] {
        set free [free_x $index $width $x]
        if {$free ne ""} {
          set cost [expr {abs($free - $x) + $dy}]
          if {$cost < $best_cost} {
            set best [list $free $pick [lindex [lindex $rows $index] 4]]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} {
      error "tree_place: no free site for [$inst getName]"
    }
    lassign $best new_x new_y orient
    # A FIRM instance keeps its place against any change, so it is released first
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    occupy $inst
    set distance [expr {$best_cost / 1000.0}]
    incr count
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
    if {$distance > $::env(CLOCK_MOVE_MAX)} {
      incr over
    }
    return $distance
  }

  # Place a cell with its centre nearest a point, in database units
  proc place_centre {inst x y} {
    set master [$inst getMaster]
    return [place $inst [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
  }

  # Place a cell again where it stands, after its master changed
  proc refit {inst} {
    lassign [$inst getLocation] x y
    return [place $inst $x $y]
  }

  proc report {label} {
    variable count
    variable farthest
    variable farthest_name
    variable over
    puts [format "tree_place: %s: %d tree cells put on free sites, farthest %.2f um from the point asked (%s), %d farther than %.1f um" \
      $label $count $farthest $farthest_name $over $::env(CLOCK_MOVE_MAX)]
    reset_statistics
  }
}
