foreach name {DESIGN SDC CORNER MODE REPORT} {
  if {![info exists ::env($name)]} {
    error "clock_tree.tcl: $name is not set"
  }
}
set design $::env(DESIGN)
source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set libraries [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${libraries}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
# a routed DEF is extracted; a database before routing gets estimates
if {[file extension $design] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $design
} else {
  read_db $design
}
set ::CORNER_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[file extension $design] eq ".def"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
  file delete $::env(REPORT).spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# every pin of each clock's tree, from its port through buffers, inverters and gates
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}
set report [open $::env(REPORT) w]
puts $report "corner $corner mode $::env(MODE)"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {[$iterm isOutputSignal]} {
          puts $report [format "slew %s %s %.2f driver" $clock_name $pin_name $slew]
          continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
          set kind [expr {[$master isBlock] ? "macro" : "register"}]
          set early [get_property $pin arrival_min_rise]
          set late [get_property $pin arrival_max_rise]
          puts $report [format "slew %s %s %.2f %s" $clock_name $pin_name $slew $kind]
          puts $report [format "sink %s %s %.2f %.2f %s" $clock_name $pin_name $early $late $kind]
        } elseif {[is_tree_cell $inst]} {
          puts $report [format "slew %s %s %.2f tree" $clock_name $pin_name $slew]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          puts $report [format "slew %s %s %.2f other" $clock_name $pin_name $slew]
        }
      }
    }
  }
}
puts $report "end"
close $report
