source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/7_spares.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/8_detail.odb
write_def $build/8_detail.def
write_verilog $build/8_detail.v
