source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Output registers stand beside their pins, at the free sites nearest each pin, so that the
# port's wire is short and the long wire lies ahead of the register, inside the cycle. The rows
# are cut around the macros and the keep-out, so each row is one free stretch.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the register that drives a port from Q or Q_N through buffers only
proc port_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [expr {[[$driver getMTerm] getName] in {Q Q_N} ? $inst : "NULL"}]
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [matches_any [$bterm getName] $::env(PLACE_PORT_REGISTERS)]} {
    lappend ports [list [$bterm getName] $bterm]
  }
}

set placed 0
foreach entry [lsort -dictionary -index 0 $ports] {
  set bterm [lindex $entry 1]
  set register [port_register $bterm]
  if {$register eq "NULL"} {
    error "place: [$bterm getName] is not driven by a register through buffers"
  }
  set width [[$register getMaster] getWidth]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]

  # the free place of least distance, over every row
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yCenter] - $pin_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set free [list [list [$box xMin] [$box xMax]]]
    foreach used [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
      set remaining {}
      foreach span $free {
        lassign $span from to
        if {[lindex $used 0] > $from} {
          lappend remaining [list $from [expr {min($to, [lindex $used 0])}]]
        }
        if {[lindex $used 1] < $to} {
          lappend remaining [list [expr {max($from, [lindex $used 1])}] $to]
        }
      }
      set free $remaining
    }
    foreach span $free {
      lassign $span from to
      set origin [$box xMin]
      set low [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($to - $width - $origin) / $site_width) * $site_width}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$origin + (($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($wanted, $low), $high)}]
      set cost [expr {$dy + abs($x + $width / 2 - $pin_x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
  }
  if {![llength $best]} {
    error "place: no free site for the register of [$bterm getName]"
  }
  lassign $best cost row x
  dict lappend taken $row [list $x [expr {$x + $width}]]
  $register setOrient [$row getOrient]
  $register setLocation $x [[$row getBBox] yMin]
  $register setPlacementStatus FIRM
  incr placed
}
puts "place: $placed output registers beside their pins"

# a first placement gives the chains their order
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
scan_stitch
global_connect

# The timing-driven placement keeps the buffers of its virtual repair, inverter pairs among them,
# and an output port must be driven from its register through buffers only: the port registers'
# output nets are left to the detail stage's port buffers and repair.
set port_nets {}
foreach entry $ports {
  set net [[lindex $entry 1] getNet]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# the chains' nets join the timing-driven placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
foreach net $port_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_design_area
source [file join [file dirname [info script]] checks.tcl]

write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
