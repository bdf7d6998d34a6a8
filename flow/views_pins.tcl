# clock of each port by the timed paths that it starts or ends, in the first mode that times it
set clocks {}
foreach table $::env(VIEWS_PORTS) {
  set file [open $table]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name direction clock value late early pairs
    if {$clock} {
      dict set clocks $name clock
      continue
    }
    if {[dict exists $clocks $name] && [dict get $clocks $name] ni {static async}} continue
    set found {}
    foreach pair [split $pairs ,] {
      lassign [split $pair >] from to
      set side [expr {$direction eq "input" ? $from : $to}]
      if {$side ne "none" && $side ni $found} {
        lappend found $side
      }
    }
    if {[llength $found]} {
      dict set clocks $name [join $found ,]
    } elseif {$late || $early} {
      dict set clocks $name async
    } elseif {![dict exists $clocks $name]} {
      dict set clocks $name static
    }
  }
  close $file
}

# signal pins of the final layout
set file [open $::env(VIEWS_DEF)]
set units 0
set die {}
set pins {}
set name ""
set number {(-?\d+)}
set section ""
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp "^DIEAREA \\( $number $number \\) \\( $number $number \\)" $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  }
  if {[regexp {^PINS } $line]} {
    set section pins
    continue
  }
  if {$section ne "pins"} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> name rest]} {
    set special [regexp {\+ SPECIAL} $rest]
    regexp {DIRECTION (\w+)} $rest -> direction
    if {!$special} {
      dict set pins $name [dict create direction [string tolower $direction] shapes {}]
    }
    continue
  }
  if {[dict exists $pins $name] && [regexp "LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)" $line -> layer x1 y1 x2 y2]} {
    dict with pins $name {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
  }
  if {[dict exists $pins $name] && [regexp "(?:FIXED|PLACED) \\( $number $number \\) (\\S+)" $line -> x y orientation]} {
    if {$orientation ne "N"} {
      error "views: pin $name has orientation $orientation, which this table does not turn"
    }
    dict set pins $name x $x
    dict set pins $name y $y
  }
}
close $file
if {!$units || ![llength $die] || ![dict size $pins]} {
  error "views: no units, die area or signal pins in $::env(VIEWS_DEF)"
}
lassign $die die_x1 die_y1 die_x2 die_y2

# Each pin with its edge and its distance along that edge, its layer, its centre in the layout's
# coordinates and its width across the edge, edge by edge in rising coordinate.
proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}
set rows {}
dict for {name fields} $pins {
  if {[llength [dict get $fields shapes]] != 1 || ![dict exists $fields x]} {
    error "views: pin $name has [llength [dict get $fields shapes]] shapes, expected one placed shape"
  }
  lassign [lindex [dict get $fields shapes] 0] layer x1 y1 x2 y2
  set x [dict get $fields x]
  set y [dict get $fields y]
  set gaps [list west [expr {$x + $x1 - $die_x1}] east [expr {$die_x2 - $x - $x2}] \
    south [expr {$y + $y1 - $die_y1}] north [expr {$die_y2 - $y - $y2}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {[dict get $gaps $edge] != 0} {
    error "views: pin $name does not touch the die's edge"
  }
  if {$edge in {west east}} {
    set along $y
    set width [expr {$y2 - $y1}]
  } else {
    set along $x
    set width [expr {$x2 - $x1}]
  }
  if {![dict exists $clocks $name]} {
    error "views: pin $name is no port of the ports tables"
  }
  lappend rows [list [lsearch {west north east south} $edge] $along $name [dict get $fields direction] \
    [dict get $clocks $name] $edge $layer [microns $x] [microns $y] [microns $width]]
}
if {[dict size $pins] != [dict size $clocks]} {
  error "views: [dict size $pins] signal pins in the layout, [dict size $clocks] ports in the netlist"
}

set file [open $::env(VIEWS_PINS) w]
puts $file [join {pin direction clock edge layer x_um y_um width_um} \t]
set counts {}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $file [join [lrange $row 2 end] \t]
  dict incr counts [lindex $row 5]
}
close $file
puts "views: pin order of [dict size $pins] signal pins, $counts"
