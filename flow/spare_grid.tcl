# The spare clusters' points on a grid of the given pitch (um) centred on the core, each moved to
# the nearest point of a free row. Points that stood on a row are taken first and a point within
# half a pitch of one taken before is dropped, so a moved point never displaces one on a row.
proc spare_clusters {pitch_um} {
  set block [ord::get_db_block]
  set pitch [expr {round($pitch_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set core [$block getCoreArea]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x_origin [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_origin [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
  set candidates {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x_origin + $i * $pitch}]
      set y [expr {$y_origin + $j * $pitch}]
      set best {}
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1 - 1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lassign $best moved px py
      lappend candidates [list $moved "c${i}r${j}" $px $py]
    }
  }

  set clusters {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate moved name x y
    set near 0
    foreach cluster $clusters {
      if {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y) < $pitch / 2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend clusters [list $name $x $y]
    }
  }
  return [lsort -index 0 -dictionary $clusters]
}
