source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/8_detail.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# driver cell of a net, or NULL at a port
proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port above a net, and whether a clock gate lies between
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set cell [driver_cell $net]
    if {$cell eq "NULL"} {
      break
    }
    if {[$cell findITerm CLK] ne "NULL"} {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [input_net $cell]
    }
  }
  return {"" 0}
}

# macro clock pins off the tree
# The tree builder would give the SRAMs a tree of their own. They are taken off
# here and joined to the register tree below, ahead of its leaves.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend macro_clocks [list $inst [lindex [clock_source [$pin getNet]] 0]]
  $pin disconnect
}

# trees, with the tree options of the tools' make include
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$tree_options
set_propagated_clock [all_clocks]

# leaf buffers
# A leaf buffer is a tree buffer whose output reaches a register clock pin.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# macros ahead of the register leaves
# Each SRAM gets a chain of buffers of its own, fed from the tree
# macro_clock_levels_ahead levels above the nearest leaf buffer, one level
# more than the chain is long, so that its clock arrives about one stage
# before that of the flops that drive it. This gives the SRAM inputs
# hold margin without hold buffers. The lead counts into the skew. A long
# chain has a third buffer, which takes one stage off its SRAM's lead.
set leaves [leaf_buffers]
if {[llength $leaves] == 0} {
  error "the tree has no leaf buffers"
}
set index 0
set feeds {}
foreach entry $macro_clocks {
  lassign $entry macro root_name
  set pin_box [[$macro findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set best 1e18
  foreach leaf $leaves {
    if {[clock_source [input_net $leaf]] ne [list $root_name 0]} {
      continue
    }
    lassign [centre $leaf] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf buffer of $root_name for [$macro getName]"
  }
  set tap $nearest
  set feed [input_net $nearest]
  for {set level 1} {$level < $macro_clock_levels_ahead} {incr level} {
    set above [driver_cell $feed]
    if {$above eq "NULL" || ![is_clock_buffer $above]} {
      break
    }
    set tap $above
    set feed [input_net $above]
  }
  # a chain from the tap to the pin: the first buffer stands at the tap, the last
  # at the pin, so that neither the trunk nor the SRAM pin sees a long wire
  lassign [$tap getLocation] tx ty
  set chain $macro_clock_chain
  # Over a long way a chain of two gave 60.3 ps at the second buffer at SS, and
  # a stronger first buffer loaded the shared trunk net over 60 ps instead, so
  # long chains take a third buffer midway.
  if {(abs($tx - $px) + abs($ty - $py)) / double($units) > $macro_clock_long_distance} {
    set chain $macro_clock_long_chain
  }
  set count [llength $chain]
  set net $feed
  for {set link 0} {$link < $count} {incr link} {
    set master [$db findMaster [lindex $chain $link]]
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_${index}_$link"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_macro_${index}_$link"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {$count > 1 ? $link / double($count - 1) : 1.0}]
    set x [expr {round($tx + $share * ($px - $tx))}]
    set y [expr {round($ty + $share * ($py - [$master getHeight] - $ty))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$macro findITerm clk] connect $net
  dict set feeds [$feed getName] 1
  lassign [centre $tap] tx ty
  puts [format "cts: %-28s from %-28s at %s, %6.1f um away, %s" [$macro getName] [$feed getName] [$tap getName] \
    [expr {(abs($tx - $px) + abs($ty - $py)) / double($units)}] [join $chain " "]]
  incr index
}

# The chains load nets of the trunk that the tree builder sized without them.
# A driver whose net the chains slow past the tree's slew aim takes the root's
# cell. The others keep theirs, because the larger cell loads the stage above it
# and delays its whole branch (run r16: 3.8 ps over the insertion limit).
estimate_parasitics -placement
set root_master [$db findMaster $clock_root_buffer]
foreach name [dict keys $feeds] {
  set net [$block findNet $name]
  set driver [driver_cell $net]
  if {$driver eq "NULL" || ![is_clock_buffer $driver] || [[$driver getMaster] getName] eq $clock_root_buffer} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > $clock_max_slew} {
    puts [format "cts: %s %s to %s, slew %.1f ps" [$driver getName] [[$driver getMaster] getName] $clock_root_buffer $slew]
    $driver swapMaster $root_master
  } else {
    puts [format "cts: %s keeps %s, slew %.1f ps" [$driver getName] [[$driver getMaster] getName] $slew]
  }
}

# cfg_clk balanced to core_clk
# The two domains exchange data without synchronizers, so the cfg_clk tree is
# lengthened at its root, a buffer at a time, to the mean arrival of core_clk.
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk slow]
set cfg_port_net [[[$block findBTerm cfg_clk] getNet] getName]
for {set added 0} {$added < 16} {incr added} {
  set cfg_arrival [mean_clock_arrival cfg_clk slow]
  puts [format "cts: core_clk mean %.1f ps, cfg_clk mean %.1f ps" $core_arrival $cfg_arrival]
  if {$cfg_arrival > $core_arrival - $balance_step / 2} {
    break
  }
  insert_buffer -buffer_cell $balance_buffer -net $cfg_port_net -buffer_name cfg_clk_balance -net_name cfg_clk_balance
  detailed_placement
  estimate_parasitics -placement
}

# legality
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

write_db $build/9_cts.odb
