# Sourced in a timing session with one corner, the layout, its parasitics and a mode's constraints
# loaded; the caller sets arrival_file, and port_inputs and port_outputs to the port patterns of
# the budgets.

source [file join [file dirname [info script]] .. flow registers.tcl]
source [file join [file dirname [info script]] .. flow trace.tcl]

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

proc name_of {object} {
  return [get_full_name $object]
}

# registers on the paths of the port budgets, by name
set port_register_names {}
foreach {patterns direction} [list $port_inputs forward $port_outputs backward] {
  foreach inst [dict keys [port_registers $patterns $direction]] {
    dict set port_register_names [plain [$inst getName]] 1
  }
}
if {![dict size $port_register_names]} {
  error "clock_arrivals: no register on the paths of the ports $port_inputs $port_outputs"
}

# capture flops of each macro
set capture_of {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_names [plain [$inst getName]]
  foreach flop [capture_flops $inst] {
    dict set capture_of [plain [$flop getName]] [plain [$inst getName]]
  }
}

# the clock gate of synthesis ahead of a clock pin, through buffers and inverters; the root gate
# comes from the RTL and gates every core register, so it is passed
proc gate_of {pin} {
  foreach gate [lindex [clock_path [[sta::sta_to_db_pin $pin] getNet]] 1] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      return ""
    }
    if {![string match *u_root_gate* [$gate getName]]} {
      return [plain [$gate getName]]
    }
  }
  return ""
}

# arrivals exist once the timer has run
report_worst_slack -max

# setup and hold of each clock gate's enable, and the worst enable paths
set gate_pins {}
set gates [open [file rootname $arrival_file].gates.tsv w]
puts $gates "gate\tpin\tsetup\thold"
foreach inst [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -to [get_pins -of_objects $inst -filter "name == GATE"] -path_delay $side]
    lappend slacks [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "none"}]
  }
  lappend gate_pins [get_pins -of_objects $inst -filter "name == GATE"]
  puts $gates "[name_of $inst]\tGATE\t[join $slacks \t]"
}
close $gates
if {[llength $gate_pins]} {
  report_checks -to $gate_pins -path_delay max -format full_clock_expanded -digits 3 > [file rootname $arrival_file].gates_setup.rpt
  report_checks -to $gate_pins -path_delay min -format full_clock_expanded -digits 3 > [file rootname $arrival_file].gates_hold.rpt
}

set out [open $arrival_file w]
puts $out "clock\tkind\tsink\towner\tgate\tearly\tlate\tnet"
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
  } elseif {[dict exists $port_register_names $name]} {
    set kind port
  } else {
    set kind flop
  }
  foreach arrival [arrival_of $pin] {
    lassign $arrival clock early late
    puts $out "$clock\t$kind\t[name_of $pin]\t$owner\t[gate_of $pin]\t$early\t$late\t[plain [[[sta::sta_to_db_pin $pin] getNet] getName]]"
  }
}
close $out
