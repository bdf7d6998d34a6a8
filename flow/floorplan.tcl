source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(FLOW_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Outline frozen at RTL freeze (53% starting utilization at 24 table entries), so that a change
# of the netlist moves neither the die nor the macros, pins and grid.
set margin $::env(FLOORPLAN_CORE_MARGIN)
set keepout $::env(FLOORPLAN_KEEPOUT)
set keepout_halo $::env(FLOORPLAN_KEEPOUT_HALO)
set rows $::env(FLOORPLAN_ROWS)
set sites $::env(FLOORPLAN_SITES)
set keepout_in_core [expr {($keepout - $margin) ** 2}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts "floorplan: standard cells $cell_area um2, macros $macro_area um2"
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um = %.0f um2, rows of %.2f and sites of %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_area $row_height $site_width]
puts [format "floorplan: starting utilization without the keep-out %.1f%%, target %s%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}] $::env(FLOORPLAN_UTILIZATION)]

# the outline that this netlist gives at the target, for the next freeze
set aspect $::env(FLOORPLAN_ASPECT)
set wanted_core [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0) + $keepout_in_core}]
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $wanted_core}]
set wanted_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set wanted_rows [expr {int(ceil(($wanted_height - 2 * $margin) / $row_height))}]
set wanted_die_height [expr {$wanted_rows * $row_height + 2 * $margin}]
set wanted_sites [expr {int(round(($aspect * $wanted_die_height - 2 * $margin) / $site_width))}]
puts [format "floorplan: at %s%% this netlist gives %d rows and %d sites, a die of %.2f x %.2f um" \
  $::env(FLOORPLAN_UTILIZATION) $wanted_rows $wanted_sites [expr {$wanted_sites * $site_width + 2 * $margin}] $wanted_die_height]

initialize_floorplan -site $::env(FLOW_SITE) -rows $rows -sites $sites -core_space $margin
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Tracks of Metal1 to Metal5 lie on the cells' grid from the core's corner: Metal2's pitch
# across and Metal1's along the rows, on both directions of every layer.
set x_pitch [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set y_pitch [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
set x_offset [expr {fmod($die_left + $margin, $x_pitch)}]
set y_offset [expr {fmod($die_bottom + $margin, $y_pitch)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set offset [expr {double([$layer getOffset]) / $dbu}]
  make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)

# macros by master and by instance path
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# lower left corner on the manufacturing grid, in microns
set grid [$tech getManufacturingGrid]
proc place_block {inst x y orient} {
  global dbu grid
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round($x * $dbu / $grid) * $grid - [$box xMin]}]
  set y [expr {round($y * $dbu / $grid) * $grid - [$box yMin]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %.3f %.3f" [$inst getName] $orient \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

set core_left [expr {$die_left + $margin}]
set core_right [expr {$die_left + $die_width - $margin}]
set core_bottom [expr {$die_bottom + $margin}]
set core_top [expr {$die_bottom + $die_height - $margin}]
set macro_halo $::env(FLOORPLAN_MACRO_HALO)
set keepout_edge [expr {$keepout + $keepout_halo}]
set keepout_right [expr {$die_left + $keepout_edge}]
set keepout_top [expr {$die_bottom + $keepout_edge}]

# pins: the listed ports of an edge, spread evenly in the order given, low to high
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {edge from to layers patterns} {
  global die_left die_bottom die_width die_height placed_pins
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_like $pattern]
  }
  set step [expr {double($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set at [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west {set location [list $die_left $at]}
      east {set location [list [expr {$die_left + $die_width}] $at]}
      north {set location [list $at [expr {$die_bottom + $die_height}]]}
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$i % [llength $layers]}]] -location $location \
      -force_to_die_boundary
    lappend placed_pins $name
    incr i
  }
}

set placed_pins {}
set horizontal $::env(FLOW_PIN_LAYER_HORIZONTAL)
set vertical $::env(FLOW_PIN_LAYERS_VERTICAL)

# macros and pins of the level
source [file join [file dirname [info script]] $::env(FLOW_TOP).floorplan.tcl]

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out with its halo: no rows, no cells, no wires
set keepout_x [expr {round($keepout_right * $dbu)}]
set keepout_y [expr {round($keepout_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMin] >= $keepout_x} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set pitch [$row getSpacing]
  set skip [expr {int(ceil(double($keepout_x - $x) / $pitch))}]
  set count [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $row_site [expr {$x + $skip * $pitch}] $y $orient HORIZONTAL $count $pitch
  }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_x $keepout_y
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $keepout_x $keepout_y
  }
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getName] in $placed_pins ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced] || [llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
  error "floorplan: ports without a single pin place: $unplaced"
}

# synthesis buffers go; placement and repair buffer by distance
remove_buffers
scan_swap

write_db $::env(FLOW_OUT)/floorplan.odb
