source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/5_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# pass-through stage columns
# Each column sits at its share of the width and takes the longest run of rows
# at that place that no macro or halo crosses.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set half_width [expr {round($bypass_column_width * $units / 2)}]
set stage 0
foreach share $bypass_column_at {
  incr stage
  set centre [expr {[$core xMin] + round($share * ([$core xMax] - [$core xMin]))}]
  set x0 [expr {$centre - $half_width}]
  set x1 [expr {$centre + $half_width}]
  set blocked {}
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1} {
      lappend blocked [list $by0 $by1]
    }
  }
  set best {0 0}
  set y [$core yMin]
  foreach run [concat [lsort -integer -index 0 $blocked] [list [list [$core yMax] [$core yMax]]]] {
    lassign $run by0 by1
    if {$by0 - $y > [lindex $best 1] - [lindex $best 0]} {
      set best [list $y $by0]
    }
    set y [expr {max($y, $by1)}]
  }
  lassign $best y0 y1
  set members {}
  foreach inst [$block getInsts] {
    if {[string match *u_bypass*stage${stage}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no flops of pass-through stage $stage"
  }
  set region [odb::dbRegion_create $block bypass_stage$stage]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region bypass_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: stage %d column %.3f %.3f %.3f %.3f, %d flops" $stage \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [llength $members]]
}

# global placement
# scan_en gets its own tree once the chains are stitched, so repairs keep off it
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build/6_place.odb
