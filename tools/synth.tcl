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
# The scan flops come from the scan stage. Cells that the project bars never come in.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
if {[llength $env(SYNTH_BARRED_CELLS)]} {
  set_dont_use $env(SYNTH_BARRED_CELLS)
}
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

# The kit has no flop with a set pin that the project may use, so a register that resets to one is a
# clear flop that stores its complement, and synthesis reads it through an inverter. Where that
# inverter drives an output port, the port would be driven through logic from its register; each
# such register becomes the clear flop with Q_N (sg13g2_dfrbp_N for sg13g2_dfrbpq_N), Q_N drives the
# port's net and the inverter goes, so that every output port register drives its pin from Q or
# Q_N. The netlist is edited as text; an inverter on a port that such a flop does not drive alone
# stops the run.
proc instance_block {text at} {
  set from [string last "\n  sg13g2_" $text $at]
  set to [string first "\n  );" $text $at]
  if {$from < 0 || $to < 0} {
    error "synthesis: no instance block around offset $at"
  }
  return [list $from [expr {$to + 4}]]
}

set port_register_edits {}
set port_buffer_edits {}
proc port_registers_to_q_n {netlist} {
  set file [open $netlist r]
  set text [read $file]
  close $file
  set outputs {}
  foreach {- range name} [regexp -all -inline {\n\s*output\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend outputs $name
  }
  set inverters {}
  set inverter_input [dict create]
  foreach {block inverter_cell name pins} [regexp -all -inline {\n  (sg13g2_inv_\d+) (\S+) +\(\n([^;]*)\);} $text] {
    if {![regexp {\.Y\(([^()]*)\)} $pins -> out] || ![regexp {\.A\(([^()]*)\)} $pins -> in]} {
      error "synthesis: inverter $name has no Y or A"
    }
    set out [string trim $out]
    set in [string trim $in]
    dict set inverter_input $out $in
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?$} $out -> base] && $base in $outputs} {
      lappend inverters [list $name $block $in $out $inverter_cell]
    }
  }
  set turned 0
  foreach inverter $inverters {
    lassign $inverter name block in out inverter_cell
    # the net's pins: the register's Q and the inverter's A, and maybe other loads
    set pins [regexp -all "\\(\\s*[regsub -all {[][\\.$^*+?(){}|]} $in {\\&}]\\s*\\)" $text]
    set at [string first ".Q($in)" $text]
    # Two inverters in a row from a register's Q are a buffer: the port's inverter becomes one from
    # Q, since the port checks take buffers only, and the first inverter goes where it drove
    # nothing else.
    if {$at < 0 && [dict exists $inverter_input $in]} {
      set source [dict get $inverter_input $in]
      if {[regexp "\\.Q\\(\\s*[regsub -all {[][\\.$^*+?(){}|]} $source {\\&}]\\s*\\)" $text]} {
        regexp {\.A\(([^()]*)\)} $block -> in_text
        # an escaped name ends at white space
        if {[string index $source 0] eq "\\"} {
          append source " "
        }
        set buffer_block [string map [list "$inverter_cell $name " "sg13g2_buf_1 $name " ".Y(" ".X(" ".A($in_text)" ".A($source)"] $block]
        set text [string map [list $block $buffer_block] $text]
        lappend ::port_buffer_edits [list $inverter_cell sg13g2_buf_1]
        if {$pins == 2} {
          regexp -indices "\\.Y\\(\\s*[regsub -all {[][\\.$^*+?(){}|]} $in {\\&}]\\s*\\)" $text first
          lassign [instance_block $text [lindex $first 0]] from to
          set first_block [string range $text $from $to]
          regexp {^\n  (sg13g2_inv_\d+) } $first_block -> first_cell
          set text [string map [list $first_block ""] $text]
          lappend ::port_buffer_edits [list $first_cell {}]
        }
        puts "synthesis: output $out is driven from $source through an inverter pair, now a buffer"
        continue
      }
    }
    if {$at < 0} {
      error "synthesis: output $out is driven by inverter $name, whose input $in no register's Q drives"
    }
    lassign [instance_block $text $at] from to
    set flop_block [string range $text $from $to]
    if {![regexp {^\n  sg13g2_dfrbpq_(\d+) (\S+) } $flop_block -> size flop]} {
      error "synthesis: output $out is driven by inverter $name from [lindex [split [string trim $flop_block]] 0]"
    }
    if {[string first "($out)" [string map [list $block ""] $text]] >= 0 && [regexp -all "\\.\\w+\\($out\\)" $text] > 1} {
      error "synthesis: output $out has other pins than inverter $name"
    }
    set new_block [string map [list "sg13g2_dfrbpq_$size " "sg13g2_dfrbp_$size "] $flop_block]
    if {$pins == 2} {
      # the inverter was the register's only load: Q is left open
      set new_block [string map [list ".Q($in)" ".Q_N($out)"] $new_block]
    } else {
      set new_block [regsub {\n  \);$} $new_block ",\n    .Q_N($out)\n  );"]
    }
    set text [string map [list $flop_block $new_block $block ""] $text]
    lappend ::port_register_edits [list $inverter_cell sg13g2_dfrbpq_$size sg13g2_dfrbp_$size]
    puts "synthesis: $flop drives output $out from Q_N; inverter $name removed"
    incr turned
  }
  set file [open $netlist w]
  puts -nonewline $file $text
  close $file
  return $turned
}
puts "synthesis: [port_registers_to_q_n $out/$env(SYNTH_TOP).v] output port registers that reset to one drive their pins from Q_N"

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
# the netlist's edit of the output port registers, on the design that synthesis holds
proc lib_area {cell} {
  return [get_property [lindex [get_lib_cells */$cell] 0] area]
}
foreach edit $port_register_edits {
  lassign $edit inverter old new
  foreach kind {all logic} {
    dict incr count $kind -1
    dict set area $kind [expr {[dict get $area $kind] - [lib_area $inverter] + [lib_area $new] - [lib_area $old]}]
  }
  dict set area flops [expr {[dict get $area flops] + [lib_area $new] - [lib_area $old]}]
}
foreach edit $port_buffer_edits {
  lassign $edit inverter buffer
  dict incr count logic -1
  dict set area logic [expr {[dict get $area logic] - [lib_area $inverter]}]
  if {$buffer eq ""} {
    dict incr count all -1
    dict set area all [expr {[dict get $area all] - [lib_area $inverter]}]
  } else {
    dict set area all [expr {[dict get $area all] - [lib_area $inverter] + [lib_area $buffer]}]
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
