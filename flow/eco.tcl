source [file join [file dirname [info script]] setup.tcl]

# Last repairs on the routed layout, on extracted wires: each round is routed and extracted
# again, and a round that loses is taken back. Fill cells give way to new cells.
set rules $::env(FINISH_RC_RULES)
source [file join [file dirname [info script]] cuts.tcl]
set cuts [set_cut_resistances $tech $::env(FLOW_TECH_LEF)]
puts "eco: cut resistances (ohm) $cuts"
extract_parasitics -ext_model_file $rules -for_timing
proc worst_slacks {when} {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    regexp {worst slack \S+ (\S+)} $text -> slack
    puts "eco: $when, worst $check slack $slack"
  }
}
worst_slacks before
set routed_decaps [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    dict set routed_decaps [$inst getName] 1
  }
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap}
worst_slacks after

# The repairs fill their gaps again after the route, decaps too. Those decaps give way to fill
# cells, and the decaps that were routed with the layout stay.
set late_decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && ![dict exists $routed_decaps [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr late_decaps
  }
}
filler_placement $::env(ECO_FILL_CELLS)
puts "eco: $late_decaps decaps placed by the repairs replaced by fill, [dict size $routed_decaps] decaps before the repairs"
global_connect
check_placement
with_output_to_variable markers {detailed_route -check_only}
regexp {Number of violations = (\d+)} $markers -> violations
puts "eco: $violations router violations"

write_db $::env(FLOW_OUT)/eco.odb
puts "eco: saved"
