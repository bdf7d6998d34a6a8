source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] registers.tcl]

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc centre_of {box} {
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# root gate at the core_clk pin, as the first cell of the tree
set clock_port [$block findBTerm core_clk]
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y
set root_gate [$block findInst u_clock_ctrl.u_root_gate.u_cell]
set root_x [expr {$pin_x - 10.0}]
set root_y [expr {$pin_y - $::env(CTS_ROOT_DEPTH)}]
$root_gate setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]

# The free-running sinks hang on a branch of their own beside the root gate, which the tree builder
# builds as a separate tree; its root is delayed after the tree to meet the gated leaves.
set free_sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm getInst] ne $root_gate} {
    lappend free_sinks [pin_of $iterm]
  }
}
set free_root [insert_buffer -buffer_cell $::env(CTS_DRIVER) -load_pins $free_sinks \
  -location [list [expr {$pin_x + 10.0}] $root_y] -buffer_name core_free_root -net_name core_free]
puts "cts: [llength $free_sinks] free-running sinks on [get_full_name $free_root]"

# Each macro gets a driver beside its clock pins. It feeds the clock pins directly and the capture
# flops through one leaf buffer for every eight of them, in order along the pin edge, so that the
# macro's clock comes first.
set local_nets {}
set index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach name {A_CLK B_CLK CLK} {
    set iterm [$macro findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  # Capture flops behind a clock gate of synthesis are left to the tree builder, which balances
  # the gate's branch against the rest of the tree, so they come about level with the mean.
  set macro_net [[lindex $clock_pins 0] getNet]
  set keyed {}
  set gated 0
  foreach flop [capture_flops $macro] {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq $macro_net} {
      lappend keyed [list [lindex [$flop getLocation] 0] $flop]
      continue
    }
    set gate_out [$clock_net getFirstOutput]
    if {$gate_out eq "NULL" || [[[$gate_out getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "cts: capture flop [$flop getName] of [$macro getName] is clocked apart from the macro"
    }
    incr gated
  }
  set flops [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]

  set pins [lmap iterm $clock_pins {pin_of $iterm}]
  set leaves {}
  for {set i 0} {$i < [llength $flops]} {incr i 8} {
    set group [lrange $flops $i [expr {$i + 7}]]
    set x 0.0
    set y 0.0
    foreach flop $group {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + [micron $flop_x] / [llength $group]}]
      set y [expr {$y + [micron $flop_y] / [llength $group]}]
    }
    set leaf [insert_buffer -buffer_cell $::env(CTS_LEAF) -location [list $x $y] \
      -load_pins [lmap flop $group {pin_of [$flop findITerm CLK]}] \
      -buffer_name macro${index}_capture -net_name macro${index}_capture]
    lappend leaves [get_pins -of_objects $leaf -filter "direction == input"]
  }
  lassign [centre_of [[lindex $clock_pins 0] getBBox]] clock_x clock_y
  if {[llength $pins] + [llength $leaves] <= $::env(RESET_TREE_FANOUT)} {
    set driver [insert_buffer -buffer_cell $::env(CTS_DRIVER) -load_pins [concat $pins $leaves] \
      -location [list $clock_x $clock_y] -buffer_name macro${index}_clock -net_name macro${index}_clock]
    puts "cts: [$macro getName]: driver [get_full_name $driver], [llength $clock_pins] clock pins, [llength $flops] capture flops on leaves, $gated behind clock gates"
    incr index
    continue
  }

  # Over the fanout limit, two drivers beside the clock pin share one parent, so that the macro's
  # clock still comes one leaf ahead of its flops. The west driver takes the clock pins and the
  # west leaves up to half the loads, the east driver the other leaves.
  set split [expr {([llength $pins] + [llength $leaves] + 1) / 2 - [llength $pins]}]
  set west [insert_buffer -buffer_cell $::env(CTS_DRIVER) -load_pins [concat $pins [lrange $leaves 0 [expr {$split - 1}]]] \
    -location [list [expr {$clock_x - 5.0}] $clock_y] -buffer_name macro${index}_clock_west -net_name macro${index}_clock_west]
  set east [insert_buffer -buffer_cell $::env(CTS_DRIVER) -load_pins [lrange $leaves $split end] \
    -location [list [expr {$clock_x + 5.0}] $clock_y] -buffer_name macro${index}_clock_east -net_name macro${index}_clock_east]
  set driver [insert_buffer -buffer_cell $::env(CTS_DRIVER) \
    -load_pins [lmap buffer [list $west $east] {get_pins -of_objects $buffer -filter "direction == input"}] \
    -location [list $clock_x $clock_y] -buffer_name macro${index}_clock -net_name macro${index}_clock]
  puts "cts: [$macro getName]: drivers [get_full_name $west] and [get_full_name $east] on [get_full_name $driver], [llength $clock_pins] clock pins, [llength $flops] capture flops on leaves, $gated behind clock gates"
  incr index
}

# the hand-built parts stay as built
foreach inst [$block getInsts] {
  if {[regexp {^(core_free_root|macro\d+_(clock|capture))} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend local_nets [[$iterm getNet] getName]
      }
    }
  }
}
detailed_placement

# Room for a later metal-only change: each spare cluster with a core_clk flop within
# SPARE_BOUND_REACH of its point (a bounded cluster) gets SPARE_FREE_LOADS placeholder sinks at
# that point on the net behind the root gate. The tree builder clusters, places and sizes a leaf
# with them as loads; they are removed after the build, which leaves that leaf, ungated, with as
# many free loads under the fanout limit. Cluster points and names are those of the spare plan.
set plan_path [file join [file dirname $::env(FLOW_IN)] spares.tsv]
if {![file exists $plan_path]} {
  error "cts: no spare plan $plan_path"
}
set cluster_points [dict create]
set plan_stream [open $plan_path]
gets $plan_stream
while {[gets $plan_stream line] >= 0} {
  lassign [split $line "\t"] name master cluster cluster_x cluster_y role
  if {$role eq "spare"} {
    dict set cluster_points $cluster [list $cluster_x $cluster_y]
  }
}
close $plan_stream
if {![dict size $cluster_points]} {
  error "cts: $plan_path lists no spare cluster"
}
set core_flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || ![$master isSequential]
      || [string match sg13g2_*lgcp_* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend core_flops [centre_of [$inst getBBox]]
}
set gated_net [[$root_gate findITerm GCLK] getNet]
set placeholder_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set placeholders [dict create]
dict for {cluster point} $cluster_points {
  lassign $point px py
  set nearest inf
  foreach flop $core_flops {
    lassign $flop fx fy
    set nearest [expr {min($nearest, abs($fx - $px) + abs($fy - $py))}]
  }
  if {$nearest > $::env(SPARE_BOUND_REACH)} {
    puts [format "cts: cluster %s unbounded, nearest core_clk flop %.1f um" $cluster $nearest]
    continue
  }
  for {set i 0} {$i < $::env(SPARE_FREE_LOADS)} {incr i} {
    set inst [odb::dbInst_create $block $placeholder_master "cts_placeholder_${cluster}_$i"]
    $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $gated_net
    dict lappend placeholders $cluster $inst
  }
}
puts "cts: [llength $core_flops] core_clk flops, [dict size $placeholders] of [dict size $cluster_points] spare clusters bounded, $::env(SPARE_FREE_LOADS) placeholder sinks each"

# Clock nets keep the kit's fanout limit of 8, and the port net holds only the root gate and the
# free-running root.
set_cts_config -skip_nets [concat core_clk [lsearch -all -inline -not -glob $local_nets core_free*]]
# The tree is built of buffers alone. Left to choose, the tree builder took inverters on one
# synthesis, and a metal-only change joins a spare flop only to a buffer leaf.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none -buf_list $::env(CTS_BUFFERS)

# the placeholders leave, and each bounded cluster's leaf keeps their loads free
set drawn_leaves [dict create]
dict for {cluster insts} $placeholders {
  lassign [dict get $cluster_points $cluster] px py
  set text {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    [$inst findITerm CLK] disconnect
    odb::dbInst_destroy $inst
    if {$driver eq "NULL"} {
      error "cts: placeholder of cluster $cluster is on no driven net"
    }
    set leaf [$driver getInst]
    dict set drawn_leaves $leaf 1
    lassign [centre_of [$leaf getBBox]] lx ly
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend text [format "%s %s %.1f um %d loads" [$leaf getName] [[$leaf getMaster] getName] \
      [expr {abs($lx - $px) + abs($ly - $py)}] $loads]
  }
  puts "cts: cluster $cluster: [join [lsort -unique $text] {; }]"
}

# A leaf buffer that leads up through buffers alone to the root gate is ungated, the kind that the
# metal-only stage's clock edit takes.
proc ungated_leaf {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return [expr {$inst eq $::root_gate}]
}
proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
# leaf buffers: tree buffers that drive no buffer or gate, with the flops behind them
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || ![$master isSequential]
        || [string match sg13g2_*lgcp_* [$master getName]]} {
      set leaf 0
      break
    }
    lappend flops [$iterm getInst]
  }
  if {$leaf && [ungated_leaf $inst]} {
    dict set leaves $inst $flops
  }
}

# Registers on the paths of the port budgets, found as the clock arrival check finds them. They
# keep their leaves, since their clock offset from the mean is bounded.
set port_flops [dict merge [port_registers $::env(CTS_PORT_INPUTS) forward] \
  [port_registers $::env(CTS_PORT_OUTPUTS) backward]]
if {![dict size $port_flops]} {
  error "cts: no register on the paths of the ports $::env(CTS_PORT_INPUTS) $::env(CTS_PORT_OUTPUTS)"
}
puts "cts: [dict size $port_flops] port registers keep their leaves"

# A leaf that placeholders drew away from a port register goes back over its own flops: the
# register's offset from the mean arrival is bounded, and the tree builder placed that leaf for
# sinks that are gone (link_up's leaf stood 350 um from it).
dict for {leaf flops} $leaves {
  if {![dict exists $drawn_leaves $leaf] || ![llength $flops]} {
    continue
  }
  set ports {}
  foreach flop $flops {
    if {[dict exists $port_flops $flop]} {
      lappend ports [$flop getName]
    }
  }
  if {![llength $ports]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre_of [$flop getBBox]] fx fy
    set x [expr {$x + $fx / [llength $flops]}]
    set y [expr {$y + $fy / [llength $flops]}]
  }
  lassign [centre_of [$leaf getBBox]] lx ly
  set master [$leaf getMaster]
  $leaf setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  puts [format "cts: leaf %s back over its %d flops, %.1f um, for port registers %s" [$leaf getName] [llength $flops] \
    [expr {abs($x - $lx) + abs($y - $ly)}] [join $ports {, }]]
}

# A bounded cluster left with no such leaf within reach, less a margin for legalization, gets one
# beside its nearest flop (port registers apart) on such a leaf whose parent net has room: the
# flop moves to a sibling of its leaf, of the same cell on the same parent net, so that its
# arrival stays that of its level.
set most_loads [expr {$::env(RESET_TREE_FANOUT) - $::env(SPARE_FREE_LOADS)}]
set reach [expr {$::env(SPARE_LEAF_REACH) - 10.0}]
set added 0
set moved 0
set moved_leaves [dict create]
dict for {cluster insts} $placeholders {
  lassign [dict get $cluster_points $cluster] px py
  set found 0
  dict for {leaf flops} $leaves {
    lassign [centre_of [$leaf getBBox]] lx ly
    if {[llength $flops] <= $most_loads && abs($lx - $px) + abs($ly - $py) <= $reach} {
      set found 1
      break
    }
  }
  if {$found} {
    continue
  }
  # A leaf with room that stands at most CTS_SPARE_NUDGE um beyond the reach moves toward the
  # cluster's point instead, once; the hand-built leaves stay where they are.
  set near {}
  dict for {leaf flops} $leaves {
    if {[llength $flops] > $most_loads || [regexp {^(core_free|macro\d+_)} [$leaf getName]]
        || [dict exists $moved_leaves $leaf]} {
      continue
    }
    lassign [centre_of [$leaf getBBox]] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {![llength $near] || $distance < [lindex $near 0]} {
      set near [list $distance $leaf $lx $ly]
    }
  }
  if {[llength $near] && [lindex $near 0] <= $reach + $::env(CTS_SPARE_NUDGE)} {
    lassign $near distance leaf lx ly
    set share [expr {($distance - ($reach - 5.0)) / $distance}]
    lassign [$leaf getLocation] x y
    $leaf setLocation [expr {round($x + $share * ($px - $lx) * $dbu)}] [expr {round($y + $share * ($py - $ly) * $dbu)}]
    puts [format "cts: cluster %s: leaf %s moved %.1f um toward the point, from %.1f um" $cluster [$leaf getName] \
      [expr {$share * $distance}] $distance]
    dict set moved_leaves $leaf 1
    incr moved
    continue
  }
  set best {}
  set nearest_leaf {}
  dict for {leaf flops} $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[load_count $parent] >= $::env(RESET_TREE_FANOUT)} {
      continue
    }
    lassign [centre_of [$leaf getBBox]] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {![llength $nearest_leaf] || $distance < [lindex $nearest_leaf 0]} {
      set nearest_leaf [list $distance $leaf $lx $ly]
    }
    foreach flop $flops {
      if {[string match spare_* [$flop getName]] || [dict exists $port_flops $flop]} {
        continue
      }
      lassign [centre_of [$flop getBBox]] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $leaf $flop $fx $fy]
      }
    }
  }
  if {![llength $nearest_leaf]} {
    puts "cts: cluster $cluster: no ungated leaf with room above it, no leaf added"
    continue
  }
  # Beside the nearest flop on such a leaf, which moves to it; where that flop is out of reach, a
  # leaf with no load goes a quarter of the way from the cluster's point to the nearest such leaf.
  if {[llength $best] && [lindex $best 0] <= $reach} {
    lassign $best distance leaf flop fx fy
    set sx [expr {$fx + 0.25 * ($px - $fx)}]
    set sy [expr {$fy + 0.25 * ($py - $fy)}]
  } else {
    lassign $nearest_leaf distance leaf lx ly
    set flop ""
    set sx [expr {$px + 0.25 * ($lx - $px)}]
    set sy [expr {$py + 0.25 * ($ly - $py)}]
  }
  set sibling [odb::dbInst_create $block [$leaf getMaster] "clkbuf_spare_$cluster"]
  set net [odb::dbNet_create $block "clknet_spare_$cluster"]
  $net setSigType CLOCK
  [$sibling findITerm A] connect [[$leaf findITerm A] getNet]
  [$sibling findITerm X] connect $net
  if {$flop ne ""} {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    dict set leaves $leaf [lsearch -all -inline -not -exact [dict get $leaves $leaf] $flop]
  }
  $sibling setLocation [expr {round($sx * $dbu)}] [expr {round($sy * $dbu)}]
  $sibling setPlacementStatus PLACED
  dict set leaves $sibling [expr {$flop eq "" ? {} : [list $flop]}]
  incr added
  puts [format "cts: cluster %s: leaf %s (%s) added %s, %.1f um from the point, sibling of %s" $cluster \
    [$sibling getName] [[$leaf getMaster] getName] [expr {$flop eq "" ? "with no load" : "beside [$flop getName]"}] \
    [expr {abs($sx - $px) + abs($sy - $py)}] [$leaf getName]]
}
puts "cts: [dict size $placeholders] bounded clusters, $moved leaves moved toward one and $added leaves added after the build"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival of the gated and the free-running sinks at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow $pin}
    regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# core registers behind the root gate, and the free-running ones with those behind their own gates
proc behind_root_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $::root_gate} {
      return 1
    }
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}
set gated_sinks {}
set free_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[behind_root_gate $pin]} {
    lappend gated_sinks $pin
  } else {
    lappend free_registers $pin
  }
}

# Delay the branch that comes first at its root, one buffer at a time, until the free-running
# registers meet those behind the root gate: the free root, or the root gate's clock pin.
set gap [expr {[mean_arrival $gated_sinks] - [mean_arrival $free_registers]}]
puts [format "cts: free-running registers %.3f ns ahead of the gated ones" $gap]
set step 0
while {abs($gap) > $::env(CTS_FREE_TOLERANCE) && $step < 8} {
  if {$gap > 0} {
    set input [get_pins -of_objects $free_root -filter "direction == input"]
    unset_dont_touch $free_root
    set delay [insert_buffer -buffer_cell $::env(CTS_DELAY) -load_pins $input \
      -location [list [expr {$pin_x + 10.0}] [expr {$root_y - 4.0 * ($step + 1)}]] \
      -buffer_name core_free_delay -net_name core_free_delay]
    set_dont_touch $free_root
    set free_root $delay
  } else {
    lassign [$root_gate getLocation] gate_x gate_y
    set delay [insert_buffer -buffer_cell $::env(CTS_DELAY) -load_pins [get_pins -of_objects [get_cells [$root_gate getName]] -filter "name == CLK"] \
      -location [list [micron $gate_x] [expr {[micron $gate_y] - 4.0}]] -buffer_name core_gated_delay -net_name core_gated_delay]
  }
  set_dont_touch $delay
  detailed_placement
  estimate_parasitics -placement
  set next [expr {[mean_arrival $gated_sinks] - [mean_arrival $free_registers]}]
  puts [format "cts: delay buffer %d, free-running registers %.3f ns ahead" [incr step] $next]
  if {$next * $gap < 0 && abs($next) > $::env(CTS_FREE_TOLERANCE)} {
    break
  }
  set gap $next
}

# trunks and upper tree levels of each clock on the wider rule
if {[$block findNonDefaultRule $::env(FLOW_NDR_NAME)] eq "NULL"} {
  create_ndr -name $::env(FLOW_NDR_NAME) -width $::env(FLOW_NDR_WIDTH) -spacing $::env(FLOW_NDR_SPACING)
}
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
  for {set depth 0} {$depth <= $::env(CTS_NDR_LEVELS) && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      assign_ndr -ndr $::env(FLOW_NDR_NAME) -net [$net getName]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
          continue
        }
        foreach output [$master getMTerms] {
          set pin [[$iterm getInst] findITerm [$output getName]]
          if {[$output getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    puts "cts: [get_name $clock], [llength $nets] nets $depth cells below the port on rule $::env(FLOW_NDR_NAME)"
    set nets $next
  }
}

report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Port budgets follow the tree: the constraints are read again with the tree built, which gives
# the port delays their reference registers at the mean arrival.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(FLOW_SDC)}
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at the fast one; the SRAM inputs need a margin for hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
set reports $::env(FLOW_OUT)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
foreach {side check} {max "setup, slow corner" min "hold, fast corner"} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "timing: $check: [string trim $wns], [string trim $tns]"
}
report_design_area

write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
puts "cts: trees built and timing repaired"
