# Register tracing shared by the flow and by timing sessions outside it, which need only the
# loaded block.

# flops of the kit: a clock pin and a Q output
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# Registers on the paths of the port budgets: the first flops or macros reached through logic from
# the ports that match the patterns, forward from inputs or backward from outputs, keyed by
# instance.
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
      if {[is_flop $master] || [$master isBlock]} {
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

# capture flops of a macro: D from one of its outputs, straight or through buffers
proc capture_flops {macro} {
  set flops {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [is_flop [$inst getMaster]]} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$load isInputSignal]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}
