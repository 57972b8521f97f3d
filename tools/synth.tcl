foreach {key value} $argv {
  set $key $value
}

# kit cells first, then the macros' views
read_liberty {*}$liberty
read_lef -tech [lindex $lef 0]
read_lef {*}[lrange $lef 1 end]

# Flops without a scan twin stay out, since the layout swaps every flop for an SDFH
# after the floorplan. Scan flops and the smallest cells stay out as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names, their polarity and their equal twins for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_rtl -top $top {*}$files

set ::env(CORNER_ROLE) slow
read_sdc -read_dir /opt/signoff $sdc

# gates for wide enables, beside the RTL's own gates
set_clock_gating -not_behind_gates -min_bits 16

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
