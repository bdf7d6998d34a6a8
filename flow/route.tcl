source [file join [file dirname [info script]] setup.tcl]

# Global routing capacity is cut most on the lower layers, where the cells' pins crowd the tracks.
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(FLOW_OUT)/congestion.rpt

# repair on the global routes: setup at the slow corner, hold at the fast one
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Each input port drives its buffer and no logic. A setup repair may take a port's buffer out of
# the way of a late load and tie that load to the port's net; a buffer beside the port takes such
# loads back.
set port_buffer [[ord::get_db] findMaster $::env(ROUTE_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![regexp {^sg13g2_(buf|inv|antenna)} [$master getName]]} {
      lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads]} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell [$port_buffer getName] -load_pins $loads -buffer_name port_buffer -net_name port_buffer_net \
      -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]
    puts "route: [$bterm getName] drove [llength $loads] logic pins, now behind a port buffer"
  }
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antenna diodes on the global routes, then decap cells and fill. The decaps go in ahead of the
# detailed route, because placed after it they broke the kit's Metal1 spacing (M1.b).
repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
detailed_placement
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
foreach {side check} {max "setup, slow corner" min "hold, fast corner"} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "timing: global route, $check: [string trim $wns], [string trim $tns]"
}

detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]
puts "route: $antennas antenna violations"
with_output_to_variable markers {detailed_route -check_only}
puts $markers
report_design_area

write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
puts "route: routed and saved"
