source [file join [file dirname [info script]] setup.tcl]

# A metal-only change on the released routed database. The change file lists connections, one a
# line, each pin given as INSTANCE/PIN:
#   move_loads FROM TO        every load on the net of output FROM moves to the net of output TO
#   move LOAD TO              input LOAD moves to the net of output TO
#   tap INPUT DRIVER          a spare input joins the data net of design output DRIVER
#   drive LOAD OUTPUT         design input LOAD moves onto spare output OUTPUT
#   clock CLOCK LEAF          a spare flop's clock joins the net of clock tree leaf buffer LEAF
#   clear CLEAR NODE DOMAIN   a spare flop's clear joins node NODE of the reset tree of DOMAIN
# A change may only rewire the cells of ECO_CELLS (spares, their ties, the revision ties and
# their partners), and no pin of a cell that FLOW_BARRED_CELLS names. A load of another cell may
# move only onto an output of one of them, and no instance is added, removed, moved, resized or
# swapped.
proc eco_error {message} {
  puts "metal_eco: ERROR $message"
  exit 1
}

proc eco_cell {inst} {
  set name [plain_name $inst]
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
  if {[[$inst getMaster] getName] in $::env(FLOW_BARRED_CELLS)} {
    eco_error "line $line: $name is a [[$inst getMaster] getName], which the flow bars"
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

proc plain_name {inst} {
  return [regsub -all {\\} [$inst getName] {}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc clear_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

proc buffer_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# what the loads of a net are: clock if any is a clock pin, reset if any is a clear or set pin
proc net_kind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_pin $iterm]} {
      return clock
    }
    if {[$iterm isInputSignal] && [clear_pin $iterm]} {
      return reset
    }
  }
  return data
}

# Up from a leaf buffer through the tree's buffers to the clock's root gate or port. A register
# clock gate on the way means the leaf is gated, and the spare flop would stop with its registers.
proc clock_root {iterm line} {
  set inst [$iterm getInst]
  while {[buffer_cell $inst]} {
    set input [input_of $inst]
    if {$input eq "NULL"} {
      eco_error "line $line: [plain_name $inst] on the way up from [pin_name $iterm] has an open input"
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni $::clock_ports} {
        eco_error "line $line: [pin_name $iterm] leads up to port [$bterm getName], which is no clock source"
      }
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      eco_error "line $line: [pin_name $iterm] leads up to the undriven net [$net getName]"
    }
    set inst [$driver getInst]
  }
  set name [plain_name $inst]
  if {$name in $::env(ECO_CLOCK_ROOTS)} {
    return $name
  }
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    eco_error "line $line: [pin_name $iterm] is behind the register clock gate $name, not on an ungated leaf"
  }
  eco_error "line $line: [pin_name $iterm] is behind $name ([[$inst getMaster] getName]), which is neither a clock tree buffer nor a clock root"
}

# A reset tree node is a buffer reset_<domain>_<level>_<n>, a node kept for a spare cluster
# (reset_<domain>_1_c<column>r<row>) or the root, and leads up through the domain's buffers to
# that root.
proc reset_node {iterm domain line} {
  set inst [$iterm getInst]
  set root reset_${domain}_root
  if {[$::block findInst $root] eq "NULL"} {
    eco_error "line $line: there is no reset tree of domain $domain ($root)"
  }
  if {![regexp "^reset_${domain}_(\\d+_\\d+|\\d+_c\\d+r\\d+|root)\$" [plain_name $inst]] || [[$iterm getMTerm] getName] ne "X"} {
    eco_error "line $line: [pin_name $iterm] is not a node of the $domain reset tree"
  }
  while {[plain_name $inst] ne $root} {
    set input [input_of $inst]
    set driver [expr {$input eq "NULL" ? "NULL" : [driver_of [$input getNet]]}]
    if {$driver eq "NULL" || ![string match reset_${domain}_* [plain_name [$driver getInst]]]} {
      eco_error "line $line: [pin_name $iterm] does not lead up to $root"
    }
    set inst [$driver getInst]
  }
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
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set forms {move_loads {FROM TO} move {LOAD TO} tap {INPUT DRIVER} drive {LOAD OUTPUT} clock {CLOCK LEAF} clear {CLEAR NODE DOMAIN}}
set stream [open $::env(ECO_CHANGE)]
set edits {}
set loads_after [dict create]
set line 0
while {[gets $stream text] >= 0} {
  incr line
  set text [string trim [regsub {#.*$} $text {}]]
  if {$text eq ""} {
    continue
  }
  set command [lindex $text 0]
  if {![dict exists $forms $command]} {
    eco_error "line $line: unknown command $command"
  }
  if {[llength $text] != [llength [dict get $forms $command]] + 1} {
    eco_error "line $line: '$text' is not $command [dict get $forms $command]"
  }
  lassign $text command from to domain
  set source [find_pin $from $line]
  set target [find_pin $to $line]
  require_direction $target OUTPUT $line
  set source_spare [eco_cell [$source getInst]]
  set target_spare [eco_cell [$target getInst]]
  set note ""
  if {$command eq "move_loads"} {
    require_direction $source OUTPUT $line
    if {!$source_spare || !$target_spare} {
      eco_error "line $line: move_loads joins outputs of cells that a metal-only change may not rewire"
    }
    if {[$source getNet] eq "NULL"} {
      eco_error "line $line: [pin_name $source] drives no net"
    }
    if {[llength [[$source getNet] getBTerms]]} {
      eco_error "line $line: the net of [pin_name $source] reaches a port"
    }
    set moved [load_count [$source getNet]]
    if {!$moved} {
      eco_error "line $line: the net of [pin_name $source] has no load to move"
    }
  } else {
    require_direction $source INPUT $line
    set moved 1
  }
  switch -- $command {
    move {
      if {!$source_spare && !$target_spare} {
        eco_error "line $line: [pin_name $source] may move only onto a spare or tie output"
      }
    }
    tap {
      if {!$source_spare} {
        eco_error "line $line: tap takes an input of a spare, not [pin_name $source]"
      }
      if {[clock_pin $source] || [clear_pin $source]} {
        eco_error "line $line: [pin_name $source] is a clock, clear or set pin, which clock or clear connects"
      }
      if {$target_spare} {
        eco_error "line $line: tap takes a design output, not [pin_name $target]"
      }
      set net [$target getNet]
      if {$net eq "NULL"} {
        eco_error "line $line: [pin_name $target] drives no net"
      }
      if {[llength [$net getBTerms]]} {
        eco_error "line $line: the net of [pin_name $target] reaches a port, whose load the specification sets"
      }
      if {[net_kind $net] ne "data"} {
        eco_error "line $line: the net of [pin_name $target] is a [net_kind $net] net, which clock or clear connects"
      }
    }
    drive {
      if {$source_spare} {
        eco_error "line $line: drive takes an input of a design cell, not [pin_name $source]"
      }
      if {[clock_pin $source] || [clear_pin $source]} {
        eco_error "line $line: [pin_name $source] is a clock, clear or set pin, which a spare output may not drive"
      }
      if {!$target_spare} {
        eco_error "line $line: [pin_name $source] may be driven only by a spare or tie output, not [pin_name $target]"
      }
    }
    clock {
      if {!$source_spare || ![[[$source getInst] getMaster] isSequential] || ![clock_pin $source]} {
        eco_error "line $line: [pin_name $source] is not the clock pin of a spare flop"
      }
      if {![buffer_cell [$target getInst]]} {
        eco_error "line $line: [pin_name $target] is not the output of a clock tree buffer"
      }
      set net [$target getNet]
      if {$net eq "NULL" || [net_kind $net] ne "clock"} {
        eco_error "line $line: [pin_name $target] drives no register clock pin, so it is no clock tree leaf"
      }
      set note ", a leaf of [clock_root $target $line]"
    }
    clear {
      if {!$source_spare || [[$source getMTerm] getName] ne "RESET_B" || ![clear_pin $source]} {
        eco_error "line $line: [pin_name $source] is not the clear pin of a spare flop"
      }
      reset_node $target $domain $line
      set note ", a node of the $domain reset tree"
    }
  }

  # loads of each net once the whole change is made
  set key [expr {[$target getNet] eq "NULL" ? [pin_name $target] : [[$target getNet] getName]}]
  if {![dict exists $loads_after $key]} {
    dict set loads_after $key [expr {[$target getNet] eq "NULL" ? 0 : [load_count [$target getNet]]}]
  }
  dict incr loads_after $key $moved
  if {[$source getNet] ne "NULL" && $command ne "move_loads"} {
    set old [[$source getNet] getName]
    if {![dict exists $loads_after $old]} {
      dict set loads_after $old [load_count [$source getNet]]
    }
    dict incr loads_after $old -1
  }
  lappend edits [list $command $source $target $line $key $note]
}
close $stream
if {![llength $edits]} {
  eco_error "$::env(ECO_CHANGE) holds no change"
}
foreach edit $edits {
  lassign $edit command source target line key
  if {$command in {tap drive clock clear} && [dict get $loads_after $key] > $::env(ECO_MAX_FANOUT)} {
    eco_error "line $line: $key would drive [dict get $loads_after $key] loads, over the fanout limit of $::env(ECO_MAX_FANOUT)"
  }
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

# each net's wire as released, to find the nets that the router moves beyond the touched ones
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 {}}
  }
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return [list [$wire getLength] $data]
}
set released_wires [dict create]
foreach net [$block getNets] {
  dict set released_wires [$net getName] [wire_record $net]
}

# the connections, with the router's global routes held open for the touched nets
global_route -start_incremental
set eco_nets 0
set touched [dict create]
foreach edit $edits {
  lassign $edit command source target line key note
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
    puts "metal_eco: line $line: [pin_name $iterm] from [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] to [$new_net getName]$note"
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

# nets rerouted beyond the touched ones, largest change of length first
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  set before [expr {[dict exists $released_wires $name] ? [dict get $released_wires $name] : {0 {}}}]
  set after [wire_record $net]
  if {[lindex $before 1] ne [lindex $after 1]} {
    set length_before [expr {[lindex $before 0] / double($dbu)}]
    set length_after [expr {[lindex $after 0] / double($dbu)}]
    set change [expr {$length_after - $length_before}]
    lappend rerouted [list $name $length_before $length_after $change [expr {abs($change)}]]
  }
}
set rerouted [lsort -real -decreasing -index 4 $rerouted]
set stream [open $::env(FLOW_OUT)/rerouted.tsv w]
puts $stream "net\tbefore_um\tafter_um\tchange_um"
set total_before 0.0
set total_after 0.0
foreach net $rerouted {
  lassign $net name length_before length_after change
  puts $stream [format "%s\t%.2f\t%.2f\t%+.2f" $name $length_before $length_after $change]
  set total_before [expr {$total_before + $length_before}]
  set total_after [expr {$total_after + $length_after}]
}
close $stream
set largest [expr {[llength $rerouted] ? [format ", largest change %+.2f um on %s" [lindex $rerouted 0 3] [lindex $rerouted 0 0]] : ""}]
puts [format "metal_eco: %d nets rerouted beyond the %d touched, %.2f um of wire before and %.2f um after%s (rerouted.tsv)" \
  [llength $rerouted] [dict size $touched] $total_before $total_after $largest]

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

# One extraction at nominal, written for each corner with its capacitance scaled as the sign-off
# scales it. Setup is timed at the slow corner and hold at the fast one, on those files.
source [file join [file dirname [info script]] cuts.tcl]
set cuts [set_cut_resistances $tech $::env(FLOW_TECH_LEF)]
extract_parasitics -ext_model_file $::env(FINISH_RC_RULES)
set parasitics $::env(FLOW_OUT)/parasitics
file mkdir $parasitics
write_spef $parasitics/nominal.spef
set stream [open $parasitics/nominal.spef]
set nominal [read $stream]
close $stream
file delete $parasitics/nominal.spef
foreach {corner scale} $::env(ECO_CAP_SCALES) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
    eco_error "the extracted SPEF has no C_UNIT of 1 PF to scale"
  }
  set stream [open $parasitics/$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef -corner $corner $parasitics/$corner.spef
  puts "metal_eco: parasitics/$corner.spef, capacitance scaled by $scale"
}
set reports $::env(FLOW_OUT)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
foreach {side check corner} {max setup slow min hold fast} {
  set worst ""
  set negative 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set negative [expr {$negative + min($slack, 0.0)}]
  }
  puts [format "timing: %s at %s, worst slack %.3f, total negative %.3f" $check $corner $worst $negative]
}
puts "metal_eco: extracted and saved"
