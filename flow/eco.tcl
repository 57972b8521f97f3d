set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/12_route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
lassign $signal_layers bottom top

# clock nets above the leaf buffers on the clock layers, as in global routing
source $flow_dir/clock_nets.tcl
set clock_trunk_nets [clock_trunk_nets]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PRE_DETAIL_ROUTE_TCL)

# pins and places of every signal net, to find what a round touched
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# extracted wires reach the timer through a SPEF file
# The open tool extracts them from a DEF, as the sign-off does. The router's own
# extraction gave about 8% more capacitance on run r8, and fast-corner hold at the
# byp_in ports came out 4 ps better here than in the sign-off.
proc extract {} {
  global build flow_dir
  write_def $build/eco_extract.def
  set ::env(DEF) $build/eco_extract.def
  set ::env(SPEF) $build/eco.spef
  exec openroad -threads 6 -exit $flow_dir/extract.tcl > $build/eco_extract.log 2>@1
  file delete $build/eco_extract.def
  read_spef $build/eco.spef
}

proc violations {} {
  global eco_hold_floor
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: setup %.1f ps, hold %.1f ps, slew and load misses %d" $setup $hold $limits]
  return [expr {$setup < 0 || $hold < $eco_hold_floor || $limits > 0}]
}

# The constraints pick the reference register of each clock's port budgets when
# they are read, so the extracted wires come first. Read before any wires, they
# gave byp_in hold 2.9 ps more slack here than in the sign-off.
extract
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The sign-off extracts with its own rules and read one pin of run r4 at 92.3 ps
# where this stage read it under 90 ps, so the rounds here aim below the data limit.
set_max_transition $eco_data_slew [current_design]
set_max_transition -data_path $eco_data_slew [all_clocks]

report_worst_slack -max
report_worst_slack -min

# rounds of repair on extracted wires
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {![violations]} {
    break
  }
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  repair_design

  # scan_en is under case analysis in both modes, which hides its slews
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  repair_timing -setup -setup_margin $setup_margin
  set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
  detailed_placement

  # wires of nets whose pins changed or moved are routed again
  set after [net_shapes]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: round $round touched $touched nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  extract
}
violations
check_placement -verbose
check_antennas

write_db $build/13_eco.odb
write_def $build/13_eco.def
