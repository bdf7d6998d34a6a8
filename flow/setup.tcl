set_thread_count $::env(FLOW_THREADS)

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $::env(FLOW_TECH_LEF)
  read_lef $::env(FLOW_CELL_LEF)
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $::env(FLOW_TOP)
}

# the test inputs stay free so that the scan paths get hold repair; sign-off sets them by mode
set ::flow_test_free 1

# Behind the clock trees the port delays take their reference registers at the mean arrival.
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
with_output_to_variable sdc_messages {read_sdc $::env(FLOW_SDC)}
puts -nonewline $sdc_messages
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_RC)
if {[ord::db_has_tech] && [[ord::get_db_block] getRows] ne ""} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $::env(FLOW_OUT)
