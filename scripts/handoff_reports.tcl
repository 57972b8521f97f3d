foreach name {DESIGN SDC MODE CORNER TIMING} {
  if {![info exists ::env($name)]} {
    error "handoff_reports.tcl: $name is not set"
  }
}
source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set design $::env(DESIGN)
set sdc $::env(SDC)
set mode $::env(MODE)
set corner $::env(CORNER)
set timing $::env(TIMING)

# kit libraries of one corner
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

# the hand-off SPEF where one is given, read ahead of the constraints, which pick
# their reference registers on the wires that they find
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# mode constraints with the long-life set-up of this corner
set ::CORNER_ROLE $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# else wires extracted here, which timing sees only once read back from a SPEF
if {![info exists ::env(SPEF)]} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $timing].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc write_line {path text {access a}} {
  set handle [open $path $access]
  puts $handle $text
  close $handle
}

# summary, then the worst paths of each group
set header "mode $mode, corner $corner, [file tail $sdc] with the long-life set-up (CORNER_ROLE $corner), extracted wires of $design"
write_line $timing $header w
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "handoff_reports.tcl: no $check path in mode $mode"
  }
  write_line $timing "\n$check"
  report_worst_slack -$delay >> $timing
  report_wns -$delay >> $timing
  report_tns -$delay >> $timing
  write_line $timing "violating endpoints [sta::endpoint_violation_count $delay]"
  write_line $timing [format "worst %s path from %s to %s, slack %.2f" $check \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
  report_checks -path_delay $delay -format slack_only >> $timing
}
foreach delay {max min} {
  write_line $timing "\n[dict get {max setup min hold} $delay] paths, up to 5 a group"
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $timing
}

# slew, capacitance and fanout at the slow corner
if {[info exists ::env(TRANSITION)]} {
  set transition $::env(TRANSITION)
  write_line $transition $header w
  write_line $transition [format "violators slew %d capacitance %d fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $transition
  write_line $transition "\nworst slews and capacitances"
  report_check_types -max_slew -max_count 10 >> $transition
  report_check_types -max_capacitance -max_count 5 >> $transition

  # An empty fanout check means that neither the constraints nor the libraries set a limit.
  set fanout [file rootname $transition].fanout
  report_check_types -max_fanout -max_count 5 > $fanout
  set handle [open $fanout]
  set text [string trim [read $handle]]
  close $handle
  file delete $fanout
  if {$text eq ""} {
    set text "max fanout: no limit in the constraints or libraries, so none is checked here"
  }
  write_line $transition "\n$text"
}
