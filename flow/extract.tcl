source [file dirname [info script]]/settings.tcl
foreach name {DEF SPEF} {
  if {![info exists ::env($name)]} {
    error "extract.tcl: $name is not set"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
# one library for the command units that the kit's wire values need
read_liberty [lindex $slow_libs 0]
read_def $::env(DEF)

# the kit's via resistances and its one set of extraction rules
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
