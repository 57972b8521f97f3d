source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/10_repair_func.odb

# hold in scan shift
# The functional constraints take no hold from the scan inputs, so the paths
# from scan_in to the first flop of each chain are mended here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/10_repair.odb
