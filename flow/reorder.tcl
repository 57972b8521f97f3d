source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/9_cts.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan chains in the order of the clock tree's leaves
# The chains were stitched by place before the tree was built. A shift from a
# flop on one leaf buffer to a flop on another sees the skew between the two,
# and where the two leaves lie behind different clock gates it needs hold
# buffers (run record t1). Each chain keeps its flops, its length and its ports;
# only the order changes: the flops of one leaf buffer follow each other, the
# leaves follow the order of the first stitch, which runs from the chain's
# scan_in up its slice and back down to its scan_out.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs that a net reaches, through the repeaters that repair put on it
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  return $found
}

# the first pin on the way from the chain's last flop to scan_out that serves
# scan_out alone: the input of the repeater nearest to the flop whose output
# reaches nothing but the port. A repeater that repair shared between scan_out
# and the flop's other loads is not moved, since its other loads would follow.
proc scan_out_tap {port} {
  set net [$port getNet]
  set tap NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      break
    }
    if {![is_repeater $inst]} {
      error "[$port getName] is driven by [$inst getName], not by a repeater"
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      break
    }
    set tap [$inst findITerm A]
    set net [$tap getNet]
  }
  if {$tap eq "NULL"} {
    error "no repeater serves [$port getName] alone"
  }
  return $tap
}

# the clock leaf of a flop: the cell that drives its clock pin
proc leaf_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# the clock of each chain, as the stitch wrote it
set handle [open $build/scan_chains.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> number clock]} {
    set chain_clock($number) $clock
  }
}
close $handle
set report [open $build/scan_chains.rpt w]
set moved_hops 0
set old_cross 0
set new_cross 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_in [$block findNet "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set tap [scan_out_tap $scan_out]

  # the chain as stitched
  set order {}
  set net $scan_in
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $index branches to [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "chain $index does not end"
    }
  }
  set last [driver_of [$tap getNet]]
  while {$last ne "NULL" && [is_repeater [$last getInst]]} {
    set last [driver_of [[[$last getInst] findITerm A] getNet]]
  }
  if {[llength $order] == 0 || $last eq "NULL" || [$last getInst] ne [lindex $order end]} {
    error "chain $index does not end at the flop that drives scan_out\[$index\]: [llength $order] traced, last [[lindex $order end] getName], tap [[$tap getInst] getName] behind [[$last getInst] getName]"
  }

  # leaves in the order of their first flop on the chain, flops by leaf
  set leaves {}
  array unset members
  foreach inst $order {
    set leaf [leaf_of $inst]
    if {![info exists members($leaf)]} {
      lappend leaves $leaf
      set members($leaf) {}
    }
    lappend members($leaf) $inst
  }
  set previous_leaf ""
  foreach inst $order {
    set leaf [leaf_of $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr old_cross
    }
    set previous_leaf $leaf
  }

  # The chain keeps its last flop, so the way from it to scan_out stays as
  # repair built it: that way can hold repeaters and inverters that the flop's
  # other loads share. Its leaf comes last, and the flop last within it.
  set last_flop [lindex $order end]
  set last_leaf [leaf_of $last_flop]
  set leaves [concat [lsearch -all -inline -not -exact $leaves $last_leaf] [list $last_leaf]]
  set members($last_leaf) [lsearch -all -inline -not -exact $members($last_leaf) $last_flop]

  # within a leaf, nearest neighbour from where the chain enters it
  set here [centre [lindex $order 0]]
  set new_order {}
  foreach leaf $leaves {
    set left $members($leaf)
    while {[llength $left] > 0} {
      set best -1
      set best_distance 0
      set i 0
      lassign $here hx hy
      foreach inst $left {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $inst
      set here [centre $inst]
    }
  }
  lappend new_order $last_flop
  incr new_cross [expr {[llength $leaves] - 1}]

  # stitch again: each scan input on the net of its predecessor's QN pin
  set previous $scan_in
  foreach inst $new_order old $order {
    if {$inst ne $old} {
      incr moved_hops
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[lindex $new_order end] ne $last_flop} {
    error "chain $index: the last flop moved"
  }
  puts $report "chain $index $chain_clock($index) [llength $new_order] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]"
  puts [format "reorder: chain %2d, %5d flops on %3d leaves" $index [llength $new_order] [llength $leaves]]
}
close $report
puts "reorder: $old_cross changes of leaf along the chains before, $new_cross after; $moved_hops flops took a new place"

# repeaters that fed only scan inputs which moved away now drive nothing
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "reorder: removed $removed repeaters that drove nothing"

write_db $build/9_reorder.odb
