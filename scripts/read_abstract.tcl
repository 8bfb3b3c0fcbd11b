# Rainstorm-BSC abstract read back

set failures 0
proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "read_abstract: PASS $message"
  } else {
    puts "read_abstract: FAIL $message"
    incr failures
  }
}

# Read the technology and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster rainstorm_bsc]
if {$master eq "NULL"} {
  error "read_abstract: $::env(LEF) has no macro rainstorm_bsc"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the final database for comparison
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(INPUT_DB)
set block [[$final_db getChip] getBlock]
set die [$block getDieArea]
if {[$block getDbUnitsPerMicron] != $dbu} {
  error "read_abstract: the database and the technology LEF differ in units"
}

# Outline
expect {[$master getType] eq "BLOCK"} "class [$master getType]"
expect {[$die xMin] == 0 && [$die yMin] == 0} "the die starts at the origin"
expect {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} \
  [format "size %.3f x %.3f um, the die of the final database" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# Collect the shapes of an abstract pin or a block pin as layer and rectangle
proc pin_shapes {pins method} {
  set shapes {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Signal pins against the final database
# The side follows the floorplan: pixel in west, pixel out east, register port, clocks and resets
# north, and scan south, on the horizontal pin layer at the sides and the vertical one at the ends.
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)
set signal_pins 0
set pin_errors 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bterm [$block findBTerm $name]
  set shapes [pin_shapes [$mterm getMPins] getGeometry]
  if {$bterm eq "NULL"} {
    puts "read_abstract: pin $name is not a port of the final database"
    incr pin_errors
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || $shapes ne [pin_shapes [$bterm getBPins] getBoxes]} {
    puts "read_abstract: pin $name differs from the final database ([$mterm getIoType] $shapes)"
    incr pin_errors
  }
  if {[regexp {^pix_in_} $name]} {
    set side [list $horizontal x_min [$die xMin]]
  } elseif {[regexp {^pix_out_} $name]} {
    set side [list $horizontal x_max [$die xMax]]
  } elseif {[regexp {^(cfg_|clk_|rst_)} $name]} {
    set side [list $vertical y_max [$die yMax]]
  } elseif {[regexp {^scan_} $name]} {
    set side [list $vertical y_min [$die yMin]]
  } else {
    puts "read_abstract: pin $name belongs to no interface"
    incr pin_errors
    continue
  }
  lassign $side layer edge position
  foreach shape $shapes {
    lassign $shape shape_layer x_min y_min x_max y_max
    if {$shape_layer ne $layer || [set $edge] != $position} {
      puts "read_abstract: pin $name on $shape_layer at ([expr {$x_min / double($dbu)}], [expr {$y_min / double($dbu)}]) is off its side"
      incr pin_errors
    }
  }
  if {![llength $shapes]} {
    puts "read_abstract: pin $name has no shape"
    incr pin_errors
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
expect {$signal_pins == $ports && $pin_errors == 0} \
  "$signal_pins signal pins of $ports ports, each on its side and layer as in the final database"

# Supply pins
# Each net's pins are its M7 straps, and every feed point of the sign-off configuration must fall
# on one of them.
set supply {}
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    expect 0 "supply pin $name exists"
    dict set supply $name {}
    continue
  }
  set shapes [pin_shapes [$mterm getMPins] getGeometry]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set bterm [$block findBTerm $name]
  set matches [expr {$bterm ne "NULL" && $shapes eq [pin_shapes [$bterm getBPins] getBoxes]}]
  expect {[$mterm getSigType] eq $use && $layers eq "M7" && $matches} \
    "supply pin $name, use [$mterm getSigType], [llength $shapes] straps on $layers as in the final database"
  dict set supply $name $shapes
}

set points [dict create VDD {} VSS {}]
set section ""
set unread 0
set input [open $::env(FEED_POINTS)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> section]} {
    continue
  }
  if {$section eq ""} {
    continue
  }
  if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    dict lappend points $section [list $layer $x $y]
  } elseif {[regexp {^\s*\]\s*$} $line]} {
    set section ""
  } else {
    puts "read_abstract: unread line in $::env(FEED_POINTS): $line"
    incr unread
  }
}
close $input
expect {$unread == 0} "every line of the feed point table read"

foreach name {VDD VSS} {
  set off 0
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on 0
    foreach shape [dict get $supply $name] {
      lassign $shape shape_layer x_min y_min x_max y_max
      if {$shape_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set on 1
        break
      }
    }
    if {!$on} {
      puts "read_abstract: feed point $name $point is on no $name pin"
      incr off
    }
  }
  set count [llength [dict get $points $name]]
  expect {$count > 0 && $off == 0} "$count feed points of $name, each on a $name pin"
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  expect {[dict exists $obstructed $layer]} "obstruction on $layer"
}
set others {}
foreach layer [dict keys $obstructed] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend others $layer
  }
}
puts "read_abstract: obstructions on other layers: [lsort $others]"

if {$failures} {
  puts "CHECK read_abstract FAIL $failures of the checks on $::env(LEF)"
  exit 1
}
puts "CHECK read_abstract PASS $::env(LEF)"
