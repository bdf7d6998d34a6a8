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

# north row, pins south, flush with the core's top at its west and east ends
set north_y [expr {$core_top - $bank_height}]
set north_west [expr {$core_left + $bank_width}]
set north_east [expr {$core_right - $bank_width}]
if {$north_east - $north_west < 2 * $macro_halo} {
  error "floorplan: the core is too narrow for the north row ([expr {$north_east - $north_west}] um gap)"
}
place_block [lindex $banks 0] $core_left $north_y R0
place_block [lindex $banks 1] $north_east $north_y R0

# south row, pins north, flush with the core's bottom from the keep-out's halo to the east edge
set south_east [expr {$core_right - $bank_width}]
if {$south_east - ($keepout_right + $bank_width) < 2 * $macro_halo} {
  error "floorplan: the core is too narrow for the south row east of the keep-out"
}
place_block [lindex $banks 2] $keepout_right $core_bottom MX
place_block [lindex $banks 3] $south_east $core_bottom MX
set south_top [expr {$core_bottom + $bank_height}]

# Spine: the descriptor SRAM at the centre beside the scheduler, and the class map beside the
# classifier, a channel west of the descriptor SRAM and halfway up the spine, both with pins north.
# Low at the west end, as on helena_vce, the class map read missed by 8 ps at placement, since the
# classifier is placed between the receive FIFO and the writer, about 400 um from it.
set spine_channel $::env(FLOORPLAN_SPINE_CHANNEL)
set spine_y [expr {ceil(($south_top + $spine_channel - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set descriptor [lindex $descriptors 0]
set descriptor_width [expr {double([[$descriptor getMaster] getWidth]) / $dbu}]
place_block $descriptor [expr {$die_left + ($die_width - $descriptor_width) / 2.0}] $spine_y MX

set class_map [lindex $class_maps 0]
set class_map_width [expr {double([[$class_map getMaster] getWidth]) / $dbu}]
set class_map_height [expr {double([[$class_map getMaster] getHeight]) / $dbu}]
set middle [expr {ceil((($south_top + $north_y - $class_map_height) / 2.0 - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_block $class_map [expr {$die_left + ($die_width - $descriptor_width) / 2.0 - $spine_channel - $class_map_width}] $middle MX

set spine_bottom [expr {$south_top + $macro_halo}]
set spine_top [expr {$north_y - $macro_halo}]

# west, south to north: pcs transmit, rx_clk, pcs receive
place_edge_pins west $spine_bottom $spine_top $horizontal \
  {pcs_tx_data* pcs_tx_ctrl* rx_clk pcs_rx_ctrl* pcs_rx_data*}

# east, south to north: crossbar output, crossbar input
place_edge_pins east $spine_bottom $spine_top $horizontal \
  {xbar_out_valid xbar_out_ready xbar_out_sof xbar_out_eof xbar_out_abort xbar_out_vc* xbar_out_route*
   xbar_out_sof_code* xbar_out_eof_code* xbar_out_data*
   xbar_in_valid xbar_in_ready xbar_in_sof xbar_in_eof xbar_in_abort xbar_in_vc* xbar_in_sof_code*
   xbar_in_eof_code* xbar_in_data*}

# north, west to east, in the one gap of the north row, core_clk at the centre
set centre [expr {$die_left + $die_width / 2.0}]
place_edge_pins north $north_west [expr {$centre - 1.0}] $vertical \
  {rx_rst_n test_mode scan_en scan_in* scan_out* reg_clk reg_rst_n reg_req reg_we reg_ack reg_err reg_addr*}
place_edge_pins north [expr {$centre - 1.0}] [expr {$centre + 1.0}] $vertical {core_clk}
place_edge_pins north [expr {$centre + 1.0}] $north_east $vertical \
  {core_rst_n stop_req stop_ack link_up reg_wdata* reg_rdata*}
