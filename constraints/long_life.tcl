# Long-life set-up, sourced by each SDC of the block. The corner is slow, typical
# or fast, taken from SIGNOFF_ROLE in sign-off or from CORNER_ROLE in synthesis,
# the flow and the hand-off, as a global Tcl variable or in the environment. It is
# left in role for the SDC that sources this file.
#   cell and net delays, every corner     0.95 early, 1.05 late (on-chip variation)
#   SRAM macros, every corner             0.90 early, 1.10 late (typical view only)
#   cell delays, slow                     1.113 late (1.05 x 1.06 ageing)
#   SRAM macros, slow                     1.166 late (1.10 x 1.06 ageing)
#   clock cell delays, fast               1.092 late (1.05 x 1.04 on the capture clock for hold)
#   transition                            90 ps on data, 60 ps on clock paths
set role ""
foreach name {SIGNOFF_ROLE CORNER_ROLE} {
  if {[info exists ::$name]} {
    set role [set ::$name]
    break
  }
  if {[info exists ::env($name)]} {
    set role $::env($name)
    break
  }
}
if {$role ni {slow typical fast}} {
  error "long_life.tcl: CORNER_ROLE must be slow, typical or fast, not '$role'"
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# ageing at the slow corner: 1.06 on every late cell delay
if {$role eq "slow"} {
  set_timing_derate -late -cell_delay 1.113
  set_timing_derate -late -cell_delay 1.166 $macros
}

# Hold at the fast corner takes the capture clock's cells 1.05 x 1.04 late.
# OpenSTA applies the late clock derate to launch clocks too, which only
# makes fast-corner setup harder.
if {$role eq "fast"} {
  set_timing_derate -late -clock -cell_delay 1.092
}

# transition limits
set_max_transition 90 [current_design]
set_max_transition -data_path 90 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]
