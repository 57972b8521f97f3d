source [file dirname [info script]]/../flow/settings.tcl
set build $::env(ECO_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build/eco2_spliced.def
set block [ord::get_db_block]
check_antennas

# scan chains as the edit left them, traced from each scan_in through repeaters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set handle [open $::env(BASE_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> number clock]} {
    set chain_clock($number) $clock
  }
}
close $handle
set report [open $build/scan_chains.rpt w]
foreach number [lsort -integer [array names chain_clock]] {
  set net [$block findNet "scan_in\[$number\]"]
  set order {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "eco final: chain $number branches to [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "eco final: chain $number does not end"
    }
  }
  puts $report "chain $number $chain_clock($number) [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
