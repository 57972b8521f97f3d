source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/11_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# clock nets above the leaf buffers on the clock layers, as in global routing
source [file dirname [info script]]/clock_nets.tcl
set clock_trunk_nets [clock_trunk_nets]
source $::env(PRE_DETAIL_ROUTE_TCL)

# detailed route
lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/12_route_drc.rpt -verbose 1
check_antennas

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/12_route.odb
