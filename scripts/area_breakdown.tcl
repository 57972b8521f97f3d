# Cell area of one saved database by kind, the repeaters by the step that put
# them in (read from the instance names that each step gives), and the hold
# buffers by the pin at the end of their chain. Fill cells count in no kind.
#   DESIGN  the database
#   REPORT  the file to write: one line per figure, "group name count area_um2"
read_db $::env(DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
array set area {}
array set count {}

proc add {key value} {
  global area count
  if {![info exists area($key)]} {
    set area($key) 0.0
    set count($key) 0
  }
  set area($key) [expr {$area($key) + $value}]
  incr count($key)
}
proc cell_area {inst} {
  global units
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the step that put a repeater in, by its name
proc source_of {name} {
  regsub -all {\\} $name {} name
  foreach {pattern step} {
    ^hold hold
    ^rebuffer timing
    ^load_slew limits
    ^split timing
    ^max_cap limits
    ^max_length limits
    ^wire limits
    ^input port
    ^output port
    ^scan_en_buffer scan_enable
    ^scan_out_buffer scan_output
    ^clkbuf clock
    ^clkload clock
    ^clock_macro clock
    {_balance[0-9]} clock
    ^remap rebuilt
    ^clone timing
  } {
    if {[regexp $pattern $name]} {
      return $step
    }
  }
  if {[regexp {^_[0-9]+_$} $name] || [string match *.* $name] || [string match {*$*} $name]} {
    return synthesis
  }
  return other
}

# what a hold buffer's chain ends at
proc hold_ends {inst} {
  set ends {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match hold* [$load getName]]} {
        lappend ends {*}[hold_ends $load]
      } elseif {[$master isBlock]} {
        lappend ends sram_input
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan_input
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend ends flop_data
      } else {
        lappend ends logic
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend ends output_port
    }
  }
  return [lsort -unique $ends]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  set value [cell_area $inst]
  if {[string match TAPCELL* $master]} {
    set kind taps
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    set kind flops
  } elseif {[is_repeater $master]} {
    set kind repeaters
  } elseif {[string match TIE* $master]} {
    set kind ties
  } else {
    set kind logic
  }
  add "kind $kind" $value
  add "vt [lindex [split $master _] end]" $value
  if {$kind eq "repeaters"} {
    set step [source_of [$inst getName]]
    add "step $step" $value
    if {$step eq "hold"} {
      add "hold_end [join [hold_ends $inst] +]" $value
    }
  }
}

set handle [open $::env(REPORT) w]
foreach key [lsort [array names area]] {
  puts $handle [format "%s %d %.2f" $key $count($key) $area($key)]
}
close $handle
