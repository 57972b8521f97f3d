source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins by drive strength, in the flop's own threshold flavour
# The scan flop has two more pins than its twin, so the database cannot swap the
# master in place: a new instance takes over the nets and the name.
array set twin $scan_twin
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> plain flavour]} {
    continue
  }
  set synchronizer 0
  foreach pattern $sync_flops {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  if {![info exists twin($plain)]} {
    error "no scan twin for [$master getName]"
  }
  set scan_master [$db findMaster $twin($plain)_$flavour]
  if {$scan_master eq "NULL"} {
    error "no master $twin($plain)_$flavour"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# nothing left unswapped
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match SDF* $name]} {
    set synchronizer 0
    foreach pattern $sync_flops {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
  }
}
# Gates that synthesis inferred come with the test enable tied low; on scan_en they
# pass the clock in shift, as the RTL's own gates do.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates inferred clock gates on scan_en"

puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
if {$kept == 0} {
  error "no synchronizer flops found"
}

write_db $build/5_scan.odb
