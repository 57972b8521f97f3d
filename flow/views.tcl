source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)

# one corner a session, so that each view has only its own delays
set libraries [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${libraries}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $build/final.odb
read_spef $views/amv_$corner.spef

# constraints without the port drivers
# The model would otherwise count the driving cell into every input arc, and
# the chip adds its own driver again.
set ::CORNER_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name amv_$corner $views/amv_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/amv.lef
  write_verilog -remove_cells $filler_cells $views/amv.v
}
