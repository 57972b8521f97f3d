source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design amv

# measured area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline is frozen, so a smaller netlist starts below the 52% that sized it.
set row_height 0.27
set site_width 0.054
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

set report [open $build/floorplan.rpt w]
foreach {name value} [list \
  cell_area_um2 [format %.2f $cell_area] \
  macro_area_um2 [format %.2f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  die_width_um [format %.3f $die_width] \
  die_height_um [format %.3f $die_height] \
  rows $rows \
  sites $sites \
  start_utilization [format %.4f $start_utilization]] {
  puts $report "$name $value"
  puts "floorplan: $name $value"
}
close $report

write_db $build/1_floorplan.odb
