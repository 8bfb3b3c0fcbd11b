# Rainstorm-BSC floorplan and scan check

set failures 0
proc pass {message} {
  puts "check_floorplan: PASS $message"
}
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# Read the flow settings
set settings_file [open $::env(SETTINGS)]
set settings {}
foreach line [split [read $settings_file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $settings_file

# Hold the settings to the targets
expect {[dict get $settings CORE_UTILIZATION] == 48} "utilization setting is 48%"
set die_width [expr {[dict get $settings CORE_WIDTH] + 2 * [dict get $settings CORE_MARGIN]}]
set die_height [expr {[dict get $settings CORE_HEIGHT] + 2 * [dict get $settings CORE_MARGIN]}]
expect {abs($die_width / 1.6 - $die_height) <= 0.54} "die outline is 1.6:1 within one row pair"
expect {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "top routing layer setting is M7"
expect {[dict get $settings SCAN_CHAINS] == 8} "eight scan chains are set"
expect {[dict get $settings M7_STRAP_PITCH] == 30} "M7 straps are set 30 um apart"
expect {[dict get $settings TAP_DISTANCE] / 2.0 <= 30} "tap spacing keeps cells within 30 um"
set tolerance [dict get $settings CORE_UTILIZATION_TOLERANCE]

# Measure utilization on the scan-swapped floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
expect {abs($utilization - 48.0) <= $tolerance} [format "utilization at floorplan %.2f%% (48 +- %s)" $utilization $tolerance]

# Read the placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs([$die dx] / 1.6 - [$die dy]) <= 0.54 * $dbu} [format "die aspect %.4f, 1.6:1 within one row pair, long side west to east" $aspect]

# Macro row
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lsort -integer -index 1 $macros]
set names {}
foreach macro $macros {
  set name [[lindex $macro 0] getName]
  regexp {([^./\\]+)[./\\]+u_macro$} $name -> name
  lappend names $name
}
expect {$names eq [dict get $settings MACRO_ORDER]} "macros west to east: $names"

set grid [$tech getManufacturingGrid]
set index 0
foreach macro $macros {
  set inst [lindex $macro 0]
  set box [$inst getBBox]
  set name [lindex $names $index]
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  expect {[$inst getOrient] eq $orientation} "$name orientation [$inst getOrient], expected $orientation"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  expect {[$box yMin] == [$core yMin]} "$name stands on the south core edge"
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies inside the core"
  expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is on the manufacturing grid"
  if {$index + 1 < [llength $macros]} {
    set next [[lindex $macros $index+1 0] getBBox]
    if {$index % 2 == 0} {
      expect {[$next xMin] - [$box xMax] == $channel} "$name faces its partner across the channel"
    } else {
      expect {[$next xMin] == [$box xMax]} "$name abuts the next macro back to back"
    }
  }
  incr index
}

# Keep-outs
# Rows end at the halo around each macro, so the legaliser keeps every cell out of it.
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [[lindex $macro 0] getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr rows_in_halo
    }
  }
}
expect {$rows_in_halo == 0} "no row inside a macro keep-out ($rows_in_halo found)"

# Pin sides and layers
set row_top [[[lindex $macros 0 0] getBBox] yMax]
set row_east [[[lindex $macros end 0] getBBox] xMax]
set pin_errors 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "check_floorplan: pin $name is not placed"
    incr pin_errors
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set ok [expr {$layer eq "M7"}]
  } elseif {[regexp {^pix_in_} $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $y > $row_top && $direction eq "HORIZONTAL"}]
  } elseif {[regexp {^pix_out_} $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $direction eq "HORIZONTAL"}]
  } elseif {[regexp {^(cfg_|clk_|rst_)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $direction eq "VERTICAL"}]
  } elseif {[regexp {^scan_} $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $row_east && $direction eq "VERTICAL"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    puts "check_floorplan: pin $name on $layer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off its side"
    incr pin_errors
  }
}
expect {$pin_errors == 0} "every pin on its side and on a layer of that direction"

# Routing layers
set top_level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
  }
}
expect {$top_level == 7 && [$tech findLayer M8] eq "NULL" && [$tech findLayer M9] eq "NULL"} "the stack ends at M7"

# Grid share of M7 tracks
# A strap blocks every track whose wire would come within the wide-wire spacing of 72 nm.
set m7 [$tech findLayer M7]
set blocked 0.0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set width [expr {[$wire xMax] - [$wire xMin]}]
      if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire yMax] - [$wire yMin] > $width} {
        set blocked [expr {$blocked + $width + 2 * 72 + [$m7 getWidth]}]
      }
    }
  }
}
set share [expr {100.0 * $blocked / [$core dx]}]
expect {$share > 0 && $share <= [dict get $settings M7_TRACK_SHARE_MAX]} [format "grid takes %.1f%% of M7 tracks" $share]

# Scan chains
set chain_file [open $::env(CHAIN_LIST)]
set chains {}
set members {}
foreach line [split [read $chain_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length in out]} {
    dict set chains $index [dict create clock $clock length $length in $in out $out]
    dict set members $index {}
    set current $index
  } else {
    dict lappend members $current $line
  }
}
close $chain_file
expect {[dict size $chains] == [dict get $settings SCAN_CHAINS]} "[dict size $chains] scan chains"

set pixel_lengths {}
set listed 0
dict for {index chain} $chains {
  set flops [dict get $members $index]
  incr listed [llength $flops]
  if {[dict get $chain clock] eq "clk_pix"} {
    lappend pixel_lengths [llength $flops]
  }

  # Walk the chain from scan_in to scan_out
  set net [[$block findBTerm [dict get $chain in]] getNet]
  set broken ""
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm SI] getNet] ne $net} {
      set broken $name
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$broken eq "" && [[$block findBTerm [dict get $chain out]] getNet] ne $net} {
    set broken [dict get $chain out]
  }
  expect {$broken eq "" && [llength $flops] == [dict get $chain length]} \
    "chain $index on [dict get $chain clock], [llength $flops] flops, connected from [dict get $chain in] to [dict get $chain out]"
}
expect {[llength $pixel_lengths] == [dict get $settings SCAN_CHAINS] - 1 &&
        [tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths] <= 1} \
  "clk_pix chains balanced: $pixel_lengths"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
expect {$scan_flops == $listed} "every scan flop sits in one chain ($scan_flops flops)"

# Verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
