source [file join [file dirname [info script]] trace.tcl]

# scan twin of each flop of the kit
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Every functional output port is driven by a register's Q or Q_N through buffers only (delay
# cells from hold repair among them), with no inverter or other logic between: synthesis turns each output port register that resets to one
# into a clear flop that drives its pin from Q_N. The check is structural, so that a netlist with an
# inverter between a register and its pin fails whichever phase the register stores. The scan
# outputs are left out; the scan stage stops, naming each port that fails.
proc port_register_drive {} {
  set block [ord::get_db_block]
  set faults {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set path {}
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
        lappend faults "[$bterm getName] has no driving cell"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend path "[$inst getName] ($master)"
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[[$inst getMaster] isSequential] && [[$driver getMTerm] getName] in {Q Q_N}} {
        incr checked
      } else {
        lappend faults "[$bterm getName] is driven by [$inst getName] ($master) pin [[$driver getMTerm] getName] through [llength $path] buffers"
      }
      break
    }
  }
  if {[llength $faults]} {
    foreach line $faults {
      puts "scan: ERROR output port not driven from a register's Q or Q_N through buffers only: $line"
    }
    error "scan: [llength $faults] output ports are not driven from a register's Q or Q_N through buffers only"
  }
  puts "scan: $checked output ports driven from a register's Q or Q_N through buffers only"
}

# The kit's scan flops have more pins than the plain ones, so each flop is rebuilt
# under its own name and its nets are moved across.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  port_register_drive
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $plain]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped for scan flops"

  # Synthesis ties the test enable of its clock gates low. Each takes scan_en, so that every
  # register behind a gate is clocked while the chains shift.
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        continue
      }
    }
    $test_enable connect $scan_en
    incr gates
  }
  puts "scan: $gates clock gates take scan_en as test enable"
}


proc is_scan_flop {inst} {
  return [string match sg13g2_sdf?bp* [[$inst getMaster] getName]]
}

# the scan flops that a net drives at D, and whether it drives anything else
proc flop_loads {net} {
  set flops {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } else {
      set other 1
    }
  }
  if {[llength [$net getBTerms]]} {
    set other 1
  }
  return [list $flops $other]
}

proc prefix_of {name} {
  return [string range $name 0 [string last . $name]]
}

# A synchronizer stage takes data from another clock, a port or a constant, and feeds exactly
# one flop of its own instance, which must follow it in the chain; the whole row of stages
# stays together so that no chain ends on a first stage or sends it elsewhere.
proc sync_follower {inst domain} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || ([$inst findITerm Q_N] ne "NULL" && [[$inst findITerm Q_N] getNet] ne "NULL")} {
    return NULL
  }
  lassign [flop_loads $q] flops other
  if {$other || [llength $flops] != 1} {
    return NULL
  }
  set next [lindex $flops 0]
  if {[prefix_of [$next getName]] ne [prefix_of [$inst getName]] || [dict get $domain $next] ne [dict get $domain $inst]} {
    return NULL
  }
  return $next
}

proc is_first_stage {inst domain} {
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} {
    return 0
  }
  if {[llength [$d getBTerms]]} {
    return 1
  }
  set driver [driver_of $d]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
}

# Flops are ordered along bands across the die, alternating in direction, and the order is
# cut into chains of equal length; no chain mixes clocks.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {$::env(SCAN_BAND) * $dbu}]
  set chains_of [dict create core_clk $::env(SCAN_CORE_CHAINS) rx_clk 1 reg_clk 1]
  set first_port [dict create core_clk 0 rx_clk $::env(SCAN_CORE_CHAINS) reg_clk [expr {$::env(SCAN_CORE_CHAINS) + 1}]]

  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set clock [lindex [clock_path [[$inst findITerm CLK] getNet]] 0]
      if {![dict exists $chains_of $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
      }
      dict set domain $inst $clock
    }
  }

  set die_top [[$block getDieArea] yMax]
  set die_right [expr {[[$block getDieArea] xMax] + 1}]
  set test_mode [port_net test_mode]
  dict for {clock count} $chains_of {
    set keyed {}
    dict for {inst flop_clock} $domain {
      if {$flop_clock ne $clock} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {($die_top - $y) / $band}]
      lappend keyed [list [expr {$row * $die_right + ($row % 2 ? $die_right - $x : $x)}] $inst]
    }
    set ordered [lmap key [lsort -integer -index 0 $keyed] {lindex $key 1}]

    # groups that stay together, each at the place of its first stage
    set followers [dict create]
    set taken [dict create]
    foreach inst $ordered {
      if {[is_first_stage $inst $domain]} {
        set next [sync_follower $inst $domain]
        while {$next ne "NULL" && ![dict exists $taken $next]} {
          dict lappend followers $inst $next
          dict set taken $next 1
          set next [sync_follower $next $domain]
        }
      }
    }
    set groups {}
    foreach inst $ordered {
      if {[dict exists $taken $inst]} {
        continue
      }
      set group [list $inst]
      if {[dict exists $followers $inst]} {
        lappend group {*}[dict get $followers $inst]
      }
      lappend groups $group
    }

    # equal chains, cut between groups
    set total [llength $ordered]
    set filled 0
    set chain_flops [dict create]
    foreach group $groups {
      set index [expr {min($count - 1, $filled * $count / $total)}]
      dict lappend chain_flops $index {*}$group
      incr filled [llength $group]
    }

    for {set i 0} {$i < $count} {incr i} {
      set port [expr {[dict get $first_port $clock] + $i}]
      set previous [port_net "scan_in\[$port\]"]
      foreach inst [dict get $chain_flops $i] {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
          $q connect $previous
        }
      }

      # the chain's end passes a test_mode gate, so that scan_out stays low in functional mode
      set out [$block findBTerm "scan_out\[$port\]"]
      set old [$out getNet]
      set net [odb::dbNet_create $block "scan_out_${port}__chain"]
      $out connect $net
      if {$old ne "NULL"} {
        remove_dead_drivers $old
      }
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_${port}__gate"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode
      [$gate findITerm X] connect $net
      puts "scan: chain $port on $clock, [llength [dict get $chain_flops $i]] flops"
    }
  }
}

# the tie cells and buffers that drove a scan output before the chains
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}
