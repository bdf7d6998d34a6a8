source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# gaps between macros side by side, where the rows run between them
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set gaps {}
foreach left $boxes {
  lassign $left -> bottom right top
  set nearest {}
  foreach other $boxes {
    lassign $other x0 y0
    if {$x0 > $right && $y0 < $top && [lindex $other 3] > $bottom && ($nearest eq "" || $x0 < $nearest)} {
      set nearest $x0
    }
  }
  if {$nearest ne ""} {
    lappend gaps [list $right $nearest]
  }
}
set gaps [lsort -unique -real -index 0 $gaps]

# Metal1 rails join the TopMetal1 pins directly: Metal5 runs along the rails and can't feed them,
# so its straps lie over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins

# The TopMetal1 pins repeat at their pitch with a pair centred in the first gap, and each gap
# that the pattern misses gets a pair of its own, so that the rows between macros are fed too.
# The pitch bounds the drop along the Metal1 rails, which is most of the static drop (6.5% at
# 75.6 um, 2.7% at 37.8 um at placement); 6 um pins also give the layer its 25% density.
set pin_width $::env(PDN_PIN_WIDTH)
set pin_pitch $::env(PDN_PIN_PITCH)
proc snap {value} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format %.3f [expr {round($value * $dbu / $grid) * $grid / double($dbu)}]]
}
proc straps_within {from to first pitch width} {
  set edge [expr {$first + ceil(($from - $first) / $pitch) * $pitch}]
  return [expr {$edge + $width <= $to}]
}
lassign [lindex $gaps 0] from to
set first [expr {($from + $to) / 2.0 - $pin_pitch / 4.0 - $pin_width / 2.0}]
set first [expr {$core_left + [snap [expr {fmod($first - $core_left, $pin_pitch)}]]}]
add_pdn_stripe -grid core -layer TopMetal1 -width $pin_width -pitch $pin_pitch -offset [snap [expr {$first - $core_left}]]
foreach gap $gaps {
  lassign $gap from to
  if {[straps_within $from $to $first $pin_pitch $pin_width] &&
      [straps_within $from $to [expr {$first + $pin_pitch / 2.0}] $pin_pitch $pin_width]} {
    continue
  }
  set distance [expr {($to - $from) / 2.0}]
  set offset [expr {($from + $to - $distance - $pin_width) / 2.0 - $core_left}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $pin_width -pitch $pin_pitch \
    -spacing [snap [expr {$distance - $pin_width}]] -offset [snap $offset] -number_of_straps 1
  puts [format "pdn: TopMetal1 pair added in the gap from %.2f to %.2f" $from $to]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps over an SRAM lie closer than its shortest VDD! pin (38.8 um), so that
# they cross every supply pin, and join the TopMetal1 pins above.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset [expr {$::env(PDN_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: grid built"

write_db $::env(FLOW_OUT)/pdn.odb
