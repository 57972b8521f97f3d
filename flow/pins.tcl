source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_macros.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# ports in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}
proc compare_bits {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# free stretches of an edge between macros that touch it
proc free_stretches {edge} {
  global units core_y0 core_y1 macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set lo [expr {[$core xMin] / double($units)}]
  set hi [expr {[$core xMax] / double($units)}]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    if {($edge eq "north" && $core_y1 - $y1 < 5) || ($edge eq "south" && $y0 - $core_y0 < 5)} {
      lappend spans [list [expr {[$box xMin] / double($units) - $macro_halo}] [expr {[$box xMax] / double($units) + $macro_halo}]]
    }
  }
  set stretches {}
  set x $lo
  foreach span [lsort -real -index 0 $spans] {
    lassign $span a b
    if {$a > $x} {
      lappend stretches [list $x $a]
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < $hi} {
    lappend stretches [list $x $hi]
  }
  return $stretches
}

# spread pins evenly over stretches, each on the nearest free track
proc spread {names stretches layer side} {
  global units die_width die_height pin_spacing_tracks
  set tech [ord::get_db_tech]
  set layer_db [$tech findLayer $layer]
  set track_grid [[ord::get_db_block] findTrackGrid $layer_db]
  if {$side eq "north" || $side eq "south"} {
    set offset [expr {[lindex [$track_grid getGridX] 0] / double($units)}]
    set pitch [expr {([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / double($units)}]
  } else {
    set offset [expr {[lindex [$track_grid getGridY] 0] / double($units)}]
    set pitch [expr {([lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]) / double($units)}]
  }
  set total 0.0
  foreach stretch $stretches {
    set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$total / [llength $names]}]
  if {$step < $pin_spacing_tracks * $pitch} {
    error "[llength $names] pins do not fit on the $side edge at $pin_spacing_tracks tracks apart"
  }
  set width [$layer_db getWidth]
  set length 0.4
  set index 0
  set last -1e9
  set covered 0.0
  foreach stretch $stretches {
    lassign $stretch a b
    set count [expr {round(($covered + $b - $a) / $step) - round($covered / $step)}]
    set covered [expr {$covered + $b - $a}]
    for {set i 0} {$i < $count && $index < [llength $names]} {incr i} {
      set along [expr {$a + ($i + 0.5) * ($b - $a) / $count}]
      set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
      if {$along - $last < $pin_spacing_tracks * $pitch - 1e-6} {
        set along [expr {$last + $pin_spacing_tracks * $pitch}]
      }
      set last $along
      set name [lindex $names $index]
      switch $side {
        north {place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $length / 2}]] -pin_size [list [expr {$width / double($units)}] $length]}
        south {place_pin -pin_name $name -layer $layer -location [list $along [expr {$length / 2}]] -pin_size [list [expr {$width / double($units)}] $length]}
        west  {place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $along] -pin_size [list $length [expr {$width / double($units)}]]}
        east  {place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $length / 2}] $along] -pin_size [list $length [expr {$width / double($units)}]]}
      }
      puts $::order "$side $layer [format %.3f $along] $name"
      incr index
    }
  }
  if {$index < [llength $names]} {
    error "placed $index of [llength $names] pins on the $side edge"
  }
}
set order [open $build/pins.rpt w]

# north: intake west of centre, clocks and resets at centre, control east of centre
set centre [expr {$die_width / 2}]
set west_stretch {}
set east_stretch {}
foreach stretch [free_stretches north] {
  lassign $stretch a b
  if {$b <= $centre} {
    set west_stretch $stretch
  } elseif {$a >= $centre && $east_stretch eq ""} {
    set east_stretch $stretch
  }
}
spread [concat [ports ci_valid] [ports ci_ready] [ports ci_data*]] [list $west_stretch] $pin_layer_vertical north
spread {core_clk cfg_clk core_rst_n cfg_rst_n} [list [list [expr {$centre - 2.0}] [expr {$centre + 2.0}]]] $pin_layer_vertical north
spread [ports axi_*] [list $east_stretch] $pin_layer_vertical north

# south: field output between the field store pairs, scan ports spread among it
# The chains are cut into slices west to east and take their ports in bit order,
# so each scan_in and scan_out pair stands over its own slice.
set field [concat [ports fo_valid] [ports fo_ready] [ports fo_data*]]
set scan {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {$index == $scan_chains / 2} {
    lappend scan scan_en
  }
  lappend scan "scan_in\[$index\]" "scan_out\[$index\]"
}
set south {}
set taken 0
for {set index 0} {$index < [llength $scan]} {incr index} {
  set until [expr {round(($index + 0.5) * [llength $field] / [llength $scan])}]
  lappend south {*}[lrange $field $taken [expr {$until - 1}]] [lindex $scan $index]
  set taken $until
}
lappend south {*}[lrange $field $taken end]
spread $south [free_stretches south] $pin_layer_vertical south

# west and east: pass-through on M6 over the full height, its clock in the middle
set data [concat [ports byp_in_valid] [ports byp_in_data*]]
set half [expr {[llength $data] / 2}]
spread [concat [lrange $data 0 [expr {$half - 1}]] byp_clk byp_rst_n [lrange $data $half end]] \
  [list [list $core_y0 $core_y1]] $pin_layer_horizontal west
spread [concat [ports byp_out_valid] [ports byp_out_data*]] [list [list $core_y0 $core_y1]] $pin_layer_horizontal east
close $order

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build/3_pins.odb
