# The platform's RC script gives the cut layers a tenth of the kit's resistance. Extraction takes
# each cut's resistance from the technology LEF instead, as the sign-off's extraction does.
proc set_cut_resistances {tech lef} {
  set file [open $lef]
  set layer ""
  set cuts {}
  foreach line [split [read $file] \n] {
    regexp {^LAYER (\S+)} $line -> layer
    if {[regexp {^END } $line]} {
      set layer ""
    }
    if {$layer ne "" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
      [$tech findLayer $layer] setResistance $ohms
      dict set cuts $layer $ohms
    }
  }
  close $file
  foreach cut [$tech getLayers] {
    if {[$cut getType] eq "CUT" && ![dict exists $cuts [$cut getName]]} {
      error "no resistance for [$cut getName] in $lef"
    }
  }
  return $cuts
}
