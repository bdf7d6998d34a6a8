source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] registers.tcl]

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

# a cell at the free place of least distance from a point, over every row, held there
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
proc place_beside {inst pin_x pin_y} {
  global block taken site_width
  set width [[$inst getMaster] getWidth]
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
    error "place: no free site for [$inst getName]"
  }
  lassign $best cost row x
  dict lappend taken $row [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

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
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  place_beside $register [$pin xCenter] [$pin yCenter]
  incr placed
}
puts "place: $placed output registers beside their pins"

# Where the settings ask for it, the capture flops of each buffer macro stand along its pin edge,
# each at the free site nearest the output pin that it loads, so that the macro's read, which
# takes most of the cycle, ends in a short wire and the capture leaves lie in a line. Left to the
# placer, one capture flop of the derivative stood 702 um from its pin, and the timing-driven
# placement put inverter pairs on the output nets. helena_vce's placement keeps its capture flops
# within 30 um of their pins by itself, and its layout stays as released.
if {$::env(PLACE_CAPTURE_FLOPS)} {
  set captured 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(FLOORPLAN_BUFFER_MACRO)} {
      continue
    }
    set pins {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [list [[$iterm getMTerm] getName] $iterm]
      }
    }
    foreach entry [lsort -dictionary -index 0 $pins] {
      set iterm [lindex $entry 1]
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [is_flop [$flop getMaster]]} {
          place_beside $flop $pin_x $pin_y
          incr captured
        }
      }
    }
  }
  puts "place: $captured capture flops along their macros' pin edges"
}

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
