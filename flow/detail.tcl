source [file join [file dirname [info script]] setup.tcl]

# The metal revision's tie cells keep their own nets, so that a metal change can move each bit
# alone; tie splitting and merging would give them new names and share them between bits.
foreach inst [$block getInsts] {
  if {[string match {u_csr.g_metal_revision*.u_bit.g_*.u_cell} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# repair and legalization
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

# spares and revision ties stay where they were legalized
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match {u_csr.g_metal_revision*.u_cell} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_OUT)/grid_$net.rpt
}
report_design_area

# timing with ideal clocks: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
set reports $::env(FLOW_OUT)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock -fields {slew capacitance fanout} >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
foreach {side check} {max "setup, slow corner" min "hold, fast corner"} {
  with_output_to_variable wns {report_worst_slack -$side -digits 3}
  with_output_to_variable tns {report_tns -$side -digits 3}
  puts "timing: $check: [string trim $wns], [string trim $tns]"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# static drop at the fast corner, fed along the TopMetal1 pins
foreach {net volts} {VDD 1.32 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner fast
  with_output_to_variable drop {analyze_power_grid -net $net -corner fast -source_type STRAPS}
  puts $drop
}
report_power -corner fast

write_db $::env(FLOW_OUT)/detail.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
puts "detail: placement legal and saved"
