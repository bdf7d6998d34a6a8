source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# a first placement gives the chains their order
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
scan_stitch
global_connect

# the chains' nets join the timing-driven placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_design_area
source [file join [file dirname [info script]] checks.tcl]

write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
