# Registers on the paths of the port budgets: the first flops or macros reached through logic from
# the ports that match the patterns, forward from inputs or backward from outputs. Returns a dict
# keyed by instance. Sourced by the flow and by timing sessions outside it, so it needs only the
# loaded block.
proc port_registers {patterns direction} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }

  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {([$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL") || [$master isBlock]} {
        dict set found $inst 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
