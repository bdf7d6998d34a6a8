source [file join [file dirname [info script]] spare_grid.tcl]
source [file join [file dirname [info script]] trace.tcl]

set reset_fanout $::env(RESET_TREE_FANOUT)
set reset_buffers $::env(RESET_TREE_BUFFERS)
set reset_bound [lindex $reset_buffers end]
set reset_wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6 / $dbu}]
set reset_factor $::env(RESET_TREE_ESTIMATE_FACTOR)
set reset_bounds [dict create {*}$reset_buffers {*}$::env(RESET_TREE_DELAY_BOUNDS)]

# Room for the next metal change: the load of the free pins and their wires that a node kept for
# a cluster must still drive within its bound, with the clear pin of the kit's slow library that
# loads most.
set reset_reserve_tag $::env(RESET_TREE_RESERVE_DOMAIN)
set reset_reserve_pins $::env(RESET_TREE_RESERVE_PINS)
set reset_pin_cap 0.0
set reset_slow_lib [file rootname [file tail [lindex $::env(FLOW_SLOW_LIBS) 0]]]
foreach lib_pin [get_lib_pins $reset_slow_lib/*/RESET_B] {
  set reset_pin_cap [expr {max($reset_pin_cap, [get_property $lib_pin capacitance])}]
}
if {$reset_pin_cap <= 0} {
  error "reset_tree: no RESET_B pin in $reset_slow_lib"
}
set reset_reserve [expr {$reset_reserve_pins * ($reset_pin_cap + $::env(RESET_TREE_RESERVE_WIRE) * $reset_wire_cap * $dbu)}]
puts [format "reset_tree: a node kept for a cluster keeps %.4f pF of its bound free: %d RESET_B pins of %.4f pF and %d wires of %s um at %.3g pF/um" \
  $reset_reserve $reset_reserve_pins $reset_pin_cap $reset_reserve_pins $::env(RESET_TREE_RESERVE_WIRE) [expr {$reset_wire_cap * $dbu}]]

proc reset_is_sink {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

# Load of a group of points {x y item pin_cap} as a star of wires from its centre, which is never
# less than the tree that the estimates will route.
proc reset_load {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set load 0.0
  foreach point $points {
    lassign $point px py item cap
    set load [expr {$load + $cap + (abs($px - $x) + abs($py - $y)) * $::reset_wire_cap}]
  }
  return $load
}

# groups of at most $size points and at most the bound's load, by recursive bisection across the
# wider side
proc reset_bisect {points size} {
  set count [llength $points]
  if {$count <= $size && ($count == 1 || [reset_load $points] <= $::reset_bound)} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  if {$count <= $size} {
    set low [expr {$count / 2}]
  } else {
    set groups [expr {($count + $size - 1) / $size}]
    set low_groups [expr {$groups / 2}]
    set low [expr {round(double($count) * $low_groups / $groups)}]
    set low [expr {max($count - $size * ($groups - $low_groups), min($size * $low_groups, $low))}]
  }
  return [concat [reset_bisect [lrange $sorted 0 [expr {$low - 1}]] $size] \
    [reset_bisect [lrange $sorted $low end] $size]]
}

proc reset_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_make_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clusters with a flop of the reserve's clock within the reach of their centre, each with that
# distance; the others with theirs.
proc reset_bounded_clusters {clusters clock reach} {
  set points {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    lappend points [reset_centre $inst]
  }
  if {![llength $points]} {
    error "reset_tree: no flop of $clock found"
  }
  set bounded {}
  set others {}
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set nearest {}
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {![llength $nearest] || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $reach} {
      lappend bounded [list {*}$cluster $nearest]
    } else {
      lappend others [list {*}$cluster $nearest]
    }
  }
  return [list $bounded $others]
}

# For each bounded cluster, a group of the sinks nearest its centre, at most the fanout less the
# free pins and within the reach, or the nearest sink alone where none is within it. Returns the
# groups, each {cluster x y points} with the node's place, and the points left.
proc reset_reserved_groups {points bounded size reach} {
  set groups {}
  foreach cluster $bounded {
    lassign $cluster name cx cy
    set ranked [lsort -integer -index 0 [lmap point $points {
      list [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}] $point
    }]]
    if {![llength $ranked]} {
      break
    }
    set chosen {}
    foreach pair $ranked {
      if {[llength $chosen] >= $size || ([lindex $pair 0] > $reach && [llength $chosen])} {
        break
      }
      lappend chosen [lindex $pair 1]
    }
    set xs [lmap point $chosen {lindex $point 0}]
    set ys [lmap point $chosen {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # the node no farther from the centre than the reach, on the way from the centre to its sinks
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance > $reach} {
      set x [expr {round($cx + ($x - $cx) * double($reach) / $distance)}]
      set y [expr {round($cy + ($y - $cy) * double($reach) / $distance)}]
    }
    lappend groups [list $name $x $y $chosen]
    set taken [lmap point $chosen {lindex $point 2}]
    set left {}
    foreach point $points {
      if {[lindex $point 2] ni $taken} {
        lappend left $point
      }
    }
    set points $left
  }
  return [list $groups $points]
}

# domains: clear and set pins grouped by the cell output behind them
set reset_roots {}
set reset_unbuilt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[reset_is_sink $iterm] && [$iterm getNet] ne "NULL"} {
      lassign [reset_source [$iterm getNet]] root stages inversions
      if {$root ni {NULL PORT}} {
        dict lappend reset_roots $root [list $iterm $inversions]
      } else {
        incr reset_unbuilt
      }
    }
  }
}

set reset_domains {}
set reset_tied 0
dict for {root sinks} $reset_roots {
  set release [lindex [reset_synchronizer $root] 0]
  if {$release eq ""} {
    if {[string match sg13g2_tie* [[[$root getInst] getMaster] getName]]} {
      incr reset_tied [llength $sinks]
    } else {
      puts "reset_tree: [llength $sinks] sinks behind [[$root getInst] getName]/[[$root getMTerm] getName], no synchronizer, left as they are"
    }
    continue
  }
  foreach sink $sinks {
    if {[lindex $sink 1] % 2} {
      error "reset_tree: [[[lindex $sink 0] getInst] getName] takes the inverted reset of [$release getName]"
    }
  }
  lappend reset_domains [list $root $release]
}
puts "reset_tree: $reset_unbuilt clear and set pins on ports, $reset_tied tied off, left as they are"
if {![llength $reset_domains]} {
  error "reset_tree: no reset synchronizer found"
}

# The bounded clusters of the reserve, by the distance of their nearest flop at this placement.
# The clusters are those that the spare cell stage places later in this stage.
set reset_clusters [spare_clusters $::env(SPARE_PITCH)]
lassign [reset_bounded_clusters $reset_clusters $::env(RESET_TREE_RESERVE_CLOCK) \
  [expr {round($::env(RESET_TREE_RESERVE_FLOP_DISTANCE) * $dbu)}]] reset_bounded reset_unbounded
set reset_reserve_reach [expr {round($::env(RESET_TREE_RESERVE_REACH) * $dbu)}]
set reset_reserved [dict create]
puts [format "reset_tree: %d spare clusters, %d with a %s flop within %s um of their centre" [llength $reset_clusters] \
  [llength $reset_bounded] $::env(RESET_TREE_RESERVE_CLOCK) $::env(RESET_TREE_RESERVE_FLOP_DISTANCE)]
foreach cluster $reset_unbounded {
  lassign $cluster name cx cy distance
  puts [format "reset_tree: cluster %s at %.1f %.1f: nearest %s flop %.1f um, no node kept" $name \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $::env(RESET_TREE_RESERVE_CLOCK) [expr {double($distance) / $dbu}]]
}

set reset_built {}
set reset_tags {}
set reset_release_of [dict create]
foreach domain [lsort -dictionary -index 1 [lmap pair $reset_domains {list [lindex $pair 0] [[lindex $pair 1] getName]}]] {
  lassign $domain root release_name
  regexp {^(.*)\.[^.]+$} $release_name -> synchronizer
  regsub {^u_(.*?)(_reset)?$} [lindex [split $synchronizer .] end] {\1} tag
  while {$tag in $reset_tags} {
    append tag _
  }
  lappend reset_tags $tag
  dict set reset_release_of $tag $release_name
  set root_net [$root getNet]
  set gate [$root getInst]

  # the buffers and inverters of the present net, which go
  set sinks {}
  set old_insts {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reset_is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[reset_master_kind [$inst getMaster]] ne "other"} {
        lappend old_insts $inst
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } else {
        error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] is on the reset of $synchronizer and is no clear or set pin"
      }
    }
  }
  set old_nets {}
  foreach inst $old_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Levels of groups, from the sinks up. A buffer's input is taken at the largest buffer's
  # capacitance, since its size is chosen later.
  set provisional [[ord::get_db] findMaster [lindex $reset_buffers 0]]
  set nodes {}
  foreach iterm $sinks {
    set port [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] liberty_port]
    lappend nodes [list {*}[reset_centre [$iterm getInst]] $iterm [get_property $port capacitance]]
  }
  set buffer_cap [get_property [lindex [get_lib_pins */[lindex $reset_buffers end-1]/A] 0] capacitance]
  set levels {}
  set level 0
  while {[llength $nodes] > $reset_fanout || [reset_load $nodes] > $reset_bound} {
    incr level
    set made {}
    set index 0
    # the first level of the reserve's domain: a node of its own for each bounded cluster, named
    # after it, with the free pins left out of its fanout
    if {$level == 1 && $tag eq $reset_reserve_tag} {
      lassign [reset_reserved_groups $nodes $reset_bounded [expr {$reset_fanout - $reset_reserve_pins}] $reset_reserve_reach] \
        groups nodes
      foreach group $groups {
        lassign $group cluster x y points
        set buffer [reset_make_buffer reset_${tag}_${level}_$cluster $provisional $x $y]
        set net [[$buffer findITerm X] getNet]
        foreach node $points {
          [lindex $node 2] connect $net
        }
        lappend made [list $x $y [$buffer findITerm A] $buffer_cap]
        dict set reset_reserved $buffer $cluster
      }
    }
    foreach group [reset_bisect $nodes $reset_fanout] {
      set xs [lmap node $group {lindex $node 0}]
      set ys [lmap node $group {lindex $node 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set buffer [reset_make_buffer reset_${tag}_${level}_[incr index] $provisional $x $y]
      set net [[$buffer findITerm X] getNet]
      foreach node $group {
        [lindex $node 2] connect $net
      }
      lappend made [list $x $y [$buffer findITerm A] $buffer_cap]
    }
    if {[llength $made] >= [llength $nodes]} {
      error "reset_tree: the $synchronizer tree cannot group [llength $nodes] nodes within the bound of $reset_bound pF"
    }
    lappend levels [lmap node $made {[lindex $node 2] getInst}]
    set nodes $made
  }

  # root beside the synchronizer's output, with the delay cells ahead of it
  lassign [reset_centre $gate] x y
  set buffer [reset_make_buffer reset_${tag}_root $provisional $x $y]
  foreach node $nodes {
    [lindex $node 2] connect [[$buffer findITerm X] getNet]
  }
  lappend levels [list $buffer]
  set input [$buffer findITerm A]
  set delays {}
  set root_delay [expr {[info exists ::env(RESET_TREE_ROOT_DELAY_$tag)] ? $::env(RESET_TREE_ROOT_DELAY_$tag) : ""}]
  foreach cell $root_delay {
    set delay [reset_make_buffer reset_${tag}_delay[llength $delays] [[ord::get_db] findMaster $cell] $x $y]
    $input connect [[$delay findITerm X] getNet]
    set input [$delay findITerm A]
    lappend delays $delay
  }
  $input connect $root_net
  dict set reset_built $synchronizer [list $root_net $levels $delays [llength $sinks] $gate]
}
detailed_placement

# What a node's cell must drive within its bound: its net's estimated load times the factor of
# the settings, since the extracted load comes out above the placement estimate, and for a node
# kept for a cluster the free pins and their wires too.
proc reset_need {inst} {
  set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
  set need [expr {$load * $::reset_factor}]
  if {[dict exists $::reset_reserved $inst]} {
    set need [expr {$need + $::reset_reserve}]
  }
  return [list $load $need]
}

# A root stands beside its synchronizer, which can lie far from the top level's nodes (at the
# north pins of a small die). A root that must drive more than the largest buffer's bound, once
# its loads are sized, gets a node of its own at the centre of its loads, which takes them over
# and then gives half of them to a sibling as below.
proc reset_top_node {root} {
  set net [[$root findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set xs [lmap iterm $loads {lindex [reset_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [reset_centre [$iterm getInst]] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set node [reset_make_buffer [regsub {_root$} [$root getName] _top] [$root getMaster] $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$node findITerm X] getNet]
  }
  [$node findITerm A] connect $net
  estimate_parasitics -placement
  return $node
}

# A node below the root that must drive more than the largest buffer's bound once its loads are
# sized gives the half of its loads across its wider side to a sibling on its parent's net, where
# that net has a pin free under the fanout limit. The grouping holds the star estimate within the
# bound, and the sizing the routed estimate times the factor, which a group can pass and fail.
proc reset_split_node {node} {
  set parent [[$node findITerm A] getNet]
  if {[llength [$parent getITerms]] - 1 >= $::reset_fanout} {
    return NULL
  }
  set points {}
  foreach iterm [[[$node findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[reset_centre [$iterm getInst]] $iterm]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres {}
  foreach group $halves {
    set gx [lmap point $group {lindex $point 0}]
    set gy [lmap point $group {lindex $point 1}]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]]
  }
  set master [$node getMaster]
  set sibling [reset_make_buffer [$node getName]_split $master {*}[lindex $centres 1]]
  foreach point [lindex $halves 1] {
    [lindex $point 2] disconnect
    [lindex $point 2] connect [[$sibling findITerm X] getNet]
  }
  [$sibling findITerm A] connect $parent
  lassign [lindex $centres 0] x y
  $node setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  estimate_parasitics -placement
  return $sibling
}

# Each buffer, from the leaves up, is the smallest whose bound holds what it must drive, and
# after legalization each one over its bound takes the next size, until none is.
estimate_parasitics -placement
dict for {synchronizer built} $reset_built {
  set levels [lindex $built 1]
  set root [lindex $levels end 0]
  set depth -1
  foreach level $levels {
    incr depth
    foreach buffer $level {
      lassign [reset_need $buffer] load need
      set added {}
      if {$buffer eq $root && $need > $reset_bound} {
        set top [reset_top_node $root]
        set added [list $top [reset_split_node $top]]
        set levels [linsert $levels end-1 $added]
      } elseif {$need > $reset_bound} {
        set sibling [reset_split_node $buffer]
        if {$sibling ne "NULL"} {
          set added [list $sibling]
          lset levels $depth [concat [lindex $levels $depth] $added]
        }
      }
      foreach node $added {
        lassign [reset_need $node] added_load added_need
        foreach {cell most} $reset_buffers {
          if {$added_need <= $most} {
            $node swapMaster [[ord::get_db] findMaster $cell]
            break
          }
        }
      }
      if {[llength $added]} {
        dict set reset_built $synchronizer [lreplace $built 1 1 $levels]
        puts [format "reset_tree: %s: %s must drive %.3f pF with the factor, over %.3f pF; relieved by %s" \
          $synchronizer [$buffer getName] $need $reset_bound \
          [join [lmap node $added {format "%s (%s)" [$node getName] [[$node getMaster] getName]}] " and "]]
        lassign [reset_need $buffer] load need
      }
      set chosen ""
      foreach {cell most} $reset_buffers {
        if {$need <= $most} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        error "reset_tree: [$buffer getName] must drive [format %.3f $need] pF, over the bound of [lindex $reset_buffers end-1]"
      }
      if {$chosen ne [[$buffer getMaster] getName]} {
        $buffer swapMaster [[ord::get_db] findMaster $chosen]
      }
    }
  }
}
for {set round 1} {1} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set over {}
  dict for {synchronizer built} $reset_built {
    lassign $built root_net levels delays
    foreach inst [concat {*}$levels $delays] {
      set cell [[$inst getMaster] getName]
      if {![dict exists $reset_bounds $cell]} {
        error "reset_tree: [$inst getName] is a $cell, which has no bound in the settings"
      }
      lassign [reset_need $inst] load need
      if {$need > [dict get $reset_bounds $cell]} {
        lappend over [list $inst $cell $need]
      }
    }
  }
  if {![llength $over]} {
    break
  }
  if {$round == 5} {
    lassign [lindex $over 0] inst cell need
    error "reset_tree: [llength $over] nodes over their bound after $round rounds, [$inst getName] ($cell) must drive [format %.3f $need] pF"
  }
  foreach node $over {
    lassign $node inst cell need
    set sizes [dict keys [dict create {*}$reset_buffers]]
    set at [lsearch -exact $sizes $cell]
    if {$at < 0 || $at == [llength $sizes] - 1} {
      error "reset_tree: [$inst getName] ($cell) must drive [format %.3f $need] pF after legalization, over its bound"
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $at+1]]
  }
  puts "reset_tree: [llength $over] nodes over their bound after legalization take the next size"
}

# The upper levels take the wider rule, and the tree cells and nets are dont_touch, so that the
# later repairs can neither rebuild the tree nor string buffers along it.
if {[$block findNonDefaultRule $::env(FLOW_NDR_NAME)] eq "NULL"} {
  create_ndr -name $::env(FLOW_NDR_NAME) -width $::env(FLOW_NDR_WIDTH) -spacing $::env(FLOW_NDR_SPACING)
}
dict for {synchronizer built} $reset_built {
  lassign $built root_net levels delays sinks gate
  set guarded [list $root_net]
  foreach inst [concat {*}[lrange $levels end-[expr {$::env(RESET_TREE_NDR_LEVELS) - 1}] end] $delays] {
    lappend guarded [[$inst findITerm X] getNet]
  }
  foreach net $guarded {
    assign_ndr -ndr $::env(FLOW_NDR_NAME) -net [$net getName]
  }

  # the node that comes nearest its bound
  set largest {"" 0.0 0.0 0.0}
  foreach inst [concat {*}$levels $delays] {
    lassign [reset_need $inst] load need
    set bound [dict get $reset_bounds [[$inst getMaster] getName]]
    if {$need / $bound > [lindex $largest 3]} {
      set largest [list $inst $load $bound [expr {$need / $bound}]]
    }
  }
  lassign $largest node load bound share
  puts [format "reset_tree: %s: nearest its bound %s (%s), %.3f pF estimated, %.0f%% of its bound of %.3f pF with the factor and any reserve; %d nets on rule %s" \
    $synchronizer [$node getName] [[$node getMaster] getName] $load [expr {100 * $share}] $bound [llength $guarded] $::env(FLOW_NDR_NAME)]

  set_dont_touch [get_nets [$root_net getName]]
  set counts {}
  set total 0
  foreach inst [concat {*}$levels $delays] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
  set root [lindex $levels end 0]
  lassign [reset_centre $root] x y
  set cells [join [lmap cell [lsort -dictionary [dict keys $counts]] {format "%s %d" $cell [dict get $counts $cell]}] ", "]
  puts [format "reset_tree: %s: %d sinks, %d levels, %d buffers (%s), root at %.1f %.1f beside %s" \
    $synchronizer $sinks [llength $levels] $total $cells [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$gate getName]]
}

# Each node kept for a cluster: its place, loads, size and earliest release at the fast corner,
# which a flop on its free pins takes, against the minimum-delay budget of its domain.
if {$reset_reserve_tag ni $reset_tags} {
  error "reset_tree: no reset domain $reset_reserve_tag for the nodes kept for the clusters"
}
set release_clock [get_property [get_pins [dict get $reset_release_of $reset_reserve_tag]/CLK] arrival_max_rise]
set reach [expr {$::env(RESET_TREE_RESERVE_NODE_DISTANCE) * $dbu}]
set least {}
foreach cluster $reset_bounded {
  lassign $cluster name cx cy flop
  set node [$block findInst reset_${reset_reserve_tag}_1_$name]
  if {$node eq "NULL"} {
    error "reset_tree: no node kept for cluster $name"
  }
  lassign [reset_centre $node] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  set loads [expr {[llength [[[$node findITerm X] getNet] getITerms]] - 1}]
  lassign [reset_need $node] load need
  set cell [[$node getMaster] getName]
  set delay [expr {[get_property [get_pins [$node getName]/X] arrival_min_rise] - $release_clock}]
  if {![llength $least] || $delay < [lindex $least 1]} {
    set least [list [$node getName] $delay]
  }
  puts [format "reset_tree: cluster %s: nearest %s flop %.1f um; node %s (%s) %.1f um from the centre, %d loads, %.3f pF estimated, %.3f pF with the factor and the reserve, bound %.3f pF, release %.3f ns" \
    $name $::env(RESET_TREE_RESERVE_CLOCK) [expr {double($flop) / $dbu}] [$node getName] $cell [expr {double($distance) / $dbu}] \
    $loads $load $need [dict get $reset_bounds $cell] $delay]
  if {$distance > $reach} {
    error "reset_tree: [$node getName] stands [format %.1f [expr {double($distance) / $dbu}]] um from the centre of $name, over $::env(RESET_TREE_RESERVE_NODE_DISTANCE) um"
  }
  if {$loads > $reset_fanout - $reset_reserve_pins} {
    error "reset_tree: [$node getName] has $loads loads, over [expr {$reset_fanout - $reset_reserve_pins}]"
  }
  if {$delay < $::env(RESET_TREE_RESERVE_MIN_DELAY)} {
    error "reset_tree: [$node getName] releases [format %.3f $delay] ns after the clock, under the budget of $::env(RESET_TREE_RESERVE_MIN_DELAY) ns"
  }
}
puts [format "reset_tree: %d nodes kept for %d bounded clusters, each with at least %d of its %d loads free, least release %.3f ns at %s (placement estimates, ideal clocks)" \
  [dict size $reset_reserved] [llength $reset_bounded] $reset_reserve_pins $reset_fanout {*}[lreverse $least]]
