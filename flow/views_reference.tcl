foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(FLOW_TOP)

# flat timing of the final netlist, one corner, as the sign-off times it
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" ? "none" : [get_name $clock]}
}

# Each port's timing at the port itself, counted from the clock's edge at its own port: for
# inputs the latest and earliest arrival that still meet setup and hold, for outputs the latest
# and earliest arrival. A row for each port, kind and transition, with the clock and the check.
set file [open $::env(VIEWS_REFERENCE) w]
set rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  foreach transition {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set ends [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set kind [expr {$side eq "max" ? "output_late" : "output_early"}]
      }
      set lowest [expr {($direction eq "input") == ($side eq "max")}]
      set best {}
      foreach end $ends {
        set path [$end path]
        if {$direction eq "input"} {
          set arrival [[$path start_path] arrival]
          set value [expr {$side eq "max" ? $arrival + [$end slack] : $arrival - [$end slack]}]
          set clock [clock_name [$end target_clk]]
          if {[get_property $end startpoint_clock] eq "NULL"} {
            set kind asynchronous
          }
        } else {
          set value [$path arrival]
          set clock [clock_name [get_property $end startpoint_clock]]
        }
        if {![llength $best] || ($lowest ? $value < [lindex $best 0] : $value > [lindex $best 0])} {
          set best [list $value $clock [$end check_role] [$end slack]]
        }
      }
      if {[llength $best]} {
        lassign $best value clock role slack
        puts $file [join [list $name $kind $transition $clock [ns $value] [ns $slack] $role] \t]
        incr rows
      }
    }
  }
}
close $file
puts "views: $::env(VIEWS_MODE) $::env(VIEWS_CORNER) reference on [file tail $::env(VIEWS_SPEF)], $rows port timings"
