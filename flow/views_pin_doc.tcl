# comment lines around the table in the notes
set begin ".. pin order table, written by make pin-order from $::env(VIEWS_PIN_VIEW)"
set end ".. end of the pin order table"

set file [open $::env(VIEWS_PINS)]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file

set headings {Pin Direction Clock Edge Layer {x (um)} {y (um)} {Width (um)}}
set cells [lmap row $rows {
  lassign [split $row \t] pin direction clock edge layer x y width
  list "``$pin``" $direction $clock $edge $layer $x $y $width
}]
set widths [lmap heading $headings { string length $heading }]
foreach fields $cells {
  set index 0
  foreach field $fields {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
proc line {fields} {
  set text ""
  foreach field $fields width $::widths {
    append text [format "%-*s " $width $field]
  }
  string trimright $text
}
set rule [line [lmap width $widths { string repeat = $width }]]
set table [list $begin "" $rule [line $headings] $rule]
foreach fields $cells {
  lappend table [line $fields]
}
lappend table $rule "" $end

set file [open $::env(VIEWS_DOC)]
set text [read $file]
close $file
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "views: no pin order table between '$begin' and '$end' in $::env(VIEWS_DOC)"
}
set written [string range $text $first [expr {$last + [string length $end] - 1}]]

# compared with the notes, or written into them
if {[info exists ::env(VIEWS_DOC_CHECK)] && $::env(VIEWS_DOC_CHECK)} {
  if {$written ne [join $table \n]} {
    puts "views: FAIL the pin order table of $::env(VIEWS_DOC) differs from $::env(VIEWS_PINS); run make pin-order"
    exit 1
  }
  puts "views: the pin order table of $::env(VIEWS_DOC) equals the pin order view, [llength $rows] pins"
  exit 0
}

set file [open $::env(VIEWS_DOC) w]
puts -nonewline $file [string replace $text $first [expr {$last + [string length $end] - 1}] [join $table \n]]
close $file
puts "views: pin order table of [llength $rows] pins written to $::env(VIEWS_DOC)"
