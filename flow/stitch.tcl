source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/6_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# clock domain of a flop: the port that its clock pin traces back to
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by domain
array set flops {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "scan flop [$inst getName] traces to no clock port"
  }
  set origin [$inst getLocation]
  set master [$inst getMaster]
  lappend flops($domain) [list $inst [expr {[lindex $origin 0] + [$master getWidth] / 2}] [expr {[lindex $origin 1] + [$master getHeight] / 2}]]
  incr total
}

# chains a domain, in proportion to its flops
set domains [lsort [array names flops]]
if {[llength $domains] > $scan_chains} {
  error "[llength $domains] clock domains for $scan_chains chains"
}
array set chains {}
set given 0
foreach domain $domains {
  set chains($domain) [expr {max(1, int(floor($scan_chains * [llength $flops($domain)] / double($total))))}]
  incr given $chains($domain)
}
while {$given < $scan_chains} {
  set longest ""
  foreach domain $domains {
    if {$longest eq "" || [llength $flops($domain)] / double($chains($domain)) > [llength $flops($longest)] / double($chains($longest))} {
      set longest $domain
    }
  }
  incr chains($longest)
  incr given
}

# order by place: a domain is cut into vertical slices of equal count, and each
# chain runs up the west half of its slice and back down the east half, so that
# it starts and ends at the south edge where the scan ports are
set band [expr {round(10.8 * $units)}]
proc snake {members up} {
  global band
  set rows {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    lappend rows [list $inst $x $y [expr {$up ? $row : -$row}]]
  }
  set ordered {}
  set rows [lsort -integer -index 3 $rows]
  set current ""
  set group {}
  set flip 0
  foreach item [concat $rows [list {NULL 0 0 end}]] {
    if {[lindex $item 3] ne $current} {
      if {[llength $group] > 0} {
        set group [lsort -integer -index 1 $group]
        if {$flip} {
          set group [lreverse $group]
        }
        lappend ordered {*}$group
        set flip [expr {!$flip}]
      }
      set current [lindex $item 3]
      set group {}
    }
    lappend group $item
  }
  return $ordered
}
set chain_list {}
foreach domain $domains {
  set members [lsort -integer -index 1 $flops($domain)]
  set count [llength $members]
  for {set c 0} {$c < $chains($domain)} {incr c} {
    set slice [lrange $members [expr {$c * $count / $chains($domain)}] [expr {($c + 1) * $count / $chains($domain) - 1}]]
    set half [expr {[llength $slice] / 2}]
    set west [snake [lrange $slice 0 [expr {$half - 1}]] 1]
    set east [snake [lrange $slice $half end] 0]
    set order {}
    foreach item [concat $west $east] {
      lappend order [lindex $item 0]
    }
    lappend chain_list [list $domain [expr {([lindex $slice 0 1] + [lindex $slice end 1]) / 2}] $order]
  }
}

# ports by place: chains sorted west to east take scan_in and scan_out in bit order
set chain_list [lsort -integer -index 1 $chain_list]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.rpt w]
set index 0
foreach chain $chain_list {
  lassign $chain domain centre order
  set scan_in [$block findNet "scan_in\[$index\]"]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the scan output was tied low: its driver now takes the last flop
  # The port keeps its own net, so a buffer either already drives it from the
  # tie or is added here, and the tie goes once nothing else uses it.
  set out_net [$scan_out_port getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    error "scan_out\[$index\] has no driver"
  }
  set driver_cell [$driver getInst]
  if {[string match TIE* [[$driver_cell getMaster] getName]]} {
    $driver disconnect
    set tie $driver_cell
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
    set location [[lindex $order end] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  } else {
    set input [$driver_cell findITerm A]
    set tie_net [$input getNet]
    set tie [[driver_of $tie_net] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is not tied: driven by [$driver_cell getName]"
    }
    $input connect $previous
  }
  set tie_output [lindex [$tie getITerms] [lsearch -exact [lmap term [$tie getITerms] {$term isOutputSignal}] 1]]
  set tie_net [$tie_output getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report "chain $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts [format "scan: chain %2d %-8s %5d flops" $index $domain [llength $order]]
  incr index
}
close $report

# scan enable tree
# Loads are grouped by place into clusters of at most scan_en_fanout, one
# buffer each at the cluster centre, level by level until the port drives few.
set scan_enable [$block findNet scan_en]
unset_dont_touch [get_nets scan_en]
set level 0
while {1} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= $scan_en_fanout} {
    break
  }
  set clusters [expr {int(ceil([llength $loads] / double($scan_en_fanout)))}]
  set columns [expr {max(1, int(round(sqrt($clusters * 2.0))))}]
  set loads [lsort -integer -index 1 $loads]
  set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
  set made 0
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $loads [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $scan_en_fanout} {
      set cluster [lrange $column $start [expr {$start + $scan_en_fanout - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        lassign $load iterm x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {$sum_x / [llength $cluster] / double($units)}] [expr {$sum_y / [llength $cluster] / double($units)}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -location $location \
        -buffer_name scan_en_buffer_$level -net_name scan_en_$level
      incr made
    }
  }
  puts "scan: scan_en level $level, $made buffers"
  incr level
}

write_db $build/7_stitch.odb
