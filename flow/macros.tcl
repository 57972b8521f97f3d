source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set width [expr {$core_x1 - $core_x0}]

# macros by store
array set store {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {line_bank(\d+)} $name -> index]} {
    set store(line,$index) $inst
  } elseif {[regexp {fmv_bank(\d+)} $name -> index]} {
    set store(fmv,$index) $inst
  } elseif {[regexp {fref_bank(\d+)} $name -> index]} {
    set store(fref,$index) $inst
  } elseif {[regexp {cp_store(\d+)} $name -> index]} {
    set store(cp,$index) $inst
  } else {
    error "macro $name belongs to no store"
  }
}
foreach key {line,0 line,1 line,2 line,3 cp,0 cp,1 fmv,0 fmv,1 fmv,2 fmv,3 fref,0 fref,1 fref,2 fref,3} {
  if {![info exists store($key)]} {
    error "no macro for store $key"
  }
}

# x on the site grid; y on 2.16 um from the die origin, which holds both the
# row grid (0.27) and the M4 track grid (0.048) on which the macro pins sit
set site_width 0.054
set y_grid 2.16
proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}
proc north_y {inst} {
  global core_y1 y_grid
  lassign [macro_size $inst] w h
  return [expr {floor(($core_y1 - $h) / $y_grid + 1e-6) * $y_grid}]
}
proc south_y {inst} {
  global core_y0 y_grid
  return [expr {ceil($core_y0 / $y_grid - 1e-6) * $y_grid}]
}

# back-to-back pair: pins of the first face west, of the second east
proc place_pair {west east x y} {
  lassign [macro_size $west] w h
  set x [snap_x $x]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
  # The obstructions of the pair are wide metal on M1 to M4, which must stand
  # 72 nm apart; abutted on the site grid they came 20 to 68 nm apart. The
  # second macro goes on the 1 nm grid, since its pins need no site.
  set x [expr {ceil(($x + $w + 0.072) * 1000 - 1e-6) / 1000.0}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation MY -exact
  return [expr {$x + [lindex [macro_size $east] 0]}]
}
proc pair_width {west east} {
  global site_width
  set w [lindex [macro_size $west] 0]
  return [expr {ceil($w / $site_width) * $site_width + [lindex [macro_size $east] 0]}]
}

# line store pairs north-west and north-east, strip of logic at each edge
set x [expr {$core_x0 + $edge_strip}]
place_pair $store(line,0) $store(line,1) $x [north_y $store(line,0)]
set x [expr {$core_x1 - $edge_strip - [pair_width $store(line,2) $store(line,3)]}]
place_pair $store(line,2) $store(line,3) $x [north_y $store(line,2)]

# cp store pair north centre
set x [expr {$core_x0 + $width / 2 - [pair_width $store(cp,0) $store(cp,1)] / 2}]
place_pair $store(cp,0) $store(cp,1) $x [north_y $store(cp,0)]

# field store pairs along the south edge, one under each lane
for {set k 0} {$k < 4} {incr k} {
  set centre [expr {$core_x0 + (2 * $k + 1) * $width / 8}]
  set x [expr {$centre - [pair_width $store(fmv,$k) $store(fref,$k)] / 2}]
  place_pair $store(fmv,$k) $store(fref,$k) $x [south_y $store(fmv,$k)]
}

# halos
# the database keeps a halo as its four distances from the outline
set halo [expr {round($macro_halo * $units)}]
foreach key [array names store] {
  set inst $store($key)
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel blockages
# The pair ends that face the core take the fan-out of two pin edges at once.
# Soft blockages there keep the global placer from packing that mouth, and the
# legaliser may still use it.
proc soft_blockage {x0 y0 x1 y1} {
  global units
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
}
proc pair_box {west east} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set a [$west getBBox]
  set b [$east getBBox]
  return [list [expr {min([$a xMin], [$b xMin]) / double($units)}] [expr {min([$a yMin], [$b yMin]) / double($units)}] \
    [expr {max([$a xMax], [$b xMax]) / double($units)}] [expr {max([$a yMax], [$b yMax]) / double($units)}]]
}
set depth [expr {$channel_depth}]
foreach {west east} {line,0 line,1 line,2 line,3 cp,0 cp,1} {
  lassign [pair_box $store($west) $store($east)] x0 y0 x1 y1
  soft_blockage [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo - $depth}] [expr {$x1 + $macro_halo}] [expr {$y0 - $macro_halo}]
}
for {set k 0} {$k < 4} {incr k} {
  lassign [pair_box $store(fmv,$k) $store(fref,$k)] x0 y0 x1 y1
  soft_blockage [expr {$x0 - $macro_halo}] [expr {$y1 + $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo + $depth}]
}

# legality
foreach key [lsort [array names store]] {
  set inst $store($key)
  set box [$inst getBBox]
  puts [format "macro %-24s %-8s %4s %8.3f %8.3f" [$inst getName] $key [$inst getOrient] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other [array names store] {
    if {$other eq $key} {
      continue
    }
    set obox [$store($other) getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$store($other) getName]"
    }
  }
}

write_db $build/2_macros.odb
