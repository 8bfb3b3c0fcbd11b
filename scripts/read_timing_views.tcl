# Rainstorm-BSC timing views read back

set failures 0
proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "read_timing_views: PASS $message"
  } else {
    puts "read_timing_views: FAIL $message"
    incr failures
  }
}

# Read the abstract and one mode's models, one corner each
set mode $::env(MODE)
set corners $::env(CORNERS)
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS_DIR)/rainstorm_bsc_${mode}_${corner}.lib
}

# Pins against the abstract
set master [[ord::get_db] findMaster rainstorm_bsc]
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach corner $corners {
  set library rainstorm_bsc_${mode}_${corner}
  set model {}
  foreach pin [get_lib_pins -quiet $library/rainstorm_bsc/*] {
    if {![$pin is_bus]} {
      dict set model [get_name $pin] [get_property $pin direction]
    }
  }
  # The model lists the supply pins as inputs without arcs.
  set differ 0
  foreach name [lsort -unique [concat [dict keys $directions] [dict keys $model]]] {
    if {$name in $supplies && [dict get $model $name] eq "input"} {
      continue
    }
    set expected [expr {[dict exists $directions $name] ? [dict get $directions $name] : "absent"}]
    set found [expr {[dict exists $model $name] ? [dict get $model $name] : "absent"}]
    if {$expected ne $found} {
      puts "read_timing_views: $library pin $name is $found, $expected in the abstract"
      incr differ
    }
  }
  expect {[dict size $model] > 0 && $differ == 0} "$library has the abstract's [dict size $directions] signal pins and directions"
}

# Instantiate the block in a wrapper
# The wrapper's ports carry the block's names, with each bus declared whole.
set widths {}
set buses {}
foreach {pin direction} $directions {
  set name $pin
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $pin -> name bit
  set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
  dict set widths $name [expr {max($width, $bit + 1)}]
  dict set buses $name $direction
}
file mkdir $::env(WORK_DIR)
set wrapper $::env(WORK_DIR)/views_top_$mode.v
set output [open $wrapper w]
puts $output "module views_top ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
  set width [dict get $widths $name]
  puts $output "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $output "  rainstorm_bsc u_block ([join [lmap name [dict keys $buses] {string cat .$name ( $name )}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design views_top

# Time every port at each corner
# Clock latency is propagated, so an output's arrival is the model's clock-to-output arc.
create_clock -name clk_pix -period 1000 [get_ports clk_pix]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set inputs [all_inputs -no_clocks]
foreach clock {clk_pix clk_cfg} {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Ports that the mode must time
# In functional mode scan_en is held at 0, and an input that the model gives no load drives no cell,
# so neither has an arc.
if {$mode eq "shift"} {
  set timed [get_ports {scan_in[*] scan_out[*]}]
} else {
  set timed [all_outputs]
  set first rainstorm_bsc_${mode}_[lindex $corners 0]/rainstorm_bsc
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name ne "scan_en" && [get_property [get_lib_pins $first/$name] capacitance] > 0} {
      lappend timed $port
    }
  }
}
set arrivals {}
foreach corner $corners {
  set untimed {}
  foreach port $timed {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -corner $corner -path_delay max]
    } else {
      set ends [find_timing_paths -to $port -corner $corner -path_delay max]
      if {[llength $ends]} {
        dict set arrivals $corner $name [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
    }
    if {![llength $ends]} {
      lappend untimed $name
    }
  }
  set message "$mode $corner model times [expr {[llength $timed] - [llength $untimed]}] of [llength $timed] ports"
  if {[llength $untimed]} {
    append message ", not [lrange $untimed 0 7]"
  }
  expect {[llength $untimed] == 0} $message
  if {[dict exists $arrivals $corner]} {
    set slowest [lindex [lsort -real -decreasing [dict values [dict get $arrivals $corner]]] 0]
    puts [format "read_timing_views: %s %s latest clock-to-output %.1f ps" $mode $corner $slowest]
  }
}

# Clock-to-output falls from slow to fast
# A model written with several corners loaded would carry the slow corner's arcs at the fast one.
set ordered [lsort -command {apply {{a b} {expr {[lsearch {SS TT FF} $a] - [lsearch {SS TT FF} $b]}}}} $corners]
for {set index 1} {$index < [llength $ordered]} {incr index} {
  set slower [lindex $ordered [expr {$index - 1}]]
  set faster [lindex $ordered $index]
  set wrong {}
  dict for {name arrival} [dict get $arrivals $faster] {
    if {![dict exists $arrivals $slower $name] || $arrival >= [dict get $arrivals $slower $name]} {
      lappend wrong $name
    }
  }
  set message "every clock-to-output at $faster is shorter than at $slower"
  if {[llength $wrong]} {
    append message ", not [lrange $wrong 0 7]"
  }
  expect {[llength $wrong] == 0 && [dict size [dict get $arrivals $faster]] > 0} $message
}

if {$failures} {
  puts "CHECK read_timing_views FAIL $failures of the checks on the $mode models"
  exit 1
}
puts "CHECK read_timing_views PASS $mode models at [join $corners {, }]"
