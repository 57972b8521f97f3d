source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/8_detail.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set figures [open $build/figures.rpt w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "figure: $name $value"
}

# area
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]
figure cells $cells
figure slvt_share [format %.4f [expr {$slvt / double($cells)}]]
report_design_area

# timing at the slow corner, a clock at a time
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  set paths [find_timing_paths -path_group $name -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path on $name"
  }
  figure setup_wns_${name}_ps [format %.1f [get_property [lindex $paths 0] slack]]
  figure setup_tns_${name}_ps [format %.1f $total]
  set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
  figure hold_wns_${name}_ps [format %.1f [get_property [lindex $hold 0] slack]]
  report_checks -path_group $name -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}

# every endpoint constrained
set unconstrained 0
foreach path [find_timing_paths -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || $slack > 1e20} {
    if {$unconstrained < 20} {
      puts "unconstrained endpoint [get_full_name [get_property $path endpoint]]"
    }
    incr unconstrained
  }
}
figure unconstrained_endpoints $unconstrained
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies
check_power_grid -net VDD
check_power_grid -net VSS

# congestion
global_route -congestion_iterations 30 -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
close $figures

write_guides $build/9_route.guide
if {$unconstrained > 0} {
  error "$unconstrained endpoints are unconstrained"
}
