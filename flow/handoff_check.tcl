foreach name {DESIGN SDC MODE CORNER PORTS} {
  if {![info exists ::env($name)]} {
    error "handoff_check.tcl: $name is not set"
  }
}
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/port_timing.tcl
set corner $::env(CORNER)
set design $::env(DESIGN)

# the kit libraries give the input drivers and the macro derates of long_life.tcl
read_corner_libraries $corner

if {$design eq "view"} {
  read_liberty $::env(LIBERTY)
  set cells [get_lib_cells -quiet */amv]
  if {[llength $cells] != 1} {
    error "handoff_check.tcl: $::env(LIBERTY) holds [llength $cells] cells named amv"
  }

  # wrapper with the view's ports, buses by their bit range
  set ports {}
  foreach pin [get_lib_pins [get_full_name $cells]/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      if {[dict exists $ports $bus]} {
        lassign [dict get $ports $bus] direction low high
        set low [expr {min($low, $bit)}]
        set high [expr {max($high, $bit)}]
        dict set ports $bus [list $direction $low $high]
      } else {
        dict set ports $bus [list $direction $bit $bit]
      }
    } else {
      dict set ports $name [list $direction]
    }
  }
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module amv_view_check ([join [dict keys $ports] {, }]);"
  dict for {name range} $ports {
    lassign $range direction low high
    if {$low eq ""} {
      puts $wrapper "  $direction $name;"
    } else {
      puts $wrapper "  $direction \[$high:$low\] $name;"
    }
  }
  puts $wrapper "  amv u_amv ([join [lmap name [dict keys $ports] { string cat . $name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER)
  link_design amv_view_check
} elseif {$design eq "routed"} {
  read_db $::env(FLOW_BUILD)/final.odb
  read_spef $::env(SPEF)
} else {
  error "handoff_check.tcl: DESIGN is view or routed, not '$design'"
}

set ::CORNER_ROLE $corner
read_sdc $::env(SDC)
write_port_slacks $::env(PORTS) "slacks mode $::env(MODE) corner $corner constraints hand-off design $design" [port_slacks]
