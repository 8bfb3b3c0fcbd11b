# Rainstorm-BSC libraries of one corner, or of several
# With corner set, the session reads that corner's libraries alone. With corner_list set instead,
# it defines those corners and reads each one's libraries into it.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
file mkdir $::env(LIBERTY_DIR)

proc read_corner_library_files {corner args} {
  foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]] {
    # Drop the condition on the clock gates' falling arc
    # With SE or ENA held at 1, as scan_en is in shift mode, the kit's condition disables the gate's
    # default arc, so no rising edge passes and the shift model would come out without scan arcs.
    # Sign-off mends the kit's Liberty in the same way.
    set input [open $library]
    if {[file extension $library] eq ".gz"} {
      zlib push gunzip $input
    }
    set text [read $input]
    close $input
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended} {
      set library $::env(LIBERTY_DIR)/[regsub {\.gz$} [file tail $library] {}]
      set output [open $library w]
      puts -nonewline $output $text
      close $output
      puts "read_corner_libraries.tcl: $mended clock gate arcs mended in [file tail $library]"
    }
    read_liberty {*}$args $library
  }
  read_liberty {*}$args $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
}

if {[info exists corner_list]} {
  # Each corner reads the SRAM's one library again.
  suppress_message STA 1140
  define_corners {*}$corner_list
  foreach listed_corner $corner_list {
    read_corner_library_files $listed_corner -corner $listed_corner
  }
} else {
  read_corner_library_files $corner
}
