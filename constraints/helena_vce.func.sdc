set core_period 9.411
set rx_period 9.410
set reg_period 40.0
set test_budget 1.9
source [file join [file dirname [info script]] helena_vce.clocks.sdc]

# the layout flow sets flow_test_free to leave the test inputs free, so that shift paths get hold repair
if {![info exists flow_test_free] || !$flow_test_free} {
  # functional mode: test logic off
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] helena_vce.io.sdc]
