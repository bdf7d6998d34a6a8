source [file join [file dirname [info script]] setup.tcl]

# A metal-only change on the released routed database. The change file lists connections, one a
# line, each pin given as INSTANCE/PIN:
#   move_loads FROM TO   every load on the net of output FROM moves to the net of output TO
#   move LOAD TO         input LOAD moves to the net of output TO
# A change may only rewire the cells of ECO_CELLS (spares, their ties, the revision ties and
# their partners). A load of another cell may move only onto an output of one of them, and no
# instance is added, removed, moved, resized or swapped.
proc eco_error {message} {
  puts "metal_eco: ERROR $message"
  exit 1
}

proc eco_cell {inst} {
  set name [$inst getName]
  regsub -all {\\} $name {} name
  foreach pattern $::env(ECO_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_pin {text line} {
  set slash [string last / $text]
  if {$slash < 1} {
    eco_error "line $line: $text is not INSTANCE/PIN"
  }
  set name [string range $text 0 [expr {$slash - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [regsub -all {([\[\]])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    eco_error "line $line: no instance $name"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_error "line $line: $name has no pin [string range $text [expr {$slash + 1}] end]"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc require_direction {iterm direction line} {
  if {[[$iterm getMTerm] getIoType] ne $direction} {
    eco_error "line $line: [pin_name $iterm] is not an [string tolower $direction]"
  }
}

# the net of output TO, made if the output is open
proc target_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[eco_name]_[incr ::eco_nets]"
    set net [odb::dbNet_create $::block $name]
    set marked [lift_dont_touch [list [$iterm getInst]]]
    $iterm connect $net
    foreach object $marked {
      $object setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
  return $net
}

proc eco_name {} {
  return "eco_[file rootname [file tail $::env(ECO_CHANGE)]]"
}

# instances as released
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal_eco: [dict size $released] instances in the base"

# the change, checked in full before anything is changed
set stream [open $::env(ECO_CHANGE)]
set edits {}
set line 0
while {[gets $stream text] >= 0} {
  incr line
  set text [string trim [regsub {#.*$} $text {}]]
  if {$text eq ""} {
    continue
  }
  if {[llength $text] != 3} {
    eco_error "line $line: '$text' is not COMMAND PIN PIN"
  }
  lassign $text command from to
  set source [find_pin $from $line]
  set target [find_pin $to $line]
  require_direction $target OUTPUT $line
  set target_ok [eco_cell [$target getInst]]
  switch -- $command {
    move_loads {
      require_direction $source OUTPUT $line
      if {![eco_cell [$source getInst]] || !$target_ok} {
        eco_error "line $line: move_loads joins outputs of cells that a metal-only change may not rewire"
      }
      if {[$source getNet] eq "NULL"} {
        eco_error "line $line: [pin_name $source] drives no net"
      }
    }
    move {
      require_direction $source INPUT $line
      if {![eco_cell [$source getInst]] && !$target_ok} {
        eco_error "line $line: [pin_name $source] may move only onto a spare or tie output"
      }
    }
    default {
      eco_error "line $line: unknown command $command"
    }
  }
  lappend edits [list $command $source $target $line]
}
close $stream
if {![llength $edits]} {
  eco_error "$::env(ECO_CHANGE) holds no change"
}

# The spares, ties and their nets are dont_touch, which also stops a reconnection: the mark is
# lifted for each edit and put back after it.
proc lift_dont_touch {objects} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  return $marked
}

# the connections, with the router's global routes held open for the touched nets
global_route -start_incremental
set eco_nets 0
set touched [dict create]
foreach edit $edits {
  lassign $edit command source target line
  set old_net [$source getNet]
  set new_net [target_net $target]
  dict set touched [$new_net getName] $new_net
  if {$command eq "move_loads"} {
    set loads {}
    foreach iterm [$old_net getITerms] {
      if {$iterm ne $source} {
        lappend loads $iterm
      }
    }
    if {[llength [$old_net getBTerms]]} {
      eco_error "line $line: the net of [pin_name $source] reaches a port"
    }
    if {![llength $loads]} {
      eco_error "line $line: the net of [pin_name $source] has no load to move"
    }
  } else {
    set loads [list $source]
  }
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
  }
  foreach iterm $loads {
    set marked [lift_dont_touch [list [$iterm getInst] $old_net $new_net]]
    $iterm disconnect
    $iterm connect $new_net
    foreach object $marked {
      $object setDoNotTouch 1
    }
    puts "metal_eco: line $line: [pin_name $iterm] from [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] to [$new_net getName]"
  }
}

# only the touched nets lose their wires
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [dict size $touched] nets touched: [dict keys $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1

# no instance added, removed, moved, resized or swapped
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "metal_eco: ERROR $name ([[$inst getMaster] getName]) added"
    incr faults
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $released $name]} {
    puts "metal_eco: ERROR $name changed from [dict get $released $name] to $now"
    incr faults
  }
  dict unset released $name
}
dict for {name before} $released {
  puts "metal_eco: ERROR $name ([lindex $before 0]) removed"
  incr faults
}
if {$faults} {
  eco_error "$faults instances differ from the base"
}
puts "metal_eco: every instance as in the base"

# The DEF is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)/metal_eco.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v

# checks of the routed layout
set antennas [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]
with_output_to_variable markers {detailed_route -check_only -output_drc $::env(FLOW_OUT)/markers.rpt}
regexp {Number of violations = (\d+)} $markers -> violations
puts "metal_eco: $antennas antenna violations, $violations router violations"
check_placement
if {$antennas || $violations} {
  eco_error "the rerouted layout is not clean"
}

# timing on extracted wires: setup at the slow corner, hold at the fast one
source [file join [file dirname [info script]] cuts.tcl]
set cuts [set_cut_resistances $tech $::env(FLOW_TECH_LEF)]
extract_parasitics -ext_model_file $::env(FINISH_RC_RULES) -for_timing
write_spef $::env(FLOW_OUT)/$::env(FLOW_TOP).spef
set reports $::env(FLOW_OUT)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
foreach {side check} {max setup min hold} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "timing: extracted, $check: [string trim $wns], [string trim $tns]"
}
puts "metal_eco: extracted and saved"
