set top $::env(FLOW_TOP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_MODEL)

set failures 0
proc fail {message} {
  incr ::failures
  puts "views: FAIL $message"
}

# The model in a wrapper, under the mode's own constraints: the same clocks, uncertainty, derates,
# drivers, loads and exceptions as the flat timing. With no register inside, the port delays
# count from the clock's edge at the block's own port. The models carry no derates of their own,
# so the chip derates them as its own cells, and so does this check.
read_liberty [lindex $::env(VIEWS_LIBS) 0]
read_liberty $model
source [file join [file dirname [info script]] views_wrapper.tcl]
set wrapper $::env(VIEWS_SCRATCH)/${top}_${mode}_${corner}_wrapper.v
write_wrapper $top $::env(VIEWS_PORTS) $wrapper
read_verilog $wrapper
link_design ${top}_wrapper
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# the same figures as the reference, read the same way
proc timing {name kind transition} {
  set side [expr {$kind in {setup hold} ? "from" : "to"}]
  set delay [expr {$kind in {setup output_late} ? "max" : "min"}]
  set lowest [expr {$kind in {setup output_early}}]
  set best {}
  foreach end [find_timing_paths -${transition}_$side [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set path [$end path]
    if {$side eq "from"} {
      set arrival [[$path start_path] arrival]
      set value [expr {$delay eq "max" ? $arrival + [$end slack] : $arrival - [$end slack]}]
    } else {
      set value [$path arrival]
    }
    if {![llength $best] || ($lowest ? $value < $best : $value > $best)} {
      set best $value
    }
  }
  expr {[llength $best] ? $best * 1e9 : ""}
}

# Kinder means a later latest or an earlier earliest arrival at an input, or a shorter late or a
# longer early clock-to-output. Each figure is also timed with the derates taken off, so that the
# share of the chip's derates in a clock-to-output time is known.
set kinder_sign {setup 1 hold -1 output_late -1 output_early 1}
set file [open $::env(VIEWS_REFERENCE)]
set rows {}
set skipped 0
foreach row [split [string trim [read $file]] \n] {
  lassign [split $row \t] name kind transition clock reference
  if {$kind eq "asynchronous"} {
    incr skipped
    continue
  }
  lappend rows [list $name $kind $transition $clock $reference]
}
close $file
if {![llength $rows]} {
  fail "$mode $corner: no port timings in [file tail $::env(VIEWS_REFERENCE)]"
}

set values {}
foreach row $rows {
  lassign $row name kind transition
  dict set values $row [timing $name $kind $transition]
}
unset_timing_derate
set nominal {}
foreach row $rows {
  lassign $row name kind transition
  dict set nominal $row [timing $name $kind $transition]
}

set range {}
set kinder {}
set out [open $::env(VIEWS_ARCS) w]
foreach row $rows {
  lassign $row name kind transition clock reference
  set value [dict get $values $row]
  if {$value eq "" || [dict get $nominal $row] eq ""} {
    fail "$mode $corner: $name has no $kind timing ($transition) in the model"
    continue
  }
  set kindness [expr {[dict get $kinder_sign $kind] * ($value - $reference)}]
  puts $out [join [list $name $kind $transition $clock $reference [format %.4f $value] [format %.4f [dict get $nominal $row]] \
    [format %.4f $kindness]] \t]
  if {![dict exists $range $kind]} {
    dict set range $kind [list $kindness $name $kindness $name]
  }
  lassign [dict get $range $kind] lowest lowest_name highest highest_name
  if {$kindness < $lowest} {
    dict set range $kind [list $kindness $name $highest $highest_name]
  } elseif {$kindness > $highest} {
    dict set range $kind [list $lowest $lowest_name $kindness $name]
  }
  if {$kindness > 0} {
    dict lappend kinder $kind $name
  }
}
close $out

foreach kind {setup hold output_late output_early} {
  if {![dict exists $range $kind]} continue
  lassign [dict get $range $kind] lowest lowest_name highest highest_name
  puts [format "views: %s %s %s, model kinder than the flat timing by %+.1f ps (%s) to %+.1f ps (%s)" \
    $mode $corner $kind [expr {$lowest * 1000}] $lowest_name [expr {$highest * 1000}] $highest_name]
  if {[dict exists $kinder $kind] && $::env(VIEWS_ARCS_STRICT)} {
    set names [lsort -unique [dict get $kinder $kind]]
    fail "$mode $corner: the model is kinder than the flat timing for $kind at [llength $names] ports ([lrange $names 0 4])"
  }
}
puts "views: $mode $corner, $skipped asynchronous input timings left out, which the model gives as setup to a clock"
if {!$::env(VIEWS_ARCS_STRICT)} {
  puts "views: $mode $corner, figures written to [file tail $::env(VIEWS_ARCS)] and not judged"
} else {
  puts "views: [expr {$failures ? "$failures arc checks of the $mode $corner model failed" : "the $mode $corner model is nowhere kinder than the flat timing"}]"
}
exit [expr {$failures > 0}]
