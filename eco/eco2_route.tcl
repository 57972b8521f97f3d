source [file dirname [info script]]/../flow/settings.tcl
set build $::env(ECO_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build/eco2_patched.def
set block [ord::get_db_block]
lassign $signal_layers bottom top

set handle [open $build/eco2_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# Every other wire is held as special wiring, which the router keeps as it is
# and routes around. Routed as ordinary wires, neighbours were ripped up and
# the first trial ended with 1,772 violations across the block.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [llength $changed] to route"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/eco2_drc.rpt -verbose 1
if {[file exists $build/eco2_drc.rpt] && [file size $build/eco2_drc.rpt] > 0} {
  error "eco route: routing left violations, see $build/eco2_drc.rpt"
}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco route: net $name has no route"
  }
}
write_def $build/eco2_routed_nets.def
