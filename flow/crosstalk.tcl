source [file join [file dirname [info script]] setup.tcl]

# extraction with the couplings kept by pairs of nets
source [file join [file dirname [info script]] cuts.tcl]
set_cut_resistances $tech $::env(FLOW_TECH_LEF)
extract_parasitics -ext_model_file $::env(FINISH_RC_RULES) -for_timing -pairs

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock nets from each clock port, through buffers, inverters and clock gates
set nets {}
set root_gate [$block findInst u_clock_ctrl.u_root_gate.u_cell]
foreach clock {core_clk rx_clk reg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "crosstalk: no net on the clock port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  set count 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set sinks 0
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([$master isSequential] && $pin eq "CLK" && [$master findMTerm GCLK] eq "NULL")} {
        incr sinks
      } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
        incr gated
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
    set driver [$net getFirstOutput]
    set driver_cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    if {$depth == 0} {
      set role port
    } elseif {$driver ne "NULL" && [$driver getInst] eq $root_gate} {
      set role "root gate"
    } elseif {$driver_cell eq "sg13g2_slgcp_1"} {
      set role gated
    } elseif {$sinks && !$gated && $depth > 0} {
      set role leaf
    } else {
      set role branch
    }
    dict set nets [$net getName] [list clock $clock $depth $role $driver_cell]
    incr count
  }
  puts "crosstalk: $clock, $count nets"
}

# reset tree nets by their names, and the synchronizer output ahead of each root
set resets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^reset_(.+)_(root|delay\d+|\d+_\d+)_net$} $name -> domain node]} {
    continue
  }
  set level [expr {[regexp {^(\d+)_} $node -> number] ? $number : $node}]
  set driver [$net getFirstOutput]
  dict set nets $name [list reset $domain $level tree [[[$driver getInst] getMaster] getName]]
  incr resets
  if {$node ne "root" && ![string match delay* $node]} {
    continue
  }
  set source [input_net_of [$driver getInst]]
  if {$source ne "NULL" && ![regexp {^reset_} [$source getName]]} {
    set driver [$source getFirstOutput]
    dict set nets [$source getName] [list reset $domain synchronizer tree [[[$driver getInst] getMaster] getName]]
    incr resets
  }
}
puts "crosstalk: $resets reset tree nets"
if {!$resets} {
  error "crosstalk: no reset tree nets"
}

# coupling of each net at the slow corner
set rows {}
dict for {name fields} $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "crosstalk: the timer has no net $name"
  }
  set wired [$block findNet $name]
  if {[$wired getWire] eq "NULL" && [llength [$wired getITerms]] > 1} {
    error "crosstalk: $name has no routed wire"
  }
  # a leaf kept free for a later change drives nothing yet and has no wire to couple
  if {[$wired getWire] eq "NULL"} {
    dict set rows $name [list {*}$fields 0 0.0 [expr {1000.0 * [get_property $net capacitance]}] 0.0 0.0 0.0]
    continue
  }
  with_output_to_variable text {report_net_couplings -digits 3 $name}
  if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)} $text -> wire coupled unnamed]} {
    error "crosstalk: no coupling figures for $name: [string trim $text]"
  }
  set total [expr {1000.0 * [get_property $net capacitance]}]
  set share [expr {$total > 0 ? $coupled / $total : 0.0}]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  dict set rows $name [list {*}$fields $fanout $wire $total $coupled $unnamed $share]
}

# The router names its own estimate only for the worst net that it cannot cure, in the repair's
# messages. The repair is run on this session alone, which is never saved, and after each call the
# named net's loads are moved to a spare net, so that the next call names the next net.
set router {}
set first ""
set spare 0
while {$spare < 200} {
  with_output_to_variable text {repair_design}
  if {$first eq ""} {
    set first "no net found"
    regexp {RSZ-9970\] ([^\n]*)} $text -> first
    regexp {RSZ-9971\] ([^\n]*)} $text -> first_worst
  }
  if {![regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+) of the supply} \
          $text -> count worst move]} {
    break
  }
  dict set router $worst $move
  set worst_net [$block findNet $worst]
  $worst_net setDoNotTouch 0
  set holder [odb::dbNet_create $block crosstalk_spare[incr spare]]
  foreach iterm [$worst_net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $holder
    }
  }
}
if {$spare >= 200} {
  error "crosstalk: the router named over 200 nets"
}

# table and summary
set table $::env(FLOW_OUT)/crosstalk.tsv
set out [open $table.partial w]
puts $out [join {net kind domain level role driver fanout wire_ff total_ff coupled_ff unnamed_ff coupled_share router_move} \t]
set worst_share {"" 0.0}
foreach name [lsort -dictionary [dict keys $rows]] {
  lassign [dict get $rows $name] kind domain level role driver fanout wire total coupled unnamed share
  set move [expr {[dict exists $router $name] ? [dict get $router $name] : "-"}]
  puts $out [join [list $name $kind $domain $level $role $driver $fanout [format %.2f $wire] [format %.2f $total] \
    [format %.2f $coupled] [format %.2f $unnamed] [format %.3f $share] $move] \t]
  if {$share > [lindex $worst_share 1]} {
    set worst_share [list $name $share]
  }
}
dict for {name move} $router {
  if {![dict exists $rows $name]} {
    puts $out [join [list $name other - - - - - - - - - - $move] \t]
  }
}
close $out
file rename -force $table.partial $table

set clocks [llength [lsearch -all -index 0 [dict values $rows] clock]]
set flagged [dict size $router]
set router_worst {"" 0.0}
dict for {name move} $router {
  if {$move > [lindex $router_worst 1]} {
    set router_worst [list $name $move]
  }
}
puts "crosstalk: router, $first"
if {[info exists first_worst]} {
  puts "crosstalk: router, $first_worst"
}
puts [format "crosstalk: %d clock and %d reset tree nets, largest coupled share %.3f (%s); the router flags %d nets%s" \
  $clocks $resets [lindex $worst_share 1] [lindex $worst_share 0] $flagged \
  [expr {$flagged ? ", worst [lindex $router_worst 0] at [lindex $router_worst 1] of the supply" : ""}]]
