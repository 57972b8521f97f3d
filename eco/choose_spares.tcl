# Spares for the edit list, found by their distance to the logic that they join.
# Returns a dict of role and instance. The nets come from the edit list's net
# lines by role: register_input, read_bit3, read_bit0.

# longest wire that one repeater drives, 50 um: about 30 ps of slew at the slow corner
set spare_repeater_reach 50.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# centre of the pins of a net, spares left out
proc net_centre {name} {
  set net [[ord::get_db_block] findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [spare_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "choose_spares: net $name has no pins"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# an unused spare: every input on its cluster's tie net, no output connected
proc spare_unused {inst} {
  if {![regexp {^(spare_\d+)_\d+$} [$inst getName] -> cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_tie_lo"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master point taken} {
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $taken [$inst getName]] >= 0 || ![spare_unused $inst]} {
      continue
    }
    set distance [spare_distance [spare_centre $inst] $point]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "choose_spares: no unused $master left"
  }
  return $best
}

proc choose_spares {nets} {
  set block [ord::get_db_block]
  set chosen {}
  set taken {}

  # the register next to the logic that it samples, with a repeater of its own cluster
  set register [nearest_spare SDFHx1_ASAP7_75t_L [net_centre [dict get $nets register_input]] $taken]
  dict set chosen register $register
  lappend taken $register
  set start [spare_centre [$block findInst $register]]
  set first [nearest_spare BUFx4_ASAP7_75t_L $start $taken]
  dict set chosen first_repeater $first
  lappend taken $first

  # The register's leaf arrives later than the gated clocks of its chain
  # neighbours (33 ps at the fast corner in the first trial, run e2), so its
  # scan input takes a buffer of delay from the same cluster.
  set hold [nearest_spare BUFx2_ASAP7_75t_L $start $taken]
  dict set chosen hold_buffer $hold
  lappend taken $hold

  # read data bits 3 and 0 beside the gates that they extend
  set bit3 [nearest_spare AO21x1_ASAP7_75t_L [net_centre [dict get $nets read_bit3]] $taken]
  dict set chosen bit3 $bit3
  lappend taken $bit3
  set bit0 [nearest_spare OR2x2_ASAP7_75t_L [net_centre [dict get $nets read_bit0]] $taken]
  dict set chosen bit0 $bit0
  lappend taken $bit0
  set end [spare_centre [$block findInst $bit3]]
  set status [nearest_spare NOR2x1_ASAP7_75t_L $end $taken]
  dict set chosen status_read $status
  lappend taken $status
  set polarity [nearest_spare INVx1_ASAP7_75t_L $end $taken]
  dict set chosen polarity $polarity
  lappend taken $polarity

  # repeaters evenly along the straight line from the first repeater to the inverter
  set from [spare_centre [$block findInst $first]]
  set to [spare_centre [$block findInst $polarity]]
  set length [spare_distance $from $to]
  set count [expr {int(ceil($length / $::spare_repeater_reach)) - 1}]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$index / double($count + 1)}]
    set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                    [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    set repeater [nearest_spare BUFx4_ASAP7_75t_L $point $taken]
    lappend repeaters $repeater
    lappend taken $repeater
  }
  dict set chosen repeater $repeaters

  # the core_clk leaf net nearest to the register, behind no clock gate
  dict set chosen clock_leaf [nearest_leaf core_clk [spare_centre [$block findInst $register]]]

  # the register goes into the chain ahead of the nearest chain flop of that clock
  dict set chosen chain_successor [nearest_chain_flop core_clk [spare_centre [$block findInst $register]]]
  return $chosen
}

# nets of a clock's tree reached through buffers and inverters alone
proc ungated_tree_nets {clock} {
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set nets {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# A leaf net drives register clock pins and no buffer, inverter or clock gate,
# so that the clock layer rule leaves it free below M6. Its nearest register
# tells how long the new branch is.
proc nearest_leaf {clock point} {
  set best ""
  set best_distance 1e30
  foreach net [ungated_tree_nets $clock] {
    set nearest 1e30
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        incr tree_loads
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
        set nearest [expr {min($nearest, [spare_distance [spare_centre $inst] $point])}]
      }
    }
    if {$tree_loads == 0 && $nearest < $best_distance} {
      set best [$net getName]
      set best_distance $nearest
    }
  }
  return $best
}

# every register clock pin of a clock's tree, gates included
proc clock_registers {clock} {
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set seen {}
  set registers {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc nearest_chain_flop {clock point} {
  set best ""
  set best_distance 1e30
  foreach inst [clock_registers $clock] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set distance [spare_distance [spare_centre $inst] $point]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return $best
}
