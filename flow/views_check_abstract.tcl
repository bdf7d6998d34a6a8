set top $::env(FLOW_TOP)
set views $::env(VIEWS_DIR)

set failures 0
proc fail {message} {
  incr ::failures
  puts "views: FAIL $message"
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {($x2 - $x1) * ($y2 - $y1)}
}

# ports of the final netlist
set file [open $::env(VIEWS_PORTS)]
set port_names [lmap line [split [string trim [read $file]] \n] { lindex [split $line \t] 0 }]
close $file

# die and keep-out of the final layout
set file [open $::env(VIEWS_DEF)]
set units 0
set die {}
set keepouts {}
set number {(-?\d+)}
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp "^DIEAREA \\( $number $number \\) \\( $number $number \\)" $line -> x1 y1 x2 y2]} {
    set die [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $units} }]
  }
  if {[regexp "^\\s*- PLACEMENT .*RECT \\( $number $number \\) \\( $number $number \\)" $line -> x1 y1 x2 y2]} {
    lappend keepouts [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $units} }]
  }
  if {[regexp {^(END BLOCKAGES|SPECIALNETS|NETS)} $line]} break
}
close $file
if {![llength $die] || ![llength $keepouts]} {
  error "views: no die area or keep-out found in $::env(VIEWS_DEF)"
}
lassign $die die_x1 die_y1 die_x2 die_y2

# abstract
set lef $views/$top.lef
set macro ""
set size {}
set origin {0 0}
set pins {}
set obstructions {}
set section ""
set file [open $lef]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    ORIGIN { set origin [lrange $words 1 2] }
    PIN {
      set pin [lindex $words 1]
      set section pin
      dict set pins $pin [dict create use SIGNAL shapes {}]
    }
    USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set shape [list $layer {*}[lrange $words 1 4]]
      if {$section eq "pin"} {
        dict with pins $pin { lappend shapes $shape }
      } elseif {$section eq "obs"} {
        lappend obstructions $shape
      }
    }
    POLYGON { fail "$lef: a polygon, which this check does not read" }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin || $section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
close $file

if {$macro ne $top} {
  fail "$lef: macro '$macro', not $top"
}
set die_size [list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.0005 || abs([lindex $size 1] - [lindex $die_size 1]) > 0.0005} {
  fail "$lef: SIZE $size, the die is [format {%.3f %.3f} {*}$die_size]"
}
if {abs([lindex $origin 0] + $die_x1) > 0.0005 || abs([lindex $origin 1] + $die_y1) > 0.0005} {
  fail "$lef: ORIGIN $origin, so its shapes are not in the layout's coordinates (die from $die_x1 $die_y1)"
}

# every port has a pin inside the die, and the supplies are on the grid's top layer
set missing {}
foreach name $port_names {
  if {![dict exists $pins $name] || ![llength [dict get $pins $name shapes]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$lef: [llength $missing] ports without a pin ([lrange $missing 0 4])"
}
set supplies {}
dict for {pin fields} $pins {
  set use [dict get $fields use]
  if {$use in {POWER GROUND}} {
    dict lappend supplies $use $pin
    foreach shape [dict get $fields shapes] {
      if {[lindex $shape 0] ne $::env(VIEWS_SUPPLY_LAYER)} {
        fail "$lef: supply pin $pin on [lindex $shape 0]"
        break
      }
    }
  } elseif {$pin ni $port_names} {
    fail "$lef: pin $pin is no port of the netlist"
  }
  foreach shape [dict get $fields shapes] {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
      fail "$lef: pin $pin reaches outside the die"
      break
    }
  }
}
if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
  fail "$lef: supply pins [dict keys $supplies], not both power and ground"
}

# obstructions on the signal and grid layers only, over the whole die less the keep-out
set obstructed {}
foreach shape $obstructions {
  dict lappend obstructed [lindex $shape 0] [lrange $shape 1 4]
}
if {[lsort [dict keys $obstructed]] ne [lsort $::env(VIEWS_OBSTRUCTION_LAYERS)]} {
  fail "$lef: obstructions on [dict keys $obstructed], expected on $::env(VIEWS_OBSTRUCTION_LAYERS)"
}
set open_area [area $die]
foreach keepout $keepouts {
  set open_area [expr {$open_area - [area $keepout]}]
}
dict for {layer boxes} $obstructed {
  set covered [tcl::mathop::+ {*}[lmap box $boxes { area $box }]]
  if {abs($covered - $open_area) > 1.0} {
    fail "$lef: obstructions on $layer cover [format %.1f $covered] um2, the die less the keep-out is [format %.1f $open_area] um2"
  }
}

# the keep-out is left free
foreach keepout $keepouts {
  foreach shape $obstructions {
    if {[overlap [lrange $shape 1 4] $keepout]} {
      fail "$lef: obstruction on [lindex $shape 0] in the keep-out $keepout"
      break
    }
  }
  dict for {pin fields} $pins {
    foreach shape [dict get $fields shapes] {
      if {[overlap [lrange $shape 1 4] $keepout]} {
        fail "$lef: pin $pin in the keep-out $keepout"
        break
      }
    }
  }
}
puts "views: abstract $lef, SIZE $size, ORIGIN $origin, [dict size $pins] pins\
  ([llength $port_names] ports, supplies [dict values $supplies]),\
  obstructions on [dict keys $obstructed], keep-out [join $keepouts {, }] free"

puts "views: [expr {$failures ? "$failures checks of the abstract failed" : "the abstract passed its checks"}]"
exit [expr {$failures > 0}]
