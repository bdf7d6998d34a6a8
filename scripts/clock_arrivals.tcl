# Sourced in a timing session with one corner, the layout, its parasitics and a mode's constraints
# loaded; the caller sets arrival_file.

proc arrival_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {\^(?:min|max) (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      return {}
    }
    lappend times [expr {[$path arrival] * 1e9}]
  }
  return [list [list $clock {*}$times]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# flops of the kit: a clock pin and a Q output
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc name_of {object} {
  return [get_full_name $object]
}

# registers on the paths of the port budgets, test and asynchronous ports left out, found by
# walking the netlist from each port through logic to the first register
proc cone_registers {patterns direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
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
      if {[is_flop [$inst getMaster]] || [[$inst getMaster] isBlock]} {
        dict set found [plain [$inst getName]] 1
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

set port_registers [dict merge \
  [cone_registers {pcs_rx_* xbar_out_ready xbar_in_* reg_req reg_we reg_addr* reg_wdata*} forward] \
  [cone_registers {pcs_tx_* xbar_out_* xbar_in_ready reg_ack reg_err reg_rdata* stop_ack link_up} backward]]

# capture flops of each macro, with D from its output straight or through buffers
set capture_of {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_names [plain [$inst getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [is_flop [$flop getMaster]]} {
        dict set capture_of [plain [$flop getName]] [plain [$inst getName]]
      } elseif {[string match sg13g2_buf_* [[$flop getMaster] getName]] && [$load isInputSignal]} {
        lappend nets [[$flop findITerm X] getNet]
      }
    }
  }
}

# arrivals exist once the timer has run
report_worst_slack -max

set out [open $arrival_file w]
puts $out "clock\tkind\tsink\towner\tearly\tlate"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [name_of $cell]
  if {[string match *gcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set owner ""
  if {$name in $macro_names} {
    set kind macro
    set owner $name
  } elseif {[dict exists $capture_of $name]} {
    set kind capture
    set owner [dict get $capture_of $name]
  } elseif {[dict exists $port_registers $name]} {
    set kind port
  } else {
    set kind flop
  }
  foreach arrival [arrival_of $pin] {
    lassign $arrival clock early late
    puts $out "$clock\t$kind\t[name_of $pin]\t$owner\t$early\t$late"
  }
}
close $out
