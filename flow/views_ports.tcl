foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(VIEWS_SDC)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

# Each port of the final netlist, with its direction, whether it is a clock, its constant value
# in the mode (X where it has none), and whether it starts or ends a timed path late and early.
# The clocks of those paths are listed too, to show paths that cross clocks at a port.
set file [open $::env(VIEWS_PORTS) w]
set counts {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set timed {}
  set clocks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay]
    lappend timed [llength $ends]
    foreach end $ends {
      lappend clocks [clock_name [get_property $end startpoint_clock]]>[clock_name [get_property $end endpoint_clock]]
    }
  }
  puts $file [join [list $name $direction [expr {$name in $clock_ports}] $value {*}$timed [join [lsort -unique $clocks] ,]] \t]
  dict incr counts "$direction [lrange $timed 0 1]"
}
close $file
puts "views: $::env(VIEWS_MODE) ports (direction, timed late, timed early): $counts"
