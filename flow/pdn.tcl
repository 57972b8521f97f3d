source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/3_pins.odb

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and mesh
# An M8 strap covers rails of both nets, which therefore cannot stack straight up
# to M9. Narrow M5 straps take the rails to the M8 straps instead. The stacks from
# M5 to M8 keep to a few rows of cuts, since their M6 landing may be at most
# 0.64 um tall.
lassign $supply_layers mesh_horizontal mesh_vertical
set half_pitch [expr {$mesh_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_vertical
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] \
  -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer $mesh_horizontal -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$half_pitch / 2}]
# The supply is fed from 16 um bumps on a 40 um grid, VDD and VSS alternating.
# M9 straps of both nets are close enough that every bump covers one of its own.
set bump_half_pitch [expr {$bump_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $mesh_vertical -width $bump_strap_width -spacing [expr {$bump_half_pitch - $bump_strap_width}] \
  -pitch $bump_strap_pitch -offset [expr {$bump_half_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $mesh_horizontal] -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers [list $mesh_horizontal $mesh_vertical] -cut_pitch 0.114

# macros
# The SRAM supply pins are M4 bars across the whole macro, which M5 straps over
# each macro take up to the M8 straps. The grid halo is half the row halo, so that
# the core straps still reach the last rail beside a macro.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers [list M5 $mesh_horizontal] -cut_pitch {0.34 0.08} -max_rows $stack_rows

file delete $build/pdn_failed_vias.rpt
pdngen -failed_via_report $build/pdn_failed_vias.rpt
if {[file exists $build/pdn_failed_vias.rpt]} {
  error "vias of the power grid failed, see $build/pdn_failed_vias.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
