set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set patch_rounds 6
set build $::env(ECO_BUILD)
file mkdir $build

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
lassign $signal_layers bottom top

# clock nets above the leaf buffers on the clock layers, as in the release flow
source $flow_dir/clock_nets.tcl
set clock_trunk_nets [clock_trunk_nets]
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PRE_DETAIL_ROUTE_TCL)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# pins and places of every signal net, to find what the edit touched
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

proc find_net {name} {
  global block
  if {[string index $name 0] eq "@"} {
    lassign [split [string range $name 1 end] /] register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      error "no register $register"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${register}__[string tolower $pin]"]
      $iterm connect $net
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# the release's cells, nets and places
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  }
}

# The repair steps can shift a cell of the release by a site although it is
# held; every such cell goes back to its place before the new cells are legalized.
proc restore_base_places {{check 0}} {
  global base_cells block
  set count 0
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $entry status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      if {$check} {
        error "[$inst getName] of the release moved from $location to [$inst getLocation]"
      }
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr count
    }
  }
  puts "patch: $count cells of the release put back in place"
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
set before [net_shapes]

remove_fillers
global_route -start_incremental

# edits of the patch
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend edits $line
  }
}
close $handle
array set twin $scan_twin
set added_cells {}
set added_registers {}
set clock_choices [dict create]
set freed_nets {}
foreach line $edits {
  set words [split $line " "]
  set kind [lindex $words 0]
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend added_cells $name
    }
    register {
      # new registers go in as scan flops straight away
      lassign $words kind name master_name
      if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain flavour]} {
        error "no scan twin for $master_name"
      }
      set master [$db findMaster $twin($plain)_$flavour]
      set inst [odb::dbInst_create $block $master [string map {\[ \\[ \] \\]} $name]]
      lappend added_registers [$inst getName]
    }
    connect {
      lassign $words kind name pin net_name
      [[$block findInst $name] findITerm $pin] connect [find_net $net_name]
    }
    data {
      lassign $words kind name net_name
      set iterm [[$block findInst $name] findITerm D]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend freed_nets $old
      }
      $iterm connect [find_net $net_name]
    }
    clock {
      dict set clock_choices [lindex $words 1] [lrange $words 2 end]
    }
    enable {
      # a clock gate and its copies take a new enable
      lassign $words kind name net_name
      set iterm [[$block findInst $name] findITerm ENA]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend freed_nets $old
      }
      $iterm connect [find_net $net_name]
    }
    macro {
      lassign $words kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend freed_nets $old
      }
      $iterm connect [find_net $net_name]
    }
    port {
      error "the patch changes output port [lindex $words 1], which this stage does not edit"
    }
    removed {
      error "the patch removes register [lindex $words 1], which this stage does not edit"
    }
    default {
      error "cannot read the edit '$line'"
    }
  }
}
puts "patch: [llength $added_cells] gates and [llength $added_registers] registers added"

# gates that drive nothing any more, and the repeaters before them
set removed_cells {}
set candidates {}
foreach net $freed_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend candidates [[$driver getInst] getName]
  }
}
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set live 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[loads_of [$iterm getNet]] > 0} {
          set live 1
        }
        lappend outputs [$iterm getNet]
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL"} {
          lappend next [[$driver getInst] getName]
        }
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates $next
}
puts "patch: [llength $removed_cells] gates left without loads removed"

# first places: the mean of the placed cells that a new cell drives or is driven by,
# repeated so that cells fed only by new cells follow their drivers
set added [concat $added_cells $added_registers]
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $added]} {incr pass} {
  foreach name $added {
    if {[dict exists $placed $name]} {
      continue
    }
    set inst [$block findInst $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend others [$other getInst]
          }
        }
      } else {
        set driver [driver_of $net]
        set others [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach other $others {
        set other_name [$other getName]
        if {[dict exists $base_cells $other_name] || [dict exists $placed $other_name]} {
          lappend points [centre $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] < [llength $added]} {
  error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# clocks and scan enables of new registers: the nearest leaf net of the right clock
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $added_registers [$inst getName]] < 0} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets [$net getName] 1
    }
  }
}
# A new register takes the leaf net whose nearest register lies closest to it, and
# moves next to that register, so that the leaf keeps its wire and slew.
dict for {name choices} $clock_choices {
  set inst [$block findInst $name]
  set name [$inst getName]
  set here [centre $inst]
  set best ""
  foreach choice $choices {
    set net [$block findNet $choice]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $added_registers [[$iterm getInst] getName]] >= 0} {
        continue
      }
      set sink [$iterm getInst]
      set gap [distance $here [centre $sink]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap $sink]
      }
    }
  }
  if {$best eq ""} {
    error "no clock net for $name"
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [lindex $best 0]
  if {[lsearch -exact $added_registers $name] >= 0} {
    $inst setLocation {*}[[lindex $best 2] getLocation]
  }
  puts "patch: $name clocked from [[lindex $best 0] getName] beside [[lindex $best 2] getName]"
}
foreach name $added_registers {
  set inst [$block findInst $name]
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "new register $name has no clock"
  }
  set here [centre $inst]
  set best ""
  dict for {net_name unused} $enable_nets {
    set driver [driver_of [$block findNet $net_name]]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance $here [centre [$driver getInst]]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net_name $gap]
    }
  }
  [$inst findITerm SE] connect [$block findNet [lindex $best 0]]
}

# legal places for the new cells only
restore_base_places
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new registers join the scan chain of their clock next to them: each goes in
# ahead of the nearest scan flop of its domain, which keeps that flop's scan path
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $added_registers [$inst getName]] < 0} {
    lappend scan_flops $inst
  }
}
foreach name $added_registers {
  set inst [$block findInst $name]
  set domain [clock_domain $inst]
  set here [centre $inst]
  set best ""
  foreach flop $scan_flops {
    if {[clock_domain $flop] ne $domain} {
      continue
    }
    set gap [distance $here [centre $flop]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $flop $gap]
    }
  }
  if {$best eq ""} {
    error "no scan flop of $domain for $name"
  }
  set next [lindex $best 0]
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
    [$inst findITerm QN] connect $output
  }
  [$next findITerm SI] connect $output
  lappend scan_flops $inst
  puts "patch: $name joins the $domain chain ahead of [$next getName]"
}

# chains as they now run, from each scan_in through the repeaters on the scan paths
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_next [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}
set report [open $build/scan_chains.rpt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [$block findNet "scan_in\[$index\]"]
  set order {}
  while {[set flop [scan_next $net]] ne "NULL"} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 20000} {
      error "chain $index does not end"
    }
  }
  if {[llength $order] == 0} {
    error "chain $index has no flops"
  }
  puts $report "chain $index [clock_domain [lindex $order 0]] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

write_db $build/patch_placed.odb

# wires of nets whose pins changed or moved are routed again, and new nets routed
set after [net_shapes]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "patch: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/patch_drc.rpt -verbose 1
if {[file size $build/patch_drc.rpt] > 0} {
  error "the new wiring has violations, see $build/patch_drc.rpt"
}
filler_placement $filler_cells
global_connect

# extracted wires reach the timer through a SPEF file, as in the release's rounds
proc extract {} {
  global build flow_dir
  write_def $build/patch_extract.def
  set ::env(DEF) $build/patch_extract.def
  set ::env(SPEF) $build/patch.spef
  exec openroad -threads 6 -exit $flow_dir/extract.tcl > $build/patch_extract.log 2>@1
  file delete $build/patch_extract.def
  read_spef $build/patch.spef
}

proc violations {} {
  global eco_hold_floor setup_margin
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "patch: setup %.1f ps, hold %.1f ps, slew and load misses %d" $setup $hold $limits]
  return [expr {$setup < $setup_margin || $hold < $eco_hold_floor || $limits > 0}]
}

extract
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition $eco_data_slew [current_design]
set_max_transition -data_path $eco_data_slew [all_clocks]

# paths through the new logic
report_checks -through [get_pins -of_objects [get_cells $added_cells]] -path_delay max -format end -group_path_count 20 -endpoint_path_count 1
report_checks -through [get_pins -of_objects [get_cells $added_cells]] -path_delay min -format end -group_path_count 20 -endpoint_path_count 1
report_worst_slack -max
report_worst_slack -min

# repair of the new paths only: the release's cells and untouched nets stay as they are
# the new paths are repaired to the release's setup margin, since routing the
# touched nets again moves their slack by up to 20 ps
for {set round 1} {$round <= $patch_rounds} {incr round} {
  if {![violations]} {
    break
  }
  set before_round [net_shapes]
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach name $touched {
    if {[$block findNet $name] ne "NULL"} {
      unset_dont_touch [get_nets $name]
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  restore_base_places
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set after_round [net_shapes]
  set count 0
  dict for {name pins} $after_round {
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[lsearch -exact $touched $name] < 0} {
        lappend touched $name
      }
      incr count
    }
  }
  puts "patch: repair round $round touched $count nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/patch_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  extract
}
restore_base_places 1
violations
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
check_antennas

# what the ECO added and removed, for its sign-off bounds
set added_now {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added_now [$inst getName]
  }
}
set removed_now {}
dict for {name status} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_now $name
  }
}
set handle [open $build/patch_cells.txt w]
foreach name [lsort $added_now] {
  puts $handle "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed_now] {
  puts $handle "removed $name"
}
foreach name [lsort $touched] {
  puts $handle "routed $name"
}
close $handle
puts "patch: [llength $added_now] cells added, [llength $removed_now] removed, [llength $touched] nets routed"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
