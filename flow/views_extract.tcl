read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

source [file join [file dirname [info script]] cuts.tcl]
set cuts [set_cut_resistances [ord::get_db_tech] $::env(FLOW_TECH_LEF)]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FINISH_RC_RULES)
write_spef $::env(VIEWS_SPEF)
puts "views: parasitics of [file tail $::env(VIEWS_DEF)] with the rules [file tail $::env(FINISH_RC_RULES)] and cut resistances (ohm) $cuts"
