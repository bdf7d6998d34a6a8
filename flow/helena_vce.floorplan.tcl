set banks [macros_of $::env(FLOORPLAN_BUFFER_MACRO)]
lassign $::env(FLOORPLAN_SPINE_MACROS) descriptor_master class_map_master
set descriptors [macros_of $descriptor_master]
set class_maps [macros_of $class_map_master]
set bank_count [expr {$::env(FLOORPLAN_NORTH_MACROS) + $::env(FLOORPLAN_SOUTH_MACROS)}]
if {[llength $banks] != $bank_count || [llength $descriptors] != 1 || [llength $class_maps] != 1} {
  error "floorplan: expected $bank_count buffer macros, 1 descriptor and 1 class map SRAM, found [llength $banks], [llength $descriptors], [llength $class_maps]"
}

set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]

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
