set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# the standard cells give the units, so the macros' Liberty comes last
read_liberty $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# cells kept for later steps
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)

# The test inputs stay free here, as in layout. The reset ports are timed as inputs, because
# registers whose clear lies on an exception path keep their enable multiplexers.
set flow_test_free 1
set synthesis_resets_timed 1
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# registers that share an enable share a clock gate
set_clock_gating -except [split $env(SYNTH_CLOCK_GATE_EXCEPT)] -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $env(SYNTH_CLOCK_GATE_MAX_BITS)

# root gate and module clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# the metal revision ties stay one a bit, for a metal-only change to move
set_dont_touch [get_cells -hierarchical u_csr.g_metal_revision*]

synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$env(SYNTH_TOP).v

# counts: logic cells leave out buffers and ties
set count [dict create all 0 logic 0 flops 0 gates 0 macros 0]
set area [dict create all 0.0 logic 0.0 flops 0.0 gates 0.0 macros 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set kinds [expr {[string match RM_* $ref] ? {macros} : {all}}]
  if {[string match sg13g2_* $ref] && ![regexp {^sg13g2_(buf|tie)} $ref]} {
    lappend kinds logic
  }
  if {[regexp {^sg13g2_s?dfrbp} $ref]} {
    lappend kinds flops
  }
  if {$ref eq "sg13g2_slgcp_1"} {
    lappend kinds gates
  }
  foreach kind $kinds {
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
  }
}
set summary [format "cells: %d standard cells of %.0f um2, %d logic cells without buffers and ties of %.0f um2, %d flops of %.0f um2, %d clock gates of %.0f um2, %d macros of %.0f um2" \
  [dict get $count all] [dict get $area all] [dict get $count logic] [dict get $area logic] \
  [dict get $count flops] [dict get $area flops] [dict get $count gates] [dict get $area gates] \
  [dict get $count macros] [dict get $area macros]]
puts $summary
set file [open $out/counts.txt w]
puts $file $summary
close $file
