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

# The scan inputs cross the die to the first flop of each chain. Their routed
# wires read up to 9 ps less hold than the placement's estimate here (runs sp1 and
# sp2), so repair sees them with that much less slack and pads them for it.
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_in_hold_pad}] [get_ports scan_in*]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/10_repair.odb
