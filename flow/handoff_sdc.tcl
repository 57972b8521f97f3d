foreach name {FLOW_BUILD SPEF SDC MODE CORNER ARRIVAL PORTS} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc.tcl: $name is not set"
  }
}
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/port_timing.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner a session, with the wires read before the constraints pick their reference registers
read_corner_libraries $corner
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(SPEF)
set ::CORNER_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)

# port slacks under the project constraints
set rows [port_slacks]
write_port_slacks $::env(PORTS) "slacks mode $mode corner $corner constraints project design routed" $rows

# The reference register of each clock is the one that the project constraints
# time the ports against. Output paths also get back the clock reconvergence
# pessimism of the tree they share with it, which a number cannot follow path by
# path, so the least of it over the clock's outputs is kept as its credit.
set out [open $::env(ARRIVAL) w]
puts $out [list mode $mode corner $corner]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set words [at_mean_arrival $name]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "handoff_sdc.tcl: $name has no reference register ($words)"
  }
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  set early [expr {[get_property $pin arrival_min_rise] - $mean}]
  set late [expr {[get_property $pin arrival_max_rise] - $mean}]
  set credits {}
  foreach row $rows {
    lassign $row port direction setup
    lassign $setup port_clock slack credit
    if {$direction eq "output" && $port_clock eq $name} {
      lappend credits $credit
    }
  }
  set credit 0.0
  if {[llength $credits]} {
    set credit [tcl::mathfunc::min {*}$credits]
  }
  puts $out [list clock $name mean [format %.3f $mean] early [format %.3f $early] late [format %.3f $late] \
    credit [format %.3f $credit] outputs [llength $credits] reference [get_full_name $pin]]
}
close $out
