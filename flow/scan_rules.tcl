# Rainstorm-BSC scan rules

# Trace a clock pin back to its clock port through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a clock pin is reached through a clock gate
proc clock_gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Find the register behind a data pin through buffers and inverters
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Sort plain flops into scan candidates and synchronizer first stages
# A first stage samples a register of the other clock on every edge of its own, ungated clock. It
# keeps its plain flop, so that no chain can end on it and its input stays a single wire from the
# source. A flop on a gated clock that loads a register of the other clock is a qualified copy:
# its gate opens only while the source holds, so it is a scan candidate like any other flop.
proc scan_candidates {block} {
  set candidates {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set source [source_register [$inst findITerm D]]
    if {$source ne "NULL" && [clock_port [$source findITerm CLK]] ne $clock
        && ![clock_gated [$inst findITerm CLK]]} {
      lappend first_stages $inst
    } else {
      lappend candidates $inst
    }
  }
  return [list $candidates $first_stages]
}

# Name the scan twin of a plain flop
proc scan_master_name {master_name} {
  regsub {^DFFHQNx} $master_name SDFHx
}
