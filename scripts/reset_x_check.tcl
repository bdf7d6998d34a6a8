set script_folder [file dirname [file normalize [info script]]]
set project_root [file dirname $script_folder]

# netlist reader and file procedures
source [file join $script_folder scan_shift.tcl]
package require json

set control_outputs {pcs_tx_data pcs_tx_ctrl xbar_out_valid xbar_out_sof xbar_out_eof
  xbar_out_abort xbar_in_ready stop_ack link_up scan_out reg_ack reg_err}

proc design_files {path} {
  global project_root
  set channel [open [file join $project_root $path] r]
  set design [json::json2dict [read $channel]]
  close $channel
  return [list [dict get $design files] [dict get $design macros]]
}

proc reset_prepare {arguments} {
  global project_root
  set settings [options $arguments [dict create design netlist netlist "" out "" pdk-root [pdk_root] fault "" \
    design-list design.json top helena_vce registers ""]]
  set out [dict get $settings out]
  file mkdir $out
  foreach stale [glob -nocomplain -directory $out *] {
    file delete -force $stale
  }

  set notes {}
  switch -- [dict get $settings design] {
    rtl {
      lassign [design_files [dict get $settings design-list]] sources macros
      set design [lmap file $sources {file join $project_root $file}]
      lappend notes "design\trtl"
    }
    netlist {
      set netlist [dict get $settings netlist]
      puts "reset_x_check: reading $netlist"
      netlist::read $netlist
      set macros [lsort -unique [lmap instance [netlist::instances RM_IHPSG13_*] {netlist::cell $instance}]]
      set design [list $netlist]
      lappend notes "design\t$netlist"

      # fault case, the reg_ack flop without its reset in a copy
      if {[dict get $settings fault] eq "reg_ack_reset"} {
        lassign [netlist::through_buffers [netlist::port_net reg_ack]] net
        lassign [netlist::driver $net] flop
        if {$flop eq "" || ![string match sg13g2_*df?bp* [netlist::cell $flop]]} {
          error "reg_ack is not driven by a flop in $netlist"
        }
        set copy $out/[file rootname [file tail $netlist]]_fault.v
        netlist::write_text $copy [netlist::tie_pin $flop RESET_B "1'b1"]
        set design [list $copy]
        lappend notes "fault\treg_ack\t$flop"
        puts "reset_x_check: reset of $flop tied off in $copy"
      } elseif {[dict get $settings fault] eq "register_reset"} {
        set register [lindex [dict get $settings registers] 0]
        if {![regexp {^(.+)\.Q$} $register -> flop] || [catch {netlist::cell $flop}]} {
          error "the first register '$register' is not the Q of a flop in $netlist"
        }
        set copy $out/[file rootname [file tail $netlist]]_fault.v
        netlist::write_text $copy [netlist::tie_pin $flop RESET_B "1'b1"]
        set design [list $copy]
        lappend notes "fault\t$register\t$flop"
        puts "reset_x_check: reset of $flop tied off in $copy"
      } elseif {[dict get $settings fault] ne ""} {
        error "unknown fault case [dict get $settings fault]"
      }
    }
    default {
      error "the design is rtl or netlist"
    }
  }

  # registers that must be known after the core reset, watched from a module of their own
  set registers [dict get $settings registers]
  set lines [list "// written by scripts/reset_x_check.tcl" "module reset_x_registers;"]
  set index 0
  foreach register $registers {
    if {![regexp {^[A-Za-z_][\w.$\[\]]*$} $register]} {
      error "register '$register' is not a plain hierarchical name under the design's top"
    }
    lappend notes "register\t$register"
    lappend lines "  int samples_$index = 0;" "  int unknown_$index = 0;" \
      "  always @(negedge reset_x_tb.core_clk) begin" \
      "    if (reset_x_tb.core_released) begin" \
      "      samples_$index++;" \
      "      if (\$isunknown(reset_x_tb.dut.$register)) begin" \
      "        if (unknown_$index == 0) \$display(\"unknown $register at %0t\", \$time);" \
      "        unknown_$index++;" \
      "      end" \
      "    end" \
      "  end"
    incr index
  }
  lappend lines "  task automatic report;"
  set index 0
  foreach register $registers {
    lappend lines "    \$display(\"register $register samples %0d unknown %0d\", samples_$index, unknown_$index);"
    incr index
  }
  lappend lines "  endtask" "endmodule"
  write_lines $out/reset_x_registers.sv $lines

  set files [kit_models [dict get $settings pdk-root] $macros]
  lappend files "+define+VCE_TOP=[dict get $settings top]" $out/reset_x_registers.sv \
    [file join $project_root tests reset_x_tb.sv] {*}$design
  write_lines $out/files.f $files
  write_lines $out/case.txt $notes
}

proc reset_judge {arguments} {
  global control_outputs
  set settings [options $arguments [dict create out "" expect-fault 0]]
  set out [dict get $settings out]

  set fault ""
  set registers {}
  foreach line [read_lines $out/case.txt] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "design"} {
      set design [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "fault"} {
      set fault [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "register"} {
      lappend registers [lindex $fields 1]
    }
  }

  set counts [dict create]
  set releases 0
  set finished 0
  foreach line [read_lines $out/sim.log] {
    if {[regexp {^(?:output|register) (\S+) samples (\d+) unknown (\d+)$} $line -> name samples unknown]} {
      dict set counts $name [list $samples $unknown]
    } elseif {[regexp {^(core|rx|reg) reset released at} $line]} {
      incr releases
    } elseif {[regexp {^unknown } $line]} {
      puts "reset_x_check: $line"
    } elseif {$line eq "reset x done"} {
      set finished 1
    }
  }

  set failing {}
  set problems {}
  puts [format "%-16s %-8s %s" output samples unknown]
  foreach name [concat $control_outputs $registers] {
    if {![dict exists $counts $name]} {
      lappend problems "no result for $name"
      continue
    }
    lassign [dict get $counts $name] samples unknown
    puts [format "%-16s %-8s %s" $name $samples $unknown]
    if {$samples == 0} {
      lappend problems "$name was never sampled"
    }
    if {$unknown > 0} {
      lappend failing $name
    }
  }
  if {!$finished || $releases != 3} {
    lappend problems "the simulation did not finish ($releases of 3 resets released)"
  }

  if {[dict get $settings expect-fault]} {
    if {$fault eq ""} {
      lappend problems "the build folder holds no fault case"
    } elseif {$failing ne [list $fault]} {
      lappend problems "only $fault was to be unknown, unknown: [expr {[llength $failing] ? $failing : "none"}]"
    }
    if {[llength $problems]} {
      puts "reset_x_check: self-test fail: [join $problems {; }]"
      exit 1
    }
    puts "reset_x_check: self-test pass: $fault left without its reset was caught"
    exit 0
  }

  if {[llength $failing]} {
    lappend problems "unknown after reset: [join $failing {, }]"
  }
  if {[llength $problems]} {
    puts "reset_x_check: fail ($design): [join $problems {; }]"
    exit 1
  }
  set watched [expr {[llength $registers] ? " and no named register ([join $registers {, }])" : ""}]
  puts "reset_x_check: pass ($design): no control output$watched unknown after the resets"
}

if {[info script] eq $::argv0} {
  set command [lindex $argv 0]
  if {$command ni {prepare judge}} {
    puts stderr "usage: reset_x_check.tcl prepare|judge --out DIR ..."
    exit 2
  }
  if {[catch {reset_$command [lrange $argv 1 end]} message]} {
    puts "reset_x_check: fail: $message"
    exit 1
  }
}
