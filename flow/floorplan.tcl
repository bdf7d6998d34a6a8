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

set banks [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set descriptors [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set class_maps [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $banks] != 8 || [llength $descriptors] != 1 || [llength $class_maps] != 1} {
  error "floorplan: expected 8 buffer macros, 1 descriptor and 1 class map SRAM, found [llength $banks], [llength $descriptors], [llength $class_maps]"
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
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set macro_halo $::env(FLOORPLAN_MACRO_HALO)

# north row N1 to N4, pins south, flush with the core's top, west and east edges
set north_gap [expr {($core_width - 4 * $bank_width) / 3.0}]
if {$north_gap < 2 * $macro_halo} {
  error "floorplan: the core is too narrow for the north row ($north_gap um gaps)"
}
set north_y [expr {$core_top - $bank_height}]
for {set i 0} {$i < 4} {incr i} {
  set column($i) [expr {$core_left + $i * ($bank_width + $north_gap)}]
}
set column(3) [expr {$core_right - $bank_width}]
for {set i 0} {$i < 4} {incr i} {
  place_block [lindex $banks $i] $column($i) $north_y R0
}

# south row, pins north; S1 joins it east of the keep-out when the core is wide enough
set keepout_edge [expr {$keepout + $keepout_halo}]
set keepout_right [expr {$die_left + $keepout_edge}]
set keepout_top [expr {$die_bottom + $keepout_edge}]
set south_gap [expr {($core_right - $keepout_right - 4 * $bank_width) / 3.0}]
if {$south_gap >= 2 * $macro_halo} {
  puts "floorplan: S1 in the south row east of the keep-out"
  for {set i 0} {$i < 4} {incr i} {
    set x [expr {$keepout_right + $i * ($bank_width + $south_gap)}]
    if {$i == 3} {
      set x [expr {$core_right - $bank_width}]
    }
    place_block [lindex $banks [expr {4 + $i}]] $x $core_bottom MX
  }
  set s1_top [expr {$core_bottom + $bank_height}]
} else {
  puts "floorplan: S1 raised above the keep-out"
  place_block [lindex $banks 4] $core_left $keepout_top MX
  for {set i 1} {$i < 4} {incr i} {
    place_block [lindex $banks [expr {4 + $i}]] $column($i) $core_bottom MX
  }
  set s1_top [expr {$keepout_top + $bank_height}]
}
set south_top [expr {$core_bottom + $bank_height}]

# spine: descriptor SRAM at the centre and class map at the west, both with pins north
set spine_channel $::env(FLOORPLAN_SPINE_CHANNEL)
set descriptor [lindex $descriptors 0]
set descriptor_width [expr {double([[$descriptor getMaster] getWidth]) / $dbu}]
set y [expr {ceil(($south_top + $spine_channel - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_block $descriptor [expr {$die_left + ($die_width - $descriptor_width) / 2.0}] $y MX

set class_map [lindex $class_maps 0]
set class_map_width [expr {double([[$class_map getMaster] getWidth]) / $dbu}]
set y [expr {ceil(($s1_top + $spine_channel - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_block $class_map [expr {$core_left + ($bank_width - $class_map_width) / 2.0}] $y MX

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
set spine_bottom [expr {$s1_top + $macro_halo}]
set spine_top [expr {$north_y - $macro_halo}]

# west, south to north: pcs transmit, rx_clk, pcs receive
place_edge_pins west $spine_bottom $spine_top $horizontal \
  {pcs_tx_data* pcs_tx_ctrl* rx_clk pcs_rx_ctrl* pcs_rx_data*}

# east, south to north: crossbar output, crossbar input
place_edge_pins east [expr {$south_top + $macro_halo}] $spine_top $horizontal \
  {xbar_out_valid xbar_out_ready xbar_out_sof xbar_out_eof xbar_out_abort xbar_out_vc* xbar_out_route*
   xbar_out_sof_code* xbar_out_eof_code* xbar_out_data*
   xbar_in_valid xbar_in_ready xbar_in_sof xbar_in_eof xbar_in_abort xbar_in_vc* xbar_in_sof_code*
   xbar_in_eof_code* xbar_in_data*}

# north, west to east, in the gaps between N1 to N4
for {set i 0} {$i < 3} {incr i} {
  set gap_from($i) [expr {$column($i) + $bank_width}]
  set gap_to($i) [expr {$column([expr {$i + 1}])}]
}
set centre [expr {$die_left + $die_width / 2.0}]
place_edge_pins north $gap_from(0) $gap_to(0) $vertical \
  {rx_rst_n test_mode scan_en scan_in* scan_out*}
place_edge_pins north $gap_from(1) [expr {$centre - 1.0}] $vertical \
  {reg_clk reg_rst_n reg_req reg_we reg_ack reg_err reg_addr*}
place_edge_pins north [expr {$centre - 1.0}] [expr {$centre + 1.0}] $vertical {core_clk}
place_edge_pins north [expr {$centre + 1.0}] $gap_to(1) $vertical \
  {core_rst_n stop_req stop_ack link_up}
place_edge_pins north $gap_from(2) $gap_to(2) $vertical \
  {reg_wdata* reg_rdata*}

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
