# The pin order table of the integration notes, as text between two comment lines, from the pin
# order view. With VIEWS_DOC_CHECK set to 1, the table in the notes is compared with it instead.
set begin ".. pin order table, written by make pin-order from build/views/helena_vce.pins.tsv"
set end ".. end of the pin order table"

set file [open $::env(VIEWS_PINS)]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file

set headings {Pin Direction Clock Edge Layer {x (um)} {y (um)} {Width (um)}}
set widths [lmap heading $headings { string length $heading }]
foreach row $rows {
  set index 0
  foreach field [split $row \t] {
    lset widths $index [expr {max([lindex $widths $index], [string length $field] + 2)}]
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
foreach row $rows {
  lassign [split $row \t] pin direction clock edge layer x y width
  lappend table [line [list "``$pin``" $direction $clock $edge $layer $x $y $width]]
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
