set_thread_count $::env(FLOW_THREADS)

# one corner a session, or the model takes values of the others
define_corners $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_IN)
link_design $::env(FLOW_TOP)

# The parasitics are read ahead of the constraints, so that the port delays take the register
# nearest the mean arrival on extracted wires, and again after them, because a load that the
# constraints set later is timed wrongly until they are read again.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

foreach {side check} {max setup min hold} {
  with_output_to_variable slack {report_worst_slack -$side -digits 3}
  puts "views: $::env(VIEWS_MODE) $::env(VIEWS_CORNER) $check, [string trim $slack]"
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(FLOW_OUT)/$::env(FLOW_TOP).lib
