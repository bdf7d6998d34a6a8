set core_period 40.0
set rx_period 40.0
set reg_period 40.0
set test_budget 18.0
source [file join [file dirname [info script]] helena_vce.clocks.sdc]

# scan shift: reset synchronizers and clock gates pass, root gate forced on
set_case_analysis 1 [get_ports test_mode]
# scan shift: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] helena_vce.io.sdc]
