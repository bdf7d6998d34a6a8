source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Output registers stand beside their pins, in the row nearest each pin, so that the port's wire
# is short and the long wire lies ahead of the register, inside the cycle.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc row_at_edge {y west} {
  set core [[ord::get_db_block] getCoreArea]
  set best NULL
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$west ? [$box xMin] > [$core xMin] : [$box xMax] < [$core xMax]} {
      continue
    }
    if {$best eq "NULL" || abs([$box yCenter] - $y) < abs([[$best getBBox] yCenter] - $y)} {
      set best $row
    }
  }
  return $best
}

set placed 0
foreach bterm [$block getBTerms] {
  if {![matches_any [$bterm getName] $::env(PLACE_PORT_REGISTERS)]} {
    continue
  }
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set west [expr {[$pin xMin] < [[$block getCoreArea] xMin]}]
  set row [row_at_edge [$pin yCenter] $west]
  set box [$row getBBox]
  set x [expr {$west ? [$box xMin] : [$box xMax] - [[$driver getMaster] getWidth]}]
  $driver setOrient [$row getOrient]
  $driver setLocation $x [$box yMin]
  $driver setPlacementStatus FIRM
  incr placed
}
puts "place: $placed output registers beside their pins"

# a first placement gives the chains their order
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
scan_stitch
global_connect

# the chains' nets join the timing-driven placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_design_area
source [file join [file dirname [info script]] checks.tcl]

write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
