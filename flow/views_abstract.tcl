set_thread_count $::env(FLOW_THREADS)

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

set abstract $::env(FLOW_OUT)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The router's abstract gives the die's upper right corner as SIZE, which is wrong for a die
# that does not start at the origin. SIZE is set to the die's size, and ORIGIN keeps the shapes
# in the coordinates of the layout and the GDS.
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set file [open $abstract]
set text [read $file]
close $file
set origin "[microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]]"
set size "[microns [$die dx]] BY [microns [$die dy]]"
if {[regsub {\n  SIZE [^\n]*;} $text "\n  ORIGIN $origin ;\n  SIZE $size ;" text] != 1} {
  error "views: no SIZE in $abstract"
}

# The router's abstract obstructs every layer in use over the whole die, the keep-out and
# TopMetal2 included. The obstructions are written again on the signal and grid layers below
# TopMetal1, as the die less the block's own routing blockages, so that the keep-out stays free
# for the chip and TopMetal1 holds only the supply pins.
proc subtract {boxes hole} {
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
      lappend result $box
      continue
    }
    set bottom [expr {max($y1, $hole_y1)}]
    set top [expr {min($y2, $hole_y2)}]
    if {$hole_y1 > $y1} { lappend result [list $x1 $y1 $x2 $hole_y1] }
    if {$hole_y2 < $y2} { lappend result [list $x1 $hole_y2 $x2 $y2] }
    if {$hole_x1 > $x1} { lappend result [list $x1 $bottom $hole_x1 $top] }
    if {$hole_x2 < $x2} { lappend result [list $hole_x2 $bottom $x2 $top] }
  }
  return $result
}

set obstructions "  OBS\n"
foreach layer $::env(VIEWS_OBSTRUCTION_LAYERS) {
  set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      set boxes [subtract $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  append obstructions "    LAYER $layer ;\n"
  foreach box $boxes {
    append obstructions "     RECT  [join [lmap value $box {microns $value}]] ;\n"
  }
}
append obstructions "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
  error "views: no obstructions in $abstract"
}

set file [open $::env(FLOW_OUT)/$::env(FLOW_TOP).lef w]
puts -nonewline $file $text
close $file
puts "views: abstract of $size um with ORIGIN $origin, [llength [$block getBTerms]] pins,\
  obstructions on $::env(VIEWS_OBSTRUCTION_LAYERS)"
