set top $::env(FLOW_TOP)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)

set failures 0
proc fail {message} {
  incr ::failures
  puts "views: FAIL $message"
}

# ports of the final netlist in this mode
set ports {}
set file [open $::env(VIEWS_PORTS)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name direction clock value late early
  dict set ports $name [dict create direction $direction clock $clock value $value late $late early $early]
}
close $file

# timing models of this mode, one corner each
define_corners {*}$corners
set cells {}
foreach corner $corners {
  set file $views/${top}_${mode}_$corner.lib
  if {![file exists $file]} {
    fail "no $file"
    continue
  }
  with_output_to_variable messages [list read_liberty -corner $corner $file]
  if {[regexp -line {^.*(Warning|Error|error|can't).*$} $messages line]} {
    fail "$file: $line"
  }
  set library [sta::find_liberty ${top}_${mode}_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $top]}]
  if {$cell eq "NULL"} {
    fail "$file: no library ${top}_${mode}_$corner with a cell $top"
    continue
  }
  dict set cells $corner $cell
}

# ports, with the arcs that the final netlist's timed paths call for
set arc_roles {
  setup {late input {setup recovery}}
  hold {early input {hold removal}}
  output {late output {{Reg Clk to Q} combinational}}
}
dict for {corner cell} $cells {
  set found {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set found [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set found [$port name] [get_property $port direction]
    }
  }
  $iterator finish

  set wrong {}
  dict for {name fields} $ports {
    if {![dict exists $found $name] || [dict get $found $name] ne [dict get $fields direction]} {
      lappend wrong $name
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
      lappend wrong $name
    }
  }
  if {[llength $wrong]} {
    fail "$mode $corner: [llength $wrong] ports missing, extra or turned ([lrange $wrong 0 4])"
  }

  set roles {}
  foreach set [$cell timing_arc_sets] {
    dict lappend roles [[$set to] name] [$set role]
  }
  set counts {}
  set wrong {}
  dict for {name fields} $ports {
    set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {[dict get $fields clock]} {
      foreach role {period {min clock tree path} {max clock tree path}} {
        if {$role ni $have} {
          lappend wrong "$name ($role)"
        }
      }
      dict incr counts clock
      continue
    }
    dict for {kind rule} $arc_roles {
      lassign $rule side direction accepted
      if {[dict get $fields direction] ne $direction} continue
      set timed [expr {[dict get $fields $side] > 0}]
      set modelled 0
      foreach role $accepted {
        if {$role in $have} { set modelled 1 }
      }
      if {$timed != $modelled} {
        lappend wrong "$name ($kind [expr {$timed ? "missing" : "not timed in the netlist"}])"
      }
      if {$modelled} {
        dict incr counts $kind
      }
    }
  }
  if {[llength $wrong]} {
    fail "$mode $corner: [llength $wrong] ports whose arcs differ from the netlist's timing ([lrange $wrong 0 4])"
  }
  puts "views: $mode $corner, [dict size $found] ports, ports with arcs: $counts"
}
if {[dict size $cells] != [llength $corners]} {
  puts "views: $failures checks of the $mode models failed"
  exit 1
}

# The models are timed as the chip would, in a wrapper with propagated clocks and no load.
# Clock-to-output, late and early, and the minimum period must fall from each corner to the next.
source [file join [file dirname [info script]] views_wrapper.tcl]
set wrapper $::env(VIEWS_SCRATCH)/${top}_${mode}_wrapper.v
write_wrapper $top $::env(VIEWS_PORTS) $wrapper
read_verilog $wrapper
link_design ${top}_wrapper

set period 100.0
dict for {name fields} $ports {
  if {[dict get $fields clock]} {
    create_clock -name $name -period $period [get_ports $name]
  }
}
set_propagated_clock [all_clocks]
set outputs {}
foreach set [[dict get $cells [lindex $corners 0]] timing_arc_sets] {
  set name [[$set to] name]
  if {[$set role] eq "Reg Clk to Q" && ![dict exists $outputs $name]} {
    set_output_delay 0 -clock [[$set from] name] [get_ports $name]
    dict set outputs $name 1
  }
}

set times {}
foreach corner $corners {
  foreach name [dict keys $outputs] {
    foreach side {max min} {
      set end [find_timing_paths -to [get_ports $name] -path_delay $side -corner $corner]
      if {![llength $end]} {
        fail "$mode $corner: no clock-to-output path to $name ($side)"
        continue
      }
      set slack [get_property $end slack]
      dict set times $corner $side $name [expr {$side eq "max" ? $period - $slack : $slack}]
    }
  }
  with_output_to_variable text [list report_check_types -min_period -verbose -max_count 1000 -scenes $corner -digits 4]
  foreach {-> pin value} [regexp -all -inline {Pin: (\S+)\s+[\d.]+\s+period\s+(-?[\d.]+)\s+min period} $text] {
    dict set times $corner period [lindex [split $pin /] end] [expr {-$value}]
  }
  dict for {name fields} $ports {
    if {[dict get $fields clock] && ![dict exists $times $corner period $name]} {
      fail "$mode $corner: no minimum period of $name"
    }
  }
  if {[dict exists $times $corner max]} {
    set late [lsort -real -stride 2 -index 1 -decreasing [dict get $times $corner max]]
    set early [lsort -real -stride 2 -index 1 [dict get $times $corner min]]
    puts [format "views: %s %s, clock-to-output late up to %.3f ns (%s), early from %.3f ns (%s), minimum period %s" \
      $mode $corner [lindex $late 1] [lindex $late 0] [lindex $early 1] [lindex $early 0] \
      [expr {[dict exists $times $corner period] ? [dict get $times $corner period] : "none"}]]
  }
}
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  foreach side {max min period} {
    if {![dict exists $times $slower $side]} continue
    set unordered {}
    dict for {name time} [dict get $times $slower $side] {
      if {![dict exists $times $faster $side $name] || [dict get $times $faster $side $name] >= $time} {
        lappend unordered $name
      }
    }
    if {[llength $unordered]} {
      fail "$mode: [llength $unordered] [expr {$side eq "period" ? "minimum periods" : "$side clock-to-output times"}]\
        at $faster not below $slower ([lrange $unordered 0 4])"
    }
  }
}

puts "views: [expr {$failures ? "$failures checks of the $mode models failed" : "the $mode models passed their checks"}]"
exit [expr {$failures > 0}]
