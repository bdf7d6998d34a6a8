set script_folder [file dirname [file normalize [info script]]]

# netlist reader, also used by the reset check
namespace eval netlist {
  variable cells
  variable pins
  variable drivers
  variable assigns
  variable text
}

# Escaped names keep their backslash, so that "\scan_in[3]" stays apart from bit 3 of scan_in.
proc netlist::net_name {raw} {
  return [string trim $raw]
}

proc netlist::is_output {pin} {
  return [expr {$pin in {Q Q_N X Y L_LO L_HI GCLK A_DOUT B_DOUT DOUT}}]
}

proc netlist::read {path} {
  variable cells
  variable pins
  variable drivers
  variable assigns
  variable text
  array unset cells
  array unset pins
  array unset drivers
  array unset assigns

  if {![file readable $path]} {
    error "no netlist at $path"
  }
  set channel [open $path r]
  set text [::read $channel]
  close $channel

  set statement_pattern {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$}
  set pin_pattern {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)}
  set count 0
  foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
      set assigns([net_name $left]) [net_name $right]
      continue
    }
    if {![regexp $statement_pattern $statement -> cell instance body]} {
      continue
    }
    set cells($instance) $cell
    foreach {-> pin net} [regexp -all -inline $pin_pattern $body] {
      set net [net_name $net]
      set pins($instance,$pin) $net
      if {$net ne "" && [is_output $pin]} {
        set drivers($net) [list $instance $pin]
      }
    }
    incr count
  }
  if {$count == 0} {
    error "no kit cell found in $path"
  }
  return $count
}

proc netlist::cell {instance} {
  variable cells
  return $cells($instance)
}

proc netlist::pin {instance pin} {
  variable pins
  if {[info exists pins($instance,$pin)]} {
    return $pins($instance,$pin)
  }
  return ""
}

proc netlist::driver {net} {
  variable drivers
  if {[info exists drivers($net)]} {
    return $drivers($net)
  }
  return ""
}

proc netlist::instances {pattern} {
  variable cells
  set found {}
  foreach {instance cell} [array get cells] {
    if {[string match $pattern $cell]} {
      lappend found $instance
    }
  }
  return $found
}

proc netlist::port_net {port} {
  variable assigns
  if {[info exists assigns($port)]} {
    return $assigns($port)
  }
  return $port
}

# Walks back from a net through buffers, delay cells and inverters, and returns the net
# that another cell or a port drives, with the count of inversions on the way.
proc netlist::through_buffers {net} {
  set inversions 0
  set visited [dict create]
  while {1} {
    if {[dict exists $visited $net]} {
      error "buffer loop at $net"
    }
    dict set visited $net 1
    set driver [driver $net]
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    lassign $driver instance pin
    set cell [cell $instance]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      set net [pin $instance A]
    } elseif {[string match sg13g2_inv_* $cell]} {
      set net [pin $instance A]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

# netlist text with one pin of one instance tied to a constant
proc netlist::tie_pin {instance pin value} {
  variable text
  variable cells
  set start [string first "$cells($instance) $instance" $text]
  if {$start < 0} {
    error "instance $instance not found in the netlist text"
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($value\)" changed]} {
    error "pin $pin of $instance not found in the netlist text"
  }
  return [string replace $text $start $end $changed]
}

proc netlist::write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc pdk_root {} {
  if {[info exists ::env(PDK_ROOT)]} {
    return $::env(PDK_ROOT)
  }
  return /opt/pdk
}

# kit models for a netlist or for RTL that instantiates kit cells and SRAMs
proc kit_models {pdk_root macros} {
  set cells $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  set srams $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  set files [list "+define+FUNCTIONAL" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
  foreach macro $macros {
    lappend files $srams/$macro.v
  }
  foreach file [lrange $files 1 end] {
    if {![file readable $file]} {
      error "kit model $file not found"
    }
  }
  return $files
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines {path} {
  if {![file readable $path]} {
    error "$path not found"
  }
  set channel [open $path r]
  set lines [split [string trimright [::read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Flops whose CLK a change file (eco/NAME.edits) connects, by a "clock" or "move" line.
proc change_clocked {path} {
  set flops {}
  set number 0
  foreach line [read_lines $path] {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $fields]} {
      continue
    }
    set counts {move 3 move_loads 3 tap 3 drive 3 clock 3 clear 4}
    if {![dict exists $counts [lindex $fields 0]] || [llength $fields] != [dict get $counts [lindex $fields 0]]} {
      error "$path:$number: line does not parse: $line"
    }
    set moved [lindex $fields 1]
    set slash [string last / $moved]
    if {[lindex $fields 0] in {move clock} && [string range $moved [expr {$slash + 1}] end] eq "CLK"} {
      lappend flops [string range $moved 0 [expr {$slash - 1}]]
    }
  }
  return $flops
}

proc options {arguments defaults} {
  set result $defaults
  foreach {name value} $arguments {
    if {![string match --* $name] || ![dict exists $defaults [string range $name 2 end]]} {
      error "unknown option $name"
    }
    dict set result [string range $name 2 end] $value
  }
  return $result
}

# clock of each chain
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk rx_clk reg_clk}
set compare_window 512

# A chain is traced back from scan_out[i] through its test_mode gate and from each flop's SCD
# to the flop before it, up to scan_in[i]. The result holds the flops in shift order, the
# polarity, and the place where the chain is broken or "".
proc trace_chain {index} {
  lassign [netlist::through_buffers [netlist::port_net "scan_out\[$index\]"]] net inversions
  set gate [lindex [netlist::driver $net] 0]
  if {$gate eq "" || ![string match sg13g2_and2_* [netlist::cell $gate]]} {
    return [list {} 0 "scan_out\[$index\] is not driven by its test_mode gate"]
  }
  lassign [netlist::through_buffers [netlist::pin $gate A]] net more
  incr inversions $more

  set flops {}
  set visited [dict create]
  while {1} {
    if {$net eq "scan_in\[$index\]"} {
      return [list [lreverse $flops] [expr {$inversions % 2}] ""]
    }
    lassign [netlist::driver $net] flop pin
    if {$flop eq "" || ![string match sg13g2_sdf?bp* [netlist::cell $flop]] || $pin ni {Q Q_N}} {
      set place [expr {[llength $flops] ? "SCD of [lindex $flops end]" : "the test_mode gate"}]
      return [list [lreverse $flops] 0 "$place is driven by '$net', not by a scan flop or scan_in\[$index\]"]
    }
    if {[dict exists $visited $flop]} {
      return [list [lreverse $flops] 0 "$flop is reached twice"]
    }
    dict set visited $flop 1
    if {$pin eq "Q_N"} {
      incr inversions
    }
    lappend flops $flop
    lassign [netlist::through_buffers [netlist::pin $flop SCD]] net more
    incr inversions $more
  }
}

proc apart_text {spares clocked} {
  set text "$spares spare flops with a tied clock"
  if {$clocked > 0} {
    append text " and $clocked that the change clocks"
  }
  return "$text apart"
}

proc shift_prepare {arguments} {
  global chain_clocks compare_window script_folder
  set settings [options $arguments [dict create netlist "" out "" pdk-root [pdk_root] top helena_vce cut-chain "" clock-spare "" \
    change ""]]
  set netlist [dict get $settings netlist]
  set out [dict get $settings out]
  file mkdir $out
  foreach stale [glob -nocomplain -directory $out *] {
    file delete -force $stale
  }

  puts "scan_shift: reading $netlist"
  netlist::read $netlist

  # fault case, a spare flop given the core clock in a copy
  set spare [dict get $settings clock-spare]
  if {$spare ne ""} {
    set clocked $out/[file rootname [file tail $netlist]]_spare.v
    netlist::write_text $clocked [netlist::tie_pin $spare CLK [netlist::port_net core_clk]]
    puts "scan_shift: $spare clocked by core_clk in $clocked"
    set netlist $clocked
    netlist::read $netlist
  }

  set rows {}
  set chained 0
  set longest 0
  set inverted 0
  set traces [dict create]
  for {set index 0} {$index < 8} {incr index} {
    lassign [trace_chain $index] flops inversions fault
    dict set traces $index $flops
    set length [llength $flops]
    set longest [expr {max($longest, $length)}]
    incr chained $length
    set inverted [expr {$inverted | ($inversions << $index)}]
    lappend rows [list $index [lindex $chain_clocks $index] $length $inversions [expr {$fault eq "" ? "ok" : $fault}]]
  }
  # Spare flops stay off the chains with their clock tied low, and are counted apart. A spare
  # whose clock is not on a tie cell counts as a scan flop, which must then be on a chain, unless
  # a change file names it: a metal-only change clocks a spare flop but cannot stitch it.
  set changed {}
  if {[dict get $settings change] ne ""} {
    foreach name [change_clocked [dict get $settings change]] {
      set flop [expr {[info exists netlist::cells($name)] ? $name : "\\$name"}]
      if {![info exists netlist::cells($flop)] || ![string match spare_* $name] || ![string match sg13g2_sdf?bp* [netlist::cell $flop]]} {
        error "the change clocks $name, which is no spare flop of the netlist"
      }
      dict set changed $flop 1
    }
    puts "scan_shift: the change [dict get $settings change] clocks [expr {[dict size $changed] ? [dict keys $changed] : "no flop"}]"
  }
  set scan_flops 0
  set spares 0
  set clocked 0
  foreach flop [netlist::instances sg13g2_sdf?bp*] {
    set clock_driver [netlist::driver [lindex [netlist::through_buffers [netlist::pin $flop CLK]] 0]]
    set tied [expr {$clock_driver ne "" && [string match sg13g2_tielo [netlist::cell [lindex $clock_driver 0]]]}]
    if {[dict exists $changed $flop]} {
      if {$tied} {
        error "the change clocks $flop, whose clock is still on a tie in the netlist"
      }
      incr clocked
    } elseif {[string match spare_* $flop] && $tied} {
      incr spares
    } else {
      incr scan_flops
    }
  }
  lappend rows [list flops $scan_flops chained $chained spares $spares changed $clocked]

  # fault case, a chain link tied low in a copy
  set simulated $netlist
  if {[dict get $settings cut-chain] ne ""} {
    set index [dict get $settings cut-chain]
    set flops [dict get $traces $index]
    if {[llength $flops] < 2} {
      error "chain $index is too short to cut"
    }
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    set simulated $out/[file rootname [file tail $netlist]]_cut.v
    netlist::write_text $simulated [netlist::tie_pin $victim SCD "1'b0"]
    lappend rows [list cut $index [expr {[llength $flops] / 2}] $victim]
    puts "scan_shift: chain $index cut at SCD of $victim in $simulated"

    netlist::read $simulated
    lassign [trace_chain $index] flops inversions fault
    lappend rows [list cut_trace $index [expr {$fault eq "" ? "ok" : $fault}]]
  }
  write_lines $out/chains.txt [lmap row $rows {join $row "\t"}]

  set cycles [expr {$longest + $compare_window}]
  write_lines $out/scan_shift_setup.sv [list \
    "package scan_shift_setup;" \
    "  localparam int CYCLES = $cycles;" \
    "  localparam logic \[7:0\] INVERTED = 8'h[format %02x $inverted];" \
    "endpackage"]

  set macros [lsort -unique [lmap instance [netlist::instances RM_IHPSG13_*] {netlist::cell $instance}]]
  set files [kit_models [dict get $settings pdk-root] $macros]
  lappend files "+define+VCE_TOP=[dict get $settings top]" $out/scan_shift_setup.sv \
    [file join [file dirname $script_folder] tests scan_shift_tb.sv] $simulated
  write_lines $out/files.f $files
  puts "scan_shift: $scan_flops scan flops, $chained on the chains, [apart_text $spares $clocked], $cycles shift cycles"
}

proc shift_judge {arguments} {
  global chain_clocks compare_window
  set settings [options $arguments [dict create out "" expect-cut 0]]
  set out [dict get $settings out]
  set self_test [dict get $settings expect-cut]

  set traced [dict create]
  set cut ""
  set cut_trace ""
  foreach line [read_lines $out/chains.txt] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      flops {
        lassign $fields - scan_flops - chained - spares - clocked
      }
      cut {
        set cut [lindex $fields 1]
      }
      cut_trace {
        set cut_trace [lindex $fields 2]
      }
      default {
        dict set traced [lindex $fields 0] [lrange $fields 2 4]
      }
    }
  }

  set measured [dict create]
  set finished 0
  foreach line [read_lines $out/sim.log] {
    if {[regexp {^chain (\d+) length (\d+|none) compared (\d+) errors (\d+) unknown (\d+)$} $line -> index length compared errors unknown]} {
      dict set measured $index [list $length $compared $errors $unknown]
    } elseif {$line eq "scan shift done"} {
      set finished 1
    }
  }

  set failures {}
  set rows [list [list chain clock traced measured compared errors unknown verdict]]
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $traced $index] length inversions trace
    set reasons {}
    if {$trace ne "ok"} {
      lappend reasons "trace: $trace"
    }
    if {![dict exists $measured $index]} {
      lappend reasons "no result in the simulation log"
      set result {- - - -}
    } else {
      set result [dict get $measured $index]
      lassign $result shifted compared errors unknown
      if {$shifted ne $length} {
        lappend reasons "pattern delayed by $shifted cycles, the netlist has $length flops"
      }
      if {$errors > 0 || $unknown > 0} {
        lappend reasons "$errors wrong and $unknown unknown bits"
      }
      if {$compared < $compare_window} {
        lappend reasons "only $compared bits compared"
      }
    }
    set verdict [expr {[llength $reasons] ? "fail" : "pass"}]
    lappend rows [list $index [lindex $chain_clocks $index] $length {*}$result $verdict]
    if {[llength $reasons]} {
      lappend failures $index
      puts "scan_shift: chain $index: [join $reasons {; }]"
    }
  }
  foreach row $rows {
    puts [format "%-6s %-9s %-7s %-9s %-9s %-7s %-8s %s" {*}$row]
  }
  write_lines $out/result.txt [lmap row $rows {join $row "\t"}]
  puts "scan_shift: $scan_flops scan flops, $chained on the chains, [apart_text $spares $clocked]"

  set problems {}
  if {!$finished} {
    lappend problems "the simulation did not finish"
  }
  if {$chained != $scan_flops} {
    lappend problems "[expr {$scan_flops - $chained}] scan flops are on no chain"
  }

  # the fault case must be caught by the simulation and by the trace, and nowhere else
  if {$self_test} {
    if {$cut eq ""} {
      lappend problems "the build folder holds no cut chain"
    } else {
      set reference [dict get $traced $cut]
      if {$failures ne [list $cut]} {
        lappend problems "the cut chain $cut was to fail alone, failed: [expr {[llength $failures] ? $failures : "none"}]"
      }
      if {$cut_trace eq "ok"} {
        lappend problems "the trace did not see the cut in chain $cut"
      }
    }
    if {[llength $problems]} {
      puts "scan_shift: self-test fail: [join $problems {; }]"
      exit 1
    }
    puts "scan_shift: self-test pass: the cut in chain $cut was caught"
    exit 0
  }

  if {[llength $failures]} {
    lappend problems "chains [join $failures {, }] fail"
  }
  if {[llength $problems]} {
    puts "scan_shift: fail: [join $problems {; }]"
    exit 1
  }
  puts "scan_shift: pass: 8 chains, each pattern intact"
}

if {[info script] eq $::argv0} {
  set command [lindex $argv 0]
  if {$command ni {prepare judge}} {
    puts stderr "usage: scan_shift.tcl prepare|judge --out DIR ..."
    exit 2
  }
  if {[catch {shift_$command [lrange $argv 1 end]} message]} {
    puts "scan_shift: fail: $message"
    exit 1
  }
}
