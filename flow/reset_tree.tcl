set reset_fanout $::env(RESET_TREE_FANOUT)
set reset_buffers $::env(RESET_TREE_BUFFERS)
set reset_bound [lindex $reset_buffers end]
set reset_wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6 / $dbu}]

proc reset_master_kind {master} {
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  return other
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cell output behind a net, through buffers, with the number of inversions
proc reset_source {net} {
  set inversions 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [reset_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set kind [reset_master_kind [[$driver getInst] getMaster]]
    if {$kind eq "other"} {
      return [list $driver $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[reset_input [$driver getInst]] getNet]
  }
  return [list NULL $inversions]
}

proc reset_is_sink {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

proc reset_flop_behind {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  lassign [reset_source [$iterm getNet]] driver inversions
  if {$driver eq "NULL" || $inversions || ![[[$driver getInst] getMaster] isSequential]} {
    return NULL
  }
  return [$driver getInst]
}

# A synchronizer's output: a gate with an input from a release flop, whose D comes from a
# first flop whose D is tied high.
proc reset_synchronizer {root} {
  set gate [$root getInst]
  if {[[$gate getMaster] isSequential]} {
    return NULL
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set release [reset_flop_behind $iterm]
    if {$release eq "NULL"} {
      continue
    }
    set first [reset_flop_behind [$release findITerm D]]
    if {$first eq "NULL"} {
      continue
    }
    set tie [lindex [reset_source [[$first findITerm D] getNet]] 0]
    if {$tie ne "NULL" && [string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
      return $release
    }
  }
  return NULL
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

# domains: clear and set pins grouped by the cell output behind them
set reset_roots {}
set reset_unbuilt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[reset_is_sink $iterm] && [$iterm getNet] ne "NULL"} {
      lassign [reset_source [$iterm getNet]] root inversions
      if {$root ne "NULL"} {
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
  set release [reset_synchronizer $root]
  if {$release eq "NULL"} {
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

set reset_built {}
set reset_tags {}
foreach domain [lsort -dictionary -index 1 [lmap pair $reset_domains {list [lindex $pair 0] [[lindex $pair 1] getName]}]] {
  lassign $domain root release_name
  regexp {^(.*)\.[^.]+$} $release_name -> synchronizer
  regsub {^u_(.*?)(_reset)?$} [lindex [split $synchronizer .] end] {\1} tag
  while {$tag in $reset_tags} {
    append tag _
  }
  lappend reset_tags $tag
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

# Each buffer, from the leaves up, is the smallest that drives its net's estimated load within
# the slew of the settings.
estimate_parasitics -placement
dict for {synchronizer built} $reset_built {
  foreach level [lindex $built 1] {
    foreach buffer $level {
      set load [get_property [get_nets [[[$buffer findITerm X] getNet] getName]] capacitance]
      set chosen ""
      foreach {cell most} $reset_buffers {
        if {$load <= $most} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        error "reset_tree: [$buffer getName] drives [format %.3f $load] pF, over the bound of [lindex $reset_buffers end-1]"
      }
      if {$chosen ne [[$buffer getMaster] getName]} {
        $buffer swapMaster [[ord::get_db] findMaster $chosen]
      }
    }
  }
}
detailed_placement

# The upper levels take the wider rule, and the tree cells and nets are dont_touch, so that the
# later repairs can neither rebuild the tree nor string buffers along it.
if {[$block findNonDefaultRule $::env(FLOW_NDR_NAME)] eq "NULL"} {
  create_ndr -name $::env(FLOW_NDR_NAME) -width $::env(FLOW_NDR_WIDTH) -spacing $::env(FLOW_NDR_SPACING)
}
estimate_parasitics -placement
dict for {synchronizer built} $reset_built {
  lassign $built root_net levels delays sinks gate
  set guarded [list $root_net]
  foreach inst [concat {*}[lrange $levels end-[expr {$::env(RESET_TREE_NDR_LEVELS) - 1}] end] $delays] {
    lappend guarded [[$inst findITerm X] getNet]
  }
  foreach net $guarded {
    assign_ndr -ndr $::env(FLOW_NDR_NAME) -net [$net getName]
  }

  set largest {"" 0.0}
  foreach inst [concat {*}$levels] {
    set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
    if {$load > [lindex $largest 1]} {
      set largest [list $inst $load]
    }
  }
  lassign $largest node load
  puts [format "reset_tree: %s: largest node load %.3f pF at %s (%s), bound %.3f pF; %d nets on rule %s" \
    $synchronizer $load [$node getName] [[$node getMaster] getName] $reset_bound [llength $guarded] $::env(FLOW_NDR_NAME)]
  if {$load > $reset_bound} {
    error "reset_tree: [$node getName] drives [format %.3f $load] pF after legalization, over the bound of $reset_bound pF"
  }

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
