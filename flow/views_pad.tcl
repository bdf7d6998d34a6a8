set margin 0.0002

set shifts {}
set file [open $::env(VIEWS_ARCS)]
foreach row [split [string trim [read $file]] \n] {
  lassign [split $row \t] name kind transition clock reference value nominal kindness
  dict set found $name,$transition,$kind [list $clock $value $nominal $kindness]
}
close $file

# Each port arc of the router's model moves by the difference found against the flat timing, plus
# the margin, so that the model is nowhere kinder at the drivers and loads of the constraints.
# A setup or hold table rises by its difference. Each output has two clock-to-output arcs, of
# which the timer takes the shorter for the early time and the longer for the late time: the
# shorter is moved down by the early difference and the longer up by the late one, each divided
# by the share of the chip's derate in that time.
dict for {key fields} $found {
  lassign [split $key ,] name transition kind
  lassign $fields clock value nominal kindness
  if {$kindness <= -$margin} continue
  switch -- $kind {
    setup - hold {
      dict set shifts $name,$clock,$kind,$transition [expr {$kindness + $margin}]
    }
    output_late {
      dict set shifts $name,$clock,output,$transition,longer [expr {($kindness + $margin) * $nominal / $value}]
    }
    output_early {
      dict set shifts $name,$clock,output,$transition,shorter [expr {-($kindness + $margin) * $nominal / $value}]
    }
  }
}

# Liberty groups of the router's model, line by line: a pin, its timing groups, their tables.
# The first reading finds the shorter and the longer clock-to-output table of each output.
set arc_kinds {setup_rising setup setup_falling setup hold_rising hold hold_falling hold rising_edge output falling_edge output}
set table_sides {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
set file [open $::env(VIEWS_MODEL)]
set lines [split [read $file] \n]
close $file

proc tables {lines script} {
  upvar 1 line line index index key key group group head head numbers numbers tail tail
  set pin ""
  set related ""
  set type ""
  set key ""
  set group 0
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      incr group
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table] && [dict exists $::table_sides $table]} {
      set key ""
      if {[dict exists $::arc_kinds $type]} {
        if {$related eq ""} {
          error "views: $pin has a $table table before its related pin"
        }
        set key $pin,$related,[dict get $::arc_kinds $type],[dict get $::table_sides $table]
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set key ""
    } elseif {$key ne "" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set numbers [split $numbers ,]
      uplevel 1 $script
    }
    incr index
  }
}

set sums {}
tables $lines {
  foreach number $numbers {
    dict set sums $key $group [expr {[dict exists $sums $key $group] ? [dict get $sums $key $group] + $number : $number}]
  }
}
set ranks {}
dict for {key totals} $sums {
  if {![string match *,output,* $key]} continue
  if {[dict size $totals] != 2} {
    error "views: $key has [dict size $totals] clock-to-output tables, expected a shorter and a longer one"
  }
  set ordered [lsort -real -stride 2 -index 1 $totals]
  dict set ranks $key,[lindex $ordered 0] shorter
  dict set ranks $key,[lindex $ordered 2] longer
}

set moved {}
tables $lines {
  set shift $key
  if {[string match *,output,* $key]} {
    append shift ,[dict get $ranks $key,$group]
  }
  if {[dict exists $shifts $shift]} {
    dict set moved $shift 1
    set numbers [lmap number $numbers { format %.5f [expr {$number + [dict get $shifts $shift]}] }]
    lset lines $index "$head\"[join $numbers ,]\"$tail"
  }
}
foreach shift [dict keys $shifts] {
  if {![dict exists $moved $shift]} {
    error "views: no table in $::env(VIEWS_MODEL) for $shift"
  }
}

set file [open $::env(VIEWS_PADDED) w]
puts -nonewline $file [join $lines \n]
close $file
puts "views: [file tail $::env(VIEWS_PADDED)], [dict size $moved] tables moved"
