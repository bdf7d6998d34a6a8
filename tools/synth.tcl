set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# The kit's only flop with a set pin is its set-and-clear scan flop, sg13g2_sdfbbp_1, which its
# library bars. Synthesis maps no cell whose inputs it would leave open, so it reads the cell from a
# view written here from the kit's Liberty: the same cell without its scan pins SCE and SCD, their
# arcs and the states that name them, and with D as next state. Read first, this view gives the
# cell (and, being the kit's own header, the units); under the same polarity every register that
# resets to one then takes the set-and-clear flop and stores its own value, so that no register
# changes phase after synthesis. The scan pins are joined in the netlist below.
set set_clear_flop sg13g2_sdfbbp_1

# the end of the group whose opening brace stands at index $open of $text
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    set c [string index $text $i]
    if {$c eq "\{"} {
      incr depth
    } elseif {$c eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $i
      }
    }
  }
  error "synthesis: unbalanced group in the Liberty text at $open"
}

# $text with every group that starts with the pattern $head and whose body matches $body removed
proc drop_groups {text head body} {
  set start 0
  while {[regexp -indices -start $start $head $text found]} {
    set from [lindex $found 0]
    set open [string first "\{" $text $from]
    set end [group_end $text $open]
    if {[regexp $body [string range $text $open $end]]} {
      set text [string replace $text $from $end]
      set start $from
    } else {
      set start [expr {$end + 1}]
    }
  }
  return $text
}

proc write_set_clear_view {kit view cell} {
  set file [open $kit r]
  set text [read $file]
  close $file
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    error "synthesis: $kit has no cell $cell"
  }
  set end [group_end $text [string first "\{" $text $start]]
  set body [string range $text $start $end]
  set body [drop_groups $body {pin \((SCE|SCD)\)} {.}]
  set body [drop_groups $body {test_cell} {.}]
  # arcs and states of the scan pins or of scan mode go, and functional mode's states lose !SCE
  foreach group {timing internal_power leakage_power} {
    set body [drop_groups $body "$group \\(\\)" {related_pin\s*:\s*"(SCE|SCD)"}]
    set body [drop_groups $body "$group \\(\\)" {when\s*:\s*"(|[^"]*[^!"])SC[ED]}]
  }
  set body [regsub -all {\s*[*&]\s*!SC[ED]\M} $body {}]
  set body [regsub -all {!SC[ED]\s*[*&]\s*} $body {}]
  set body [regsub {next_state\s*:\s*"\(SCE\*SCD\)\+\(SCE'\*D\)"} $body {next_state : "D"}]
  set body [regsub {\n\s*dont_use\s*:\s*true\s*;} $body {}]
  set file [open $view w]
  puts $file "/* $cell of $kit without its scan pins, written by tools/synth.tcl for synthesis alone */"
  puts $file "[string range $text 0 [expr {[string first "  cell (" $text] - 1}]]$body\n\}"
  close $file
  if {[regexp {SCE|SCD|test_cell|dont_use} $body found]} {
    error "synthesis: the view of $cell still holds '$found'"
  }
  if {[regexp -all {next_state : "D"} $body] != 1} {
    error "synthesis: the view of $cell has no next state D"
  }
}

write_set_clear_view $env(SYNTH_CELL_LIB) $out/set_clear_flop.lib $set_clear_flop
read_liberty $out/set_clear_flop.lib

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
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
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

# Each set-and-clear flop takes scan_en at SCE and its own data at SCD, so that it loads D whatever
# scan_en holds, and the scan stage stitches it like every other flop. A flop already joined or
# without a data net stops the run.
proc join_scan_pins {netlist cell} {
  set file [open $netlist r]
  set text [read $file]
  close $file
  set joined 0
  set result ""
  set start 0
  while {[regexp -indices -start $start "\n  $cell \[^\n\]*\\(\n" $text found]} {
    set close [string first "\n  );" $text [lindex $found 1]]
    set pins [string range $text [lindex $found 1] [expr {$close - 1}]]
    if {[regexp {\.(SCE|SCD)\(} $pins]} {
      error "synthesis: a $cell already has a scan pin: [string trim [string range $text {*}$found]]"
    }
    if {![regexp {\.D\(([^()]+)\)} $pins -> data]} {
      error "synthesis: a $cell has no data net: [string trim [string range $text {*}$found]]"
    }
    append result [string range $text $start [expr {$close - 1}]] ",\n    .SCE(scan_en),\n    .SCD($data)"
    set start $close
    incr joined
  }
  append result [string range $text $start end]
  set file [open $netlist w]
  puts -nonewline $file $result
  close $file
  return $joined
}
puts "synthesis: [join_scan_pins $out/$env(SYNTH_TOP).v $set_clear_flop] set-and-clear flops take scan_en and their own data at their scan pins"

# counts: logic cells leave out buffers and ties
set count [dict create all 0 logic 0 flops 0 gates 0 macros 0]
set area [dict create all 0.0 logic 0.0 flops 0.0 gates 0.0 macros 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set kinds [expr {[string match RM_* $ref] ? {macros} : {all}}]
  if {[string match sg13g2_* $ref] && ![regexp {^sg13g2_(buf|tie)} $ref]} {
    lappend kinds logic
  }
  if {[regexp {^sg13g2_(s?dfrbp|sdfbbp)} $ref]} {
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
