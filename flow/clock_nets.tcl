# clock nets above the leaf buffers
# A clock net is a leaf net when no buffer, inverter or clock gate is among its
# loads. Every other net of a clock's tree, from its port down, must run on the
# clock layers. Returns the names of those nets.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set names {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      incr tree_loads
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$tree_loads > 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# global-route guides of those nets below the clock layers, beyond one routing
# cell at a pin; prints the count of such nets and their length by layer
proc report_clock_trunk_guides {names layers} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell {}
  set spans {}
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set short [expr {min([$box dx], [$box dy])}]
      if {$cell eq "" || $short < $cell} {
        set cell $short
      }
      lappend spans [list $name [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]]
    }
  }
  set nets {}
  set lengths {}
  foreach span $spans {
    lassign $span name layer long
    if {$layer ni $layers && $long > $cell} {
      dict set nets $name 1
      dict incr lengths $layer [expr {$long - $cell}]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f um" $layer [expr {double([dict get $lengths $layer]) / $units}]]
  }
  puts "clock nets above the leaf buffers with guides below [join $layers /]: [dict size $nets] of [llength $names] [join $text {, }]"
}
