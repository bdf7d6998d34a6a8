read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells and macros, with the supply nets hidden
save_image -resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 1.5}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} $::env(FLOW_IMAGE)
