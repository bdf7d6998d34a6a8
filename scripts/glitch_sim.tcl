# Steps of the crosstalk glitch simulation that read the layout (scripts/glitch_sim.rst), in
# OpenROAD. GLITCH_STEP is extract or slews.
#   extract: the final DEF extracted with its coupling capacitances kept, with the RC rules of
#            GLITCH_RULES and the kit's cut resistances, written to GLITCH_SPEF
#   slews:   the slews of every net's driver pin at one corner (GLITCH_CORNER, its Liberty files
#            in GLITCH_LIBS) on the parasitics GLITCH_SPEF, written to GLITCH_SLEWS
foreach name {GLITCH_STEP GLITCH_DEF GLITCH_SPEF FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    puts "glitch: $name is not set"
    exit 1
  }
}

proc read_layout {} {
  read_lef $::env(FLOW_TECH_LEF)
  read_lef $::env(FLOW_CELL_LEF)
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(GLITCH_DEF)
}

if {$::env(GLITCH_STEP) eq "extract"} {
  read_layout
  source [file join [file dirname [info script]] .. flow cuts.tcl]
  set cuts [set_cut_resistances [ord::get_db_tech] $::env(FLOW_TECH_LEF)]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(GLITCH_RULES) -coupling_threshold $::env(GLITCH_COUPLING_THRESHOLD)
  write_spef $::env(GLITCH_SPEF)
  puts "glitch: parasitics of [file tail $::env(GLITCH_DEF)] with the rules [file tail $::env(GLITCH_RULES)],\
    couplings under $::env(GLITCH_COUPLING_THRESHOLD) fF grounded, cut resistances (ohm) $cuts"
} elseif {$::env(GLITCH_STEP) eq "slews"} {
  set corner $::env(GLITCH_CORNER)
  define_corners $corner
  foreach lib $::env(GLITCH_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_layout
  read_sdc $::env(GLITCH_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(GLITCH_SPEF)
  # net, driver (pin or port), then the least and the largest slew of each edge at that pin (ns)
  set out [open $::env(GLITCH_SLEWS).partial w]
  puts $out [join {net driver min_rise min_fall max_rise max_fall} \t]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set pin [get_pins -quiet $name]
    } else {
      set pin ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set name [$bterm getName]
          set pin [get_ports -quiet $name]
        }
      }
      if {$pin eq ""} {
        continue
      }
    }
    if {$pin eq ""} {
      puts "glitch: the timer has no pin $name"
      exit 1
    }
    set slews {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
      lappend slews [get_property $pin $property]
    }
    puts $out [join [list [$net getName] $name {*}$slews] \t]
    incr count
  }
  close $out
  file rename -force $::env(GLITCH_SLEWS).partial $::env(GLITCH_SLEWS)
  puts "glitch: slews of $count driven nets at the $corner corner"
} else {
  puts "glitch: unknown step $::env(GLITCH_STEP)"
  exit 1
}
