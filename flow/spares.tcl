source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/7_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($spare_reach * $units)}]

# cluster masters in mix order, tie cell last
set masters {}
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend masters $master
  }
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "no cell $spare_tie_master in the libraries"
}
set cluster_width [$tie_master getWidth]
foreach master $masters {
  incr cluster_width [$master getWidth]
}

# keep-outs of the rows
# Fixed cells (taps and end caps), blockages of either kind and the pass-through
# columns stay free of spares.
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free spans of each row, as {y orient x0 x1 x0 x1 ...}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < [$box yMax] && [$box yMin] < $ky1 && $kx0 < [$box xMax] && [$box xMin] < $kx1} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  set spans {}
  set x [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $x} {
      lappend spans $x $cx0
    }
    set x [expr {max($x, $cx1)}]
  }
  if {$x < [$box xMax]} {
    lappend spans $x [$box xMax]
  }
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$row getSpacing] $spans]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# nearest free place of a cluster to a point, as {row index, x}
proc nearest_place {px py} {
  global rows cluster_width row_height
  set best {}
  set best_cost ""
  set index 0
  foreach row $rows {
    lassign $row y orient origin step spans
    set dy [expr {abs($y + $row_height / 2 - $py)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      incr index
      continue
    }
    foreach {x0 x1} $spans {
      set first [expr {$origin + int(ceil(($x0 - $origin) / double($step))) * $step}]
      set last [expr {$origin + int(floor(($x1 - $cluster_width - $origin) / double($step))) * $step}]
      if {$last < $first} {
        continue
      }
      set want [expr {$origin + int(round(($px - $cluster_width / 2 - $origin) / double($step))) * $step}]
      set x [expr {min(max($want, $first), $last)}]
      set cost [expr {$dy + abs($x + $cluster_width / 2 - $px)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
    incr index
  }
  return $best
}

# a cluster takes its place out of the row's free spans
proc take_place {index x} {
  global rows cluster_width
  set row [lindex $rows $index]
  set spans {}
  foreach {x0 x1} [lindex $row 4] {
    if {$x0 <= $x && $x + $cluster_width <= $x1} {
      if {$x > $x0} {
        lappend spans $x0 $x
      }
      if {$x + $cluster_width < $x1} {
        lappend spans [expr {$x + $cluster_width}] $x1
      }
    } else {
      lappend spans $x0 $x1
    }
  }
  lset rows $index 4 $spans
}

# clusters as {name kind y x0 x1}, the centres of the first and last cell
set clusters {}
proc add_cluster {kind px py} {
  global clusters rows masters tie_master block units
  set place [nearest_place $px $py]
  if {$place eq ""} {
    error "no free row space for a spare cluster near [expr {$px / double($units)}] [expr {$py / double($units)}]"
  }
  lassign $place index x
  take_place $index $x
  lassign [lindex $rows $index] y orient
  set name [format "spare_%03d" [llength $clusters]]
  set net [odb::dbNet_create $block ${name}_tie_lo]
  $net setSigType SIGNAL
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set cells [list $tie]
  set slot 0
  foreach master $masters {
    lappend cells [odb::dbInst_create $block $master ${name}_$slot]
    incr slot
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($inst eq $tie && [$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
  }
  set first [[lindex $cells 1] getBBox]
  set last [[lindex $cells end] getBBox]
  lappend clusters [list $name $kind [expr {$y + [[[lindex $cells 0] getMaster] getHeight] / 2}] \
    [expr {([$first xMin] + [$first xMax]) / 2}] [expr {([$last xMin] + [$last xMax]) / 2}]]
  return $name
}

# distance from a point to the farthest cell of a cluster, and the nearest cluster
proc cluster_distance {cluster px py} {
  lassign $cluster name kind cy cx0 cx1
  return [expr {abs($py - $cy) + max(abs($px - $cx0), abs($px - $cx1))}]
}
proc nearest_cluster {px py} {
  global clusters
  set best ""
  set best_distance ""
  foreach cluster $clusters {
    set distance [cluster_distance $cluster $px $py]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return $best
}
proc cluster_reach {px py} {
  set cluster [nearest_cluster $px $py]
  if {$cluster eq ""} {
    return ""
  }
  return [cluster_distance $cluster $px $py]
}

# base grid
# A checkerboard of pitch p leaves no point farther than p from a node, so the
# pitch is the reach less the cluster's width and the slack of finding a free place.
set pitch [expr {round($spare_pitch * $units)}]
set nodes_x [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set nodes_y [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($nodes_x - 1) * $pitch) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($nodes_y - 1) * $pitch) / 2}]
for {set j 0} {$j < $nodes_y} {incr j} {
  for {set i [expr {$j % 2}]} {$i < $nodes_x} {incr i 2} {
    set px [expr {$offset_x + $i * $pitch}]
    set py [expr {$offset_y + $j * $pitch}]
    set place [nearest_place $px $py]
    if {$place eq ""} {
      continue
    }
    # a node inside a macro is left to the coverage pass
    lassign $place index x
    set y [lindex [lindex $rows $index] 0]
    if {abs($y - $py) + abs($x + $cluster_width / 2 - $px) > $pitch / 2} {
      continue
    }
    add_cluster grid $px $py
  }
}
set grid_clusters [llength $clusters]

# control units
# Each unit's region is the middle half of its registers in x and y, at least
# one pitch square, and gets a checkerboard of the control pitch.
set control_pitch [expr {round($spare_control_pitch * $units)}]
foreach {unit include exclude} $spare_control_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $include $name] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "no registers of control unit $unit ($include)"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set quarter [expr {[llength $xs] / 4}]
  set three [expr {(3 * [llength $xs]) / 4}]
  set half [expr {[llength $xs] / 2}]
  set x0 [expr {min([lindex $xs $quarter], [lindex $xs $half] - $pitch / 2)}]
  set x1 [expr {max([lindex $xs $three], [lindex $xs $half] + $pitch / 2)}]
  set y0 [expr {min([lindex $ys $quarter], [lindex $ys $half] - $pitch / 2)}]
  set y1 [expr {max([lindex $ys $three], [lindex $ys $half] + $pitch / 2)}]
  set before [llength $clusters]
  set j 0
  for {set py $y0} {$py <= $y1} {incr py $control_pitch} {
    set i [expr {$j % 2}]
    for {set px [expr {$x0 + $i * $control_pitch}]} {$px <= $x1} {incr px [expr {2 * $control_pitch}]} {
      # the test is made where the cluster would land, and a point inside a macro is dropped
      set place [nearest_place $px $py]
      if {$place eq ""} {
        continue
      }
      lassign $place index x
      set lx [expr {$x + $cluster_width / 2}]
      set ly [expr {[lindex [lindex $rows $index] 0] + $row_height / 2}]
      if {abs($lx - $px) + abs($ly - $py) > $control_pitch / 2} {
        continue
      }
      set reached [cluster_reach $lx $ly]
      if {$reached eq "" || $reached > $control_pitch} {
        add_cluster control $px $py
      }
    }
    incr j
  }
  puts [format "spares: control unit %-18s %4d registers, region %.1f %.1f %.1f %.1f, %d clusters" $unit [llength $xs] \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
    [expr {[llength $clusters] - $before}]]
}

# coverage
# Points every half micron along every row must have a cluster within the reach
# less a margin for the sampling; a point outside it gets a cluster of its own.
# The cluster that covered the last point is tried first.
set margin [expr {round(1.0 * $units)}]
set step [expr {round(0.5 * $units)}]
set added 0
set last ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set px [$box xMin]} {$px <= [$box xMax]} {incr px $step} {
    if {$last ne ""} {
      lassign $last name kind cy cx0 cx1
      if {abs($py - $cy) + max(abs($px - $cx0), abs($px - $cx1)) <= $reach - $margin} {
        continue
      }
    }
    set last [nearest_cluster $px $py]
    if {[cluster_distance $last $px $py] > $reach - $margin} {
      add_cluster coverage $px $py
      incr added
      set last [lindex $clusters end]
    }
  }
}

# supplies, and spares kept from every later repair
# The flops stay free of dont_touch, which the tree builder refuses; their fixed
# place and tied clock keep them out of its way.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach cluster $clusters {
  [$block findNet [lindex $cluster 0]_tie_lo] setDoNotTouch 1
}

# report
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set report [open $build/spares.rpt w]
foreach cluster $clusters {
  lassign $cluster name kind cy cx0 cx1
  puts $report [format "cluster %s %-8s %8.3f %8.3f" $name $kind [expr {($cx0 + $cx1) / 2 / double($units)}] [expr {$cy / double($units)}]]
}
close $report
puts [format "spares: %d clusters (%d grid, %d control, %d coverage), %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $clusters] $grid_clusters [expr {[llength $clusters] - $grid_clusters - $added}] $added \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

write_db $build/7_spares.odb
