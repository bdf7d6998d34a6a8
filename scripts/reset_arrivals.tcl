# Sourced in a timing session with one corner, the layout, its parasitics and the functional
# constraints loaded; the caller sets arrival_file, fault_file, node_file and pin_file. Domains
# and sinks are found by tracing every clear and set pin back through buffers and inverters, as
# the layout has them.

source [file join [file dirname [info script]] .. flow trace.tcl]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.4f $value]
}

# arrivals exist once the timer has run
report_worst_slack -max

set faults [open $fault_file w]
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $faults "[plain [$inst getName]]/$name is on no net"
      continue
    }
    lassign [reset_source $net] root stages inversions
    if {$root eq "NULL"} {
      puts $faults "[plain [$inst getName]]/$name has no driver"
      continue
    }
    dict lappend roots $root [list $iterm $stages $inversions]
  }
}

# Tree nodes: every buffer and inverter below a synchronizer's output, with the load that it drives,
# its output net, the pins on that net and the earliest release at its output.
proc tree_nodes {root} {
  set nodes {}
  set nets [list [$root getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reset_master_kind [$inst getMaster]] eq "other"} {
        continue
      }
      set output [driver_of_inst $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set load [expr {[[get_nets -of_objects [pin_of $output]] capacitance [sta::cmd_scene] max] * 1e12}]
      set loads 0
      foreach other [[$output getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      lappend nodes [list [plain [$inst getName]] [[$inst getMaster] getName] [number $load] \
        [plain [[$output getNet] getName]] $loads [number [get_property [pin_of $output] arrival_min_rise]]]
      lappend nets [$output getNet]
    }
  }
  return $nodes
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clear pin of the loaded library that loads most, for the load that a node keeps free
set pin_cap 0.0
foreach lib_pin [get_lib_pins */*/RESET_B] {
  set pin_cap [expr {max($pin_cap, [get_property $lib_pin capacitance])}]
}
set pin_out [open $pin_file w]
puts $pin_out "RESET_B\t[number $pin_cap]"
close $pin_out

set out [open $arrival_file w]
set node_out [open $node_file w]
puts $node_out "domain\tnode\tcell\tload\tnet\tloads\tearly\tclock"
puts $out "domain\troot\tsink\tnet\tchain\tahead\tlate\tearly\tclock\trecovery\tremoval"
set others 0
dict for {root sinks} $roots {
  set release {}
  if {$root ne "PORT"} {
    set release [reset_synchronizer $root]
  }
  if {![llength $release]} {
    incr others [llength $sinks]
    continue
  }
  lassign $release flop ahead
  regexp {^(.*)\.[^.]+$} [plain [$flop getName]] -> domain
  set clock [get_property [pin_of [$flop findITerm CLK]] arrival_max_rise]
  set root_name "[plain [[$root getInst] getName]]/[[$root getMTerm] getName]"
  foreach node [tree_nodes $root] {
    puts $node_out [join [list $domain {*}$node [number $clock]] \t]
  }
  foreach sink $sinks {
    lassign $sink iterm stages inversions
    set pin [pin_of $iterm]
    if {$inversions % 2} {
      puts $faults "[get_full_name $pin] takes the inverted reset of $domain"
    }
    puts $out [join [list $domain $root_name [get_full_name $pin] [plain [[$iterm getNet] getName]] $stages $ahead \
      [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]] [number $clock] \
      [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]] \t]
  }
}
close $out
close $node_out
close $faults
puts "reset arrivals: $others clear and set pins on ports, ties or other logic"
