set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set build $::env(ECO_BUILD)
file mkdir $build

read_db $::env(ECO_BASE).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_iterm {text} {
  set slash [string last / $text]
  set name [string map {\\ {}} [string range $text 0 [expr {$slash - 1}]]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $text"
  }
  return $iterm
}

# edit list
set uses {}
set joined {}
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    use {
      lappend uses [lrange $words 1 5]
    }
    net {
      lappend joined [lrange $words 1 3]
    }
    disconnect -
    connect {
      lappend edits [lrange $words 0 2]
    }
    default {
      error "eco: cannot read edit line: $line"
    }
  }
}
close $handle
puts "eco: [llength $uses] spares, [llength $joined] joined nets, [llength $edits] pin edits"

# Each spare must stand where the list puts it, as an unused spare: every input
# on its cluster's tie net and no output connected.
foreach use $uses {
  lassign $use name master x y role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], the list expects $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != round($x * $units) || $at_y != round($y * $units)} {
    error "eco: $name stands at [expr {$at_x / double($units)}] [expr {$at_y / double($units)}], the list expects $x $y"
  }
  regexp {^(spare_\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "eco: spare $name drives [$net getName] already"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_tie_lo"} {
      error "eco: input [[$iterm getMTerm] getName] of spare $name is not on ${cluster}_tie_lo"
    }
  }
}

# each existing net that the edit joins, with the driver that the list names
set roles {}
foreach entry $joined {
  lassign $entry name pin role
  dict set roles $role [string map {\\ {}} $name]
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $driver ne [find_iterm $pin]} {
    error "eco: net $name is not driven by $pin"
  }
}

# spares chosen again on this database by their distance to the logic they join
source [file dirname [info script]]/choose_spares.tcl
set chosen [choose_spares $roles]
puts "eco: chosen on this database: $chosen"
set listed {}
foreach use $uses {
  lassign $use name master x y role
  dict lappend listed $role $name
}
dict for {role names} $listed {
  if {![dict exists $chosen $role] || [lsort [dict get $chosen $role]] ne [lsort $names]} {
    error "eco: the list takes $names as $role, the query on this database finds [expr {[dict exists $chosen $role] ? [dict get $chosen $role] : {none}}]"
  }
}
foreach role [dict keys $chosen] {
  if {$role in {clock_leaf chain_successor}} {
    continue
  }
  if {![dict exists $listed $role]} {
    error "eco: the query finds [dict get $chosen $role] as $role, which the list lacks"
  }
}
if {[dict get $chosen clock_leaf] ne [dict get $roles clock_leaf]} {
  error "eco: the list joins [dict get $roles clock_leaf], the nearest core_clk leaf net is [dict get $chosen clock_leaf]"
}
set successor [$block findInst [dict get $chosen chain_successor]]
if {[[[$successor findITerm SI] getNet] getName] ne [dict get $roles chain_link]} {
  error "eco: the list breaks the chain at [dict get $roles chain_link], the nearest chain flop is [dict get $chosen chain_successor]"
}

# pin edits
# The spares and their tie nets are don't-touch, which the edit lifts for its
# own pins and puts back afterwards.
set touched {}
set held {}
foreach edit $edits {
  lassign $edit action pin name
  set iterm [find_iterm $pin]
  set name [string map {\\ {}} $name]
  set net [$block findNet $name]
  foreach object [list $net [$iterm getInst]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$action eq "disconnect"} {
    if {$net eq "NULL" || [$iterm getNet] ne $net} {
      error "eco: $pin is not on $name"
    }
    $iterm disconnect
  } else {
    if {[$iterm getNet] ne "NULL"} {
      error "eco: $pin is still on [[$iterm getNet] getName]"
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    $iterm connect $net
  }
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [llength $touched] nets changed: $touched"

# the changed nets lose their wires, to be routed again on their own
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2} {
    error "eco: net $name is left with [llength [$net getITerms]] pins"
  }
  if {[driver_of $net] eq "NULL"} {
    error "eco: net $name is left without a driver"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $build/eco2_nets.txt w]
puts $handle [join $touched \n]
close $handle
write_db $build/eco2_patched.odb
write_def $build/eco2_patched.def
