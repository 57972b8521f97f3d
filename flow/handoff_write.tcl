# usage: tclsh flow/handoff_write.tcl PROJECT_SDC OUT_SDC DATABASE DIGEST ARRIVAL...
# Writes the hand-off copy of a project SDC with the port budgets as numbers.
if {[llength $argv] < 5} {
  puts stderr "usage: handoff_write.tcl PROJECT_SDC OUT_SDC DATABASE DIGEST ARRIVAL..."
  exit 2
}
lassign $argv project_sdc out_sdc database digest
set arrival_files [lrange $argv 4 end]

proc fail {message} {
  puts stderr "handoff_write.tcl: $message"
  exit 1
}

# measured arrivals, one file a corner
set mode ""
set table {}
foreach path $arrival_files {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set head [lindex $lines 0]
  if {[llength $head] != 4 || [lindex $head 0] ne "mode" || [lindex $head 2] ne "corner"} {
    fail "$path: first line is not 'mode MODE corner CORNER'"
  }
  if {$mode ne "" && [lindex $head 1] ne $mode} {
    fail "$path: mode [lindex $head 1], the other files have $mode"
  }
  set mode [lindex $head 1]
  set corner [lindex $head 3]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 14 || [lindex $line 0] ne "clock"} {
      fail "$path: can't read '$line'"
    }
    set values [dict create {*}[lrange $line 2 end]]
    foreach key {mean early late credit} {
      if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
        fail "$path: no number for $key in '$line'"
      }
    }
    dict set table $corner [lindex $line 1] [dict filter $values key mean early late credit]
  }
}
foreach corner {slow typical fast} {
  if {![dict exists $table $corner]} {
    fail "no arrivals for the $corner corner among $arrival_files"
  }
}
set clocks [dict keys [dict get $table slow]]
foreach corner {typical fast} {
  if {[lsort [dict keys [dict get $table $corner]]] ne [lsort $clocks]} {
    fail "the $corner corner has clocks [dict keys [dict get $table $corner]], the slow one $clocks"
  }
}

# The budget procedure and the lines around it are replaced, so they must be
# exactly as written here; anything else that reaches outside the file stops the run.
set project_budget {proc budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}}
set handoff_budget {proc budget {outside delay inputs outputs} {
  lassign $outside clock arrival
  set mean [dict get $arrival mean]
  set early [dict get $arrival early]
  set late [dict get $arrival late]
  set credit [dict get $arrival credit]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$delay + $mean + $late}] [get_ports $inputs]
    set_input_delay -clock $clock -min [expr {$mean + $early}] [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$delay - $mean - $early - $credit}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {$credit - $mean - $late}] [get_ports $outputs]
  }
}}
set long_life {source [file join [file dirname [info script]] long_life.tcl]}
set helper {source /opt/signoff/sdc.tcl}

set file [open $project_sdc]
set text [read $file]
close $file
if {[string first $project_budget $text] < 0} {
  fail "$project_sdc: the budget procedure is not the one this script replaces"
}
set text [string map [list $project_budget $handoff_budget] $text]

set arrival_block "# The tree is built, so the clocks are propagated from their ports.
set_propagated_clock \[all_clocks\]

# Mean clock arrival at the registers by corner, in ps, measured on the routed
# database. early and late give the arrival at the register nearest that mean,
# from the mean, and credit the clock reconvergence pessimism that output paths
# get back on the tree that they share with that register, each rounded to
# 0.001 ps on the strict side.
# Inputs launch at the late arrival for setup and at the early one for hold.
# Outputs are captured at the early arrival plus the credit for setup, and at
# the late arrival less the credit for hold. The corner is the role that
# long_life.tcl took from SIGNOFF_ROLE or CORNER_ROLE.
set clock_arrival \{\n"
foreach corner {slow typical fast} {
  append arrival_block "  $corner \{\n"
  foreach clock $clocks {
    append arrival_block "    $clock \{[dict get $table $corner $clock]\}\n"
  }
  append arrival_block "  \}\n"
}
append arrival_block "\}"

set output {}
set seen_long_life 0
set seen_helper 0
foreach line [split [string trimright $text \n] \n] {
  if {$line eq $long_life} {
    set seen_long_life 1
    lappend output $line
  } elseif {$line eq $helper} {
    if {!$seen_long_life} {
      fail "$project_sdc: the budgets come before long_life.tcl, which sets the corner"
    }
    incr seen_helper
    lappend output $arrival_block
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {$clock ni $clocks} {
      fail "$project_sdc: no arrivals measured for $clock"
    }
    lappend output "set $name \[list $clock \[dict get \$clock_arrival \$role $clock\]\]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/|^\s*source\M} $line]} {
    fail "$project_sdc: can't write '$line' without the sign-off helper"
  } else {
    lappend output $line
  }
}
if {$seen_helper != 1} {
  fail "$project_sdc: expected one '$helper', found $seen_helper"
}

set file [open $out_sdc w]
puts $file "# generated from $database (sha256 $digest) by flow/handoff_sdc.tcl and flow/handoff_write.tcl, mode $mode; edit $project_sdc instead"
puts $file [join $output \n]
close $file
