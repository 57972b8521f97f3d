# kit libraries of one corner, LVT first as in the flow, macros last, with the
# sequential ones from sequential_dir where it is given
proc read_corner_libraries {corner {sequential_dir ""}} {
  global platform_dir macro_masters
  set libraries [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set dir $platform_dir/lib/NLDM
      if {$group eq "SEQ" && $sequential_dir ne ""} {
        set dir $sequential_dir
      }
      foreach lib [glob $dir/asap7sc7p5t_${group}_${vt}_${libraries}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# routed design from its DEF, with the kit's and the macros' LEF
proc read_routed_design {def} {
  global tech_lef cell_lefs platform_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $def
}

# Worst setup and hold path at each port, as {port direction setup hold}, where each check
# is {clock slack credit} in ps or {- - -} without a path. The clock is that of the port's
# budget, and credit is the clock reconvergence pessimism removed from the path.
proc port_slacks {} {
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set row [list [get_full_name $port] $direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      set worst {- - -}
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {[lindex $worst 1] ne "-" && $slack >= [lindex $worst 1]} {
          continue
        }
        set clock [expr {$direction eq "input" ? [$end source_clk] : [$end target_clk]}]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set worst [list $clock $slack [expr {abs([sta::time_sta_ui [$end crpr]])}]]
      }
      lappend row $worst
    }
    lappend rows $row
  }
  return $rows
}

proc write_port_slacks {path header rows} {
  set out [open $path w]
  puts $out $header
  foreach row $rows {
    lassign $row name direction setup hold
    set values {}
    foreach value [concat $setup $hold] {
      if {[string is double -strict $value]} {
        set value [format %.3f $value]
      }
      lappend values $value
    }
    puts $out [format "port %-20s %-6s setup %-8s %10s %8s hold %-8s %10s %8s" $name $direction {*}$values]
  }
  close $out
}
