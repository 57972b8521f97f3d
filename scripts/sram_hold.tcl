source [file dirname [info script]]/../flow/settings.tcl

# SRAM input hold at the fast corner, extracted, with the long-life set-up
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(DESIGN)
read_spef $::env(SPEF)
set ::CORNER_ROLE fast
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_full_name $pin] ne "[$inst getName]/clk"} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "sram hold: no SRAM input pins"
}
set handle [open $::env(REPORT) w]
puts $handle "SRAM input hold at the fast corner, [llength $pins] pins, extracted, long-life set-up"
close $handle
with_output_to_variable ends {report_checks -path_delay min -to $pins -format end -group_path_count 100000 -endpoint_path_count 1}
with_output_to_variable worst {report_checks -path_delay min -to $pins -format full_clock_expanded -group_path_count 1}
set handle [open $::env(REPORT) a]
puts $handle $worst
puts $handle $ends
close $handle
