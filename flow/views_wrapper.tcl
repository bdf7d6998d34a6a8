# a module holding the block once, its ports in the order of a ports table
proc write_wrapper {top ports_table wrapper} {
  set buses {}
  set directions {}
  set file [open $ports_table]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      set bus $name
      dict set buses $bus {}
    }
    dict set directions $bus $direction
  }
  close $file

  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $file "  [dict get $directions $bus] $range$bus;"
  }
  puts $file "  $top block ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
  puts $file "endmodule"
  close $file
}
