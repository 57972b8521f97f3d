source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/9_reorder.odb

# constraints again behind the tree
# Port budgets now count from the mean register arrival of each clock.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# port buffers
buffer_ports -inputs -outputs

# setup and limits
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# scan enable tree
# Case analysis hides scan_en from the repairs, which would leave its tree over
# the slew limit in both modes, so it is freed for one more round.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# area recovery
# The setup repair ends far above its margin, so cells on paths with slack to
# spare are sized down again before hold repair, which then pads slower paths.
repair_timing -setup -setup_margin $setup_margin -recover_power 100

# hold
# Hold cells come from the LVT library alone, since a faster cell buys less
# delay for its area and adds to the SLVT count.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $build/10_repair_func.odb
