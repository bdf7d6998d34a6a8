source [file join [file dirname [info script]] spare_grid.tcl]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set base_kit $::env(SPARE_BASE_KIT)
set extra_kit $::env(SPARE_EXTRA_KIT)

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the kit"
  }
  return $master
}

# cluster points, moved off macros, halos and the keep-out
set core [$block getCoreArea]
set clusters [spare_clusters $::env(SPARE_PITCH)]

# logic cells of each cluster's tile
proc is_logic {master} {
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} $name]}]
}
set tile_cells [dict create]
foreach cluster $clusters {
  dict set tile_cells [lindex $cluster 0] 0
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  dict incr tile_cells [lindex $best 1]
  incr logic_cells
}

# extra kits in proportion to the tiles' logic cells, by the largest remainder
set extra_total [expr {max(0, ($::env(SPARE_CELLS) - [llength $clusters] * [llength $base_kit]) / [llength $extra_kit])}]
set extras [dict create]
set remainders {}
set given 0
dict for {name count} $tile_cells {
  set quota [expr {double($extra_total) * $count / max(1, $logic_cells)}]
  dict set extras $name [expr {int($quota)}]
  incr given [expr {int($quota)}]
  lappend remainders [list [expr {$quota - int($quota)}] $name]
}
foreach remainder [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$extra_total - $given - 1}]] {
  dict incr extras [lindex $remainder 1]
}

# One row of the layout below holds this much of a cluster before the next row starts.
set cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tielo [spare_master sg13g2_tielo]
set tiehi [spare_master sg13g2_tiehi]
set plan [open $::env(FLOW_OUT)/spares.tsv w]
puts $plan "name\tmaster\tcluster\tcluster_x\tcluster_y\trole"
set spare_count 0
set tie_count 0
set protected {}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach cluster $clusters {
  lassign $cluster name cx cy
  # each cell numbered from 0 among the cells of its kind in the cluster, base kit first
  set cells {}
  set numbers [dict create]
  foreach cell [concat $base_kit [lrepeat [dict get $extras $name] {*}$extra_kit]] {
    lappend cells $cell [expr {[dict exists $numbers $cell] ? [dict get $numbers $cell] : 0}]
    dict incr numbers $cell
  }
  set row_y [expr {$cy - ($cy - [$core yMin]) % $row_height}]
  set start_x [expr {$cx - $cluster_width / 2}]
  set x $start_x
  set row_index 0
  foreach {cell number} $cells {
    set master [spare_master $cell]
    set short [string range $cell 7 end]
    set spare [odb::dbInst_create $block $master "spare_${name}_${short}_$number"]
    set pieces [list $spare]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set tie_master [expr {$pin eq "RESET_B" ? $tiehi : $tielo}]
      set tie_pin [expr {$pin eq "RESET_B" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_${short}_${number}_$pin"]
      set net [odb::dbNet_create $block "spare_${name}_${short}_${number}_$pin"]
      [$tie findITerm $tie_pin] connect $net
      [$spare findITerm $pin] connect $net
      lappend pieces $tie
      lappend protected $tie
      puts $plan "[$tie getName]\t[$tie_master getName]\t$name\t[expr {$cx / double($dbu)}]\t[expr {$cy / double($dbu)}]\ttie"
      incr tie_count
    }
    if {![$master isSequential] || $::env(SPARE_FLOP_DONT_TOUCH)} {
      lappend protected $spare
    }
    puts $plan "[$spare getName]\t$cell\t$name\t[expr {$cx / double($dbu)}]\t[expr {$cy / double($dbu)}]\tspare"
    incr spare_count

    # each cell with its ties, in rows alternating above and below the point
    foreach piece $pieces {
      set width [[$piece getMaster] getWidth]
      if {$x + $width > $start_x + $cluster_width} {
        incr row_index
        set x $start_x
      }
      set offset [expr {($row_index + 1) / 2 * ($row_index % 2 ? 1 : -1)}]
      set px [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      place_near $piece $px [expr {$row_y + $offset * $row_height}]
      incr x $width
    }
  }
}

# revision ties, each with a partner of the other value beside it
set partners 0
foreach inst [$block getInsts] {
  if {![regexp {^u_csr\.g_metal_revision\\?\[(\d+)\\?\]\.u_bit\.g_(low|high)\.u_cell$} [$inst getName] -> bit value]} {
    continue
  }
  set partner_master [expr {$value eq "low" ? $tiehi : $tielo}]
  set partner_name "spare_revision_${bit}_[string range [$partner_master getName] 7 end]"
  set partner [odb::dbInst_create $block $partner_master $partner_name]
  lassign [$inst getLocation] x y
  place_near $partner [expr {$x + [[$inst getMaster] getWidth]}] $y
  lappend protected $partner
  puts $plan "$partner_name\t[$partner_master getName]\trevision_$bit\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\tpartner"
  incr partners
}
close $plan
if {$partners != 4} {
  error "spares: $partners revision ties found, 4 expected"
}

foreach inst $protected {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
puts "spares: [llength $clusters] clusters at a pitch of $::env(SPARE_PITCH) um, $extra_total extra kits over $logic_cells logic cells"
puts "spares: $spare_count spare cells, $tie_count tie cells, $partners revision partners, [llength $protected] cells dont_touch"
