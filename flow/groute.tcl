source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/10_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# clock nets above the leaf buffers on the clock layers
# The router gives its clock layers only to clock nets that reach no register clock
# pin, and it takes the clock pin of a clock gate for one. The nets into the gates
# and their copies would then route on signal layers, so every clock net above the
# leaf buffers gets the clock layers by name, in the router's hook.
source [file dirname [info script]]/clock_nets.tcl
set clock_trunk_nets [clock_trunk_nets]
puts "clock nets above the leaf buffers: [llength $clock_trunk_nets]"
source $::env(PRE_GLOBAL_ROUTE_TCL)

# route without overflow
global_route -congestion_report_file $build/congestion_route.rpt -verbose
report_clock_trunk_guides $clock_trunk_nets $clock_trunk_layers

# repair on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion_route.rpt
report_clock_trunk_guides $clock_trunk_nets $clock_trunk_layers

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $build/11_groute.odb
write_guides $build/11_groute.guide
