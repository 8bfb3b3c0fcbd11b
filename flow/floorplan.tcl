# Rainstorm-BSC floorplan

source $::env(FLOW_DIR)/scan_rules.tcl
set_thread_count $::env(THREADS)

# Read the stack, cells and macro
read_lef $::env(STACK_DIR)/asap7_tech_7m.lef
foreach flavour {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Link the netlist
read_verilog $::env(NETLIST)
link_design rainstorm_bsc
set block [ord::get_db_block]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Add the growth of the later scan swap
set db [ord::get_db]
lassign [scan_candidates $block] candidates first_stages
set scan_growth 0.0
foreach inst $candidates {
  set plain [$inst getMaster]
  set scan [$db findMaster [scan_master_name [$plain getName]]]
  set scan_growth [expr {$scan_growth + ([$scan getWidth] * [$scan getHeight] - [$plain getWidth] * [$plain getHeight]) / 1e6}]
}
puts [format "floorplan: %.1f um2 of cells, %.1f um2 of macros, %.1f um2 from %d scan swaps" \
  $cell_area $macro_area $scan_growth [llength $candidates]]

# Check the fixed core
# The outline was fixed at RTL freeze from the frozen netlist at the starting utilization, and no
# longer follows the netlist. Its height must be whole row pairs, so that every row has both rails,
# and its width whole sites.
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_pair [expr {2 * [$site getHeight] / 1000.0}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {size step} [list $core_width $site_width $core_height $row_pair] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: $size um is not a whole number of $step um steps"
  }
}
puts [format "floorplan: core %.3f x %.3f um at %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Create the die, rows and tracks
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(STACK_DIR)/make_tracks.tcl

# Find the macros by their wrapper names
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wrapper [$inst getName]
    regexp {([^./\\]+)[./\\]+u_macro$} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
if {[lsort [dict keys $macros]] ne [lsort $::env(MACRO_ORDER)]} {
  error "floorplan: macros [lsort [dict keys $macros]] do not match the row $::env(MACRO_ORDER)"
}

# Place the macro row
# Macros stand on the south core edge in data-flow order. Even positions are mirrored so that each
# pair turns its pin edges to a shared channel and abuts the next pair back to back.
set macro_master [[dict get $macros u_raw_sram0] getMaster]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]
set x $margin
set index 0
foreach name $::env(MACRO_ORDER) {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $margin] \
    -orientation $orientation -exact
  puts [format "floorplan: %-14s at %8.3f %8.3f %s" $name $x $margin $orientation]
  set x [expr {$x + $macro_width + ($index % 2 == 0 ? $::env(MACRO_CHANNEL) : 0.0)}]
  incr index
}
set row_east [expr {$x - $::env(MACRO_CHANNEL)}]
if {$row_east > $core_right - $::env(MACRO_CHANNEL)} {
  error [format "floorplan: the macro row ends at %.3f um, too close to the core edge at %.3f um" $row_east $core_right]
}
if {$margin + $macro_height > $core_top - $::env(MACRO_CHANNEL)} {
  error "floorplan: the core is too low for the macro row"
}

# Place pins
# Pixel in enters on the west edge beside the logic band above the macros, pixel out leaves on the
# east edge beside the output region, and the register port, clocks and resets come in at the
# north edge centre. Scan ports sit on the south edge east of the macro row.
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
set band_bottom [expr {$margin + $macro_height + $::env(MACRO_HALO)}]
set pixel_in [get_ports {pix_in_valid pix_in_ready pix_in_data[*] pix_in_sof pix_in_eol pix_in_cam[*]}]
set pixel_out [get_ports {pix_out_valid pix_out_ready pix_out_data[*] pix_out_sof pix_out_eol pix_out_cam[*]}]
set north [get_ports {clk_pix rst_pix_n clk_cfg rst_cfg_n cfg_*}]
set test [get_ports {scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $pixel_in -region [format "left:%.3f-%.3f" $band_bottom [expr {$core_top - 1.0}]]
set_io_pin_constraint -pin_names $pixel_out -region [format "right:%.3f-%.3f" $margin [expr {$margin + $macro_height}]]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" [expr {$die_width / 2 - 40.0}] [expr {$die_width / 2 + 40.0}]]
set_io_pin_constraint -pin_names $test -region [format "bottom:%.3f-%.3f" [expr {$row_east + 2.0}] [expr {$core_right - 1.0}]]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Save
write_db $::env(OUTPUT_DB)
puts "floorplan: wrote $::env(OUTPUT_DB)"
