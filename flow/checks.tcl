set faults {}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraints: $line"
  }
}

# unconstrained endpoints
with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count]} {
  lappend faults "timing: $count unconstrained endpoints"
  puts $setup_report
}

# legal macros and supply pins on their nets
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "macro: $name is turned [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro: $name lies outside the die"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro: $name overlaps $other_name"
      }
    }
    lappend macros [list $name $box]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach other $macros {
    lassign $other name box
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend faults "macro: $name lies in the keep-out"
    }
  }
}

# every Metal4 supply shape of a macro holds a via up to the Metal5 straps of its net
set bin [expr {10 * $dbu}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(FLOW_OUT)/grid_$net.rpt} message]} {
    lappend faults "supply: $net grid: $message"
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        for {set x [expr {[$sbox xMin] / $bin}]} {$x <= [$sbox xMax] / $bin} {incr x} {
          dict lappend vias $net,$x [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
set shapes 0
foreach other $macros {
  set inst [$block findInst [lindex $other 0]]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set shape [odb::Rect]
        $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $shape
        incr shapes
        set reached 0
        set key $net,[expr {([$shape xMin] + [$shape xMax]) / 2 / $bin}]
        if {[dict exists $vias $key]} {
          foreach cut [dict get $vias $key] {
            lassign $cut x0 y0 x1 y1
            if {$x0 < [$shape xMax] && [$shape xMin] < $x1 && $y0 < [$shape yMax] && [$shape yMin] < $y1} {
              set reached 1
              break
            }
          }
        }
        if {!$reached} {
          lappend faults "supply: a $net pin of [$inst getName] at [$shape xMin] [$shape yMin] reaches no strap"
        }
      }
    }
  }
}
puts "check: $shapes macro supply shapes"

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "checks: [llength $faults] faults"
}
puts "check: constraints, endpoints, macros and supplies pass"
