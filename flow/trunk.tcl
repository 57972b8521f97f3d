source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/13_eco.odb
set block [ord::get_db_block]

# clock trunk nets on M6 and M7
# The router reaches some trunk pins by a few um of M4 or M5. Each trunk net that
# the clock-layer check lists is routed again on its own with M6 as the lowest
# layer, which leaves below M6 only the via stacks down to its pins. Routing every
# trunk net so at once drove the router to move signal wires onto M6 and M7.
set names {}
set handle [open $build/trunk_nets.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $handle
puts "trunk: [llength $names] clock trunk nets to route again"

if {[llength $names] > 0} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer [lindex $clock_trunk_layers 0] -top_routing_layer [lindex $clock_trunk_layers end] \
    -output_drc $build/trunk_drc.rpt -verbose 1
  if {[file size $build/trunk_drc.rpt] > 0} {
    error "the trunk nets routed with violations, see $build/trunk_drc.rpt"
  }
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "clock trunk net $name has no route"
    }
  }
}
check_antennas

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
