source [file join [file dirname [info script]] setup.tcl]

# The DEF is written before extraction, which drops the router's patches.
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v

# checks of the routed layout
set antennas [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]
with_output_to_variable markers {detailed_route -check_only -output_drc $::env(FLOW_OUT)/drc.rpt}
regexp {Number of violations = (\d+)} $markers -> violations
puts "finish: $antennas antenna violations, $violations router violations"
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_OUT)/grid_$net.rpt
}

# spares, their ties and the revision ties as they stand, with their dont_touch marks
set kept [open $::env(FLOW_OUT)/spares_kept.tsv w]
puts $kept "name\tmaster\tx\ty\torient\tstatus\tdont_touch"
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match {u_csr.g_metal_revision*.u_cell} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $kept [join [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
  }
}
close $kept

# cut resistances of the kit
source [file join [file dirname [info script]] cuts.tcl]
set cuts [set_cut_resistances $tech $::env(FLOW_TECH_LEF)]
puts "finish: cut resistances (ohm) $cuts"

# timing on extracted wires: setup at the slow corner, hold at the fast one
extract_parasitics -ext_model_file $::env(FINISH_RC_RULES) -for_timing
write_spef $::env(FLOW_OUT)/$::env(FLOW_TOP).spef
set reports $::env(FLOW_OUT)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
foreach {side check} {max setup min hold} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "timing: extracted, $check: [string trim $wns], [string trim $tns]"
}
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area
puts "finish: extracted and saved"
