foreach name {FLOW_BUILD SPEF SDC MODE CORNER STEP REFERENCE} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc.tcl: $name is not set"
  }
}
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/port_timing.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set step $::env(STEP)

# budget lines of the project constraints, as {variable clock}
set file [open $::env(SDC)]
set project_lines [split [string trimright [read $file] \n] \n]
close $file
set budget_clocks {}
foreach line $project_lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    lappend budget_clocks $variable $clock
  } elseif {[string match *at_mean_arrival* $line]} {
    error "handoff_sdc.tcl: $::env(SDC): can't follow '$line'"
  }
}
if {![llength $budget_clocks]} {
  error "handoff_sdc.tcl: $::env(SDC) takes no clock's mean arrival"
}

# The reference registers are taken in the timer that the sign-off runs, read as
# the sign-off reads the layout. The router's timer reads each register's clock
# arrival up to 0.08 ps apart from it and also counts the SRAM clock pins in the
# mean, so it took another register next to the mean in run r13, whose late and
# early arrivals lay 2.3 ps further out at the slow corner.
if {$step eq "reference"} {
  if {[info commands ::sta::set_input_delay_cmd] eq ""} {
    error "handoff_sdc.tcl: the reference step needs the timer that the sign-off runs"
  }
  if {![info exists ::env(GATE_LIBERTY_DIR)]} {
    error "handoff_sdc.tcl: GATE_LIBERTY_DIR is not set"
  }
  read_corner_libraries $corner $::env(GATE_LIBERTY_DIR)
  read_routed_design $::env(FLOW_BUILD)/final.def
  read_spef $::env(SPEF)
  set ::CORNER_ROLE $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  # A load set after the constraints first ask for an arrival is timed wrongly
  # until the wires are read again, so they are read again as in the sign-off.
  read_spef $::env(SPEF)

  set out [open $::env(REFERENCE) w]
  puts $out [list mode $mode corner $corner]
  set written {}
  foreach {variable clock} $budget_clocks {
    if {$clock in $written} {
      continue
    }
    lappend written $clock
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff_sdc.tcl: $clock has no reference register ($words)"
    }
    set pin [lindex $words $at+1]
    puts $out [list clock $clock mean [format %.6f [mean_clock_arrival $clock]] \
      early_arrival [format %.6f [get_property $pin arrival_min_rise]] \
      late_arrival [format %.6f [get_property $pin arrival_max_rise]] reference [get_full_name $pin]]
  }
  close $out
  exit
}

if {$step ne "arrival"} {
  error "handoff_sdc.tcl: STEP is reference or arrival, not '$step'"
}
foreach name {PROJECT_SDC ARRIVAL PORTS} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc.tcl: $name is not set"
  }
}

# reference registers and their arrivals from the reference step
set file [open $::env(REFERENCE)]
set reference_lines [split [string trim [read $file]] \n]
close $file
if {[lindex $reference_lines 0] ne [list mode $mode corner $corner]} {
  error "handoff_sdc.tcl: $::env(REFERENCE) is not of mode $mode and corner $corner"
}
set references {}
foreach line [lrange $reference_lines 1 end] {
  if {[llength $line] != 10 || [lindex $line 0] ne "clock"} {
    error "handoff_sdc.tcl: $::env(REFERENCE): can't read '$line'"
  }
  dict set references [lindex $line 1] [dict create {*}[lrange $line 2 end]]
}

# the project constraints with the reference registers named
set long_life {source [file join [file dirname [info script]] long_life.tcl]}
set named {}
foreach line $project_lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      error "handoff_sdc.tcl: $::env(REFERENCE) has no reference register for $clock"
    }
    set pin [dict get $references $clock reference]
    lappend named "set $variable \[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
  } elseif {$line eq $long_life} {
    lappend named "source [list [file join [file dirname [file normalize $::env(SDC)]] long_life.tcl]]"
  } else {
    lappend named $line
  }
}
set out [open $::env(PROJECT_SDC) w]
puts $out [join $named \n]
close $out

# one corner a session
read_corner_libraries $corner
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(SPEF)
dict for {clock values} $references {
  if {[llength [get_pins -quiet [dict get $values reference]]] != 1} {
    error "handoff_sdc.tcl: no single pin [dict get $values reference] for $clock"
  }
}
set ::CORNER_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# port slacks under the project constraints
set rows [port_slacks]
write_port_slacks $::env(PORTS) "slacks mode $mode corner $corner constraints project design routed" $rows

# Output paths also get back the clock reconvergence pessimism of the tree that
# they share with the reference register, which a number cannot follow path by
# path, so the least of it over the clock's outputs is kept as its credit. The
# sign-off timer captures an output at the reference register's late arrival for
# setup and its early one for hold, so the credit is held within that spread.
# The arrivals and the credit are rounded to 0.001 ps on the strict side of the
# written mean.
set out [open $::env(ARRIVAL) w]
puts $out [list mode $mode corner $corner]
dict for {clock values} $references {
  set early_arrival [dict get $values early_arrival]
  set late_arrival [dict get $values late_arrival]
  set credits {}
  foreach row $rows {
    lassign $row port direction setup
    lassign $setup port_clock slack credit
    if {$direction eq "output" && $port_clock eq $clock} {
      lappend credits $credit
    }
  }
  set credit 0.0
  if {[llength $credits]} {
    set credit [tcl::mathfunc::min {*}$credits]
  }
  set credit [expr {min($credit, $late_arrival - $early_arrival)}]
  set mean [format %.3f [dict get $values mean]]
  set early [expr {floor(($early_arrival - $mean) * 1000) / 1000}]
  set late [expr {ceil(($late_arrival - $mean) * 1000) / 1000}]
  set credit [expr {floor($credit * 1000) / 1000}]
  puts $out [list clock $clock mean $mean early [format %.3f $early] late [format %.3f $late] \
    credit [format %.3f $credit] outputs [llength $credits] reference [dict get $values reference]]
}
close $out
