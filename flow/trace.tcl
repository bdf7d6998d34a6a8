# Flow stages and the timing sessions of the own checks both source this, so it needs only the
# loaded block.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers of the kit: a clock pin and a Q output. The test goes by pins, because whether a
# master counts as sequential depends on the tool that loaded it, and the router counts the clock
# gates too.
proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc reset_master_kind {master} {
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  return other
}

# {driver stages inversions}: the cell output behind a net through buffers and inverters, a port
# (PORT) or nothing (NULL)
proc reset_source {net} {
  set stages 0
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list PORT $stages $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set kind [reset_master_kind [[$driver getInst] getMaster]]
    if {$kind eq "other"} {
      return [list $driver $stages $inversions]
    }
    incr stages
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $stages $inversions]
}

# {register stages}: the register whose Q reaches a pin through buffers and an even number of
# inverters, or nothing
proc reset_flop_behind {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  lassign [reset_source [$iterm getNet]] driver stages inversions
  if {$driver in {NULL PORT} || $inversions % 2 || ![is_register [[$driver getInst] getMaster]]} {
    return {}
  }
  return [list [$driver getInst] $stages]
}

# {release flop, buffers ahead of the root} of a synchronizer's output: a gate with an input
# from a release flop, whose D comes from a first flop whose D is tied high
proc reset_synchronizer {root} {
  set gate [$root getInst]
  if {[is_register [$gate getMaster]]} {
    return {}
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set release [reset_flop_behind $iterm]
    if {![llength $release]} {
      continue
    }
    set first [reset_flop_behind [[lindex $release 0] findITerm D]]
    if {![llength $first]} {
      continue
    }
    set tie [lindex [reset_source [[[lindex $first 0] findITerm D] getNet]] 0]
    if {$tie ni {NULL PORT} && [string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
      return $release
    }
  }
  return {}
}

# {port gates}: the clock port behind a net through buffers, inverters and clock gates ("" where
# another cell or no driver ends the path), with the gates passed, nearest first
proc clock_path {net} {
  set gates {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}
