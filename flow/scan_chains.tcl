# Each chain takes a horizontal band of the core, east along its upper half and back west along its
# lower half, so both of its ends lie near the scan ports on the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The port that clocks a register, found by tracing its clock back through buffers and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# DOMAINS
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] > 2} {
  error "scan flops on [dict size $domains] clocks, and one lockup latch a chain serves two"
}
if {[dict exists $domains ""]} {
  error "[llength [dict get $domains {}]] scan flops have no clock from a port"
}
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 \
  [concat {*}[lmap {clock flops} $domains { list $clock [llength $flops] }]]] 0]
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
  puts "scan domain $clock: [llength $flops] flops"
}

# BANDS
# Main-domain flops are cut by height into one band a chain. The ring flops lead the chain whose band
# holds their median height, and that band gives up as many flops.
proc by_height {flops} {
  lsort -real -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 1] }]
}
set main [by_height [dict get $domains $main_domain]]
set quota {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend quota [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set leaders [lrepeat $scan_chains {}]
dict for {clock flops} $domains {
  if {$clock eq $main_domain} continue
  set heights [lsort -real [lmap inst $flops { lindex [location $inst] 1 }]]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  set rank 0
  while {$rank < [llength $main] && [lindex $main $rank 1] < $median} {
    incr rank
  }
  set chain [expr {min($scan_chains - 1, $rank * $scan_chains / [llength $main])}]
  if {[llength [lindex $leaders $chain]]} {
    error "two clock domains would lead chain $chain"
  }
  lset leaders $chain [list $clock [by_height $flops]]
  lset quota $chain [expr {[lindex $quota $chain] - [llength $flops]}]
}

# ORDER
# Within a half band the flops go by columns a few microns wide, up one column and down the next.
proc serpentine {flops eastward} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set column [expr {int($x / $::scan_column_width)}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }
}

set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lmap entry [lrange $main $start [expr {$start + [lindex $quota $chain] - 1}]] { lindex $entry 0 }]
  incr start [lindex $quota $chain]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band $half end] 1] [serpentine [lrange $band 0 [expr {$half - 1}]] 0]]
  lappend chains [list [lindex $leaders $chain] $order]
}

# PORTS
# The chain that the ring registers lead always takes the same ports, so the constraints can time
# that one scan input against the ring clock. The other bands and port pairs are matched bottom to
# top, so each chain starts and ends near its own band.
proc port_height {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}
set pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {$index == $scan_ring_port} continue
  lappend pairs [list $index [expr {([port_height scan_in\[$index\]] + [port_height scan_out\[$index\]]) / 2.0}]]
}
set pairs [lsort -real -index 1 $pairs]
set chain 0
foreach leader $leaders {
  if {[llength $leader]} {
    set pairs [linsert $pairs $chain [list $scan_ring_port 0.0]]
  }
  incr chain
}

# STITCH
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The order goes to the reports for the shift simulation, as port, position and register.
set lockups 0
set lengths {}
set listing [open $report_dir/scan_chains.rpt w]
foreach chain $chains pair $pairs {
  set port [lindex $pair 0]
  set scan_in [$block findBTerm scan_in\[$port\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $net
  }
  lassign $chain leader order
  set flops 0
  if {[llength $leader]} {
    foreach entry [lindex $leader 1] {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      set last $inst
      incr flops
      puts $listing "$port $flops [string map {\\ {}} [$inst getName]]"
    }

    # The latch is open while the leading clock is low, so the next domain takes the last
    # leading flop's value from before that clock's edge.
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$port"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${port}_q"]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[lmap value [location $last] { expr {round($value * $::dbu)} }]
    $latch setPlacementStatus PLACED
    incr lockups
    puts $listing "$port latch [$latch getName]"
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    incr flops
    puts $listing "$port $flops [string map {\\ {}} [$inst getName]]"
  }

  # The port's tie in the RTL is replaced by the chain's end.
  set scan_out [$block findBTerm scan_out\[$port\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  lappend lengths $flops
  puts "scan chain $port: $flops flops[expr {[llength $leader] ? ", led by [lindex $leader 0]" : ""}]"
}
close $listing
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not balanced: $lengths"
}

# SCAN ENABLE TREE
# The enable reaches every scan flop through two levels of buffers, each driving a compact cluster.
proc clusters {items limit} {
  set groups [expr {([llength $items] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] [clusters [lrange $sorted $cut end] $limit]
}

proc drive_clusters {sinks level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set drivers {}
  set index 0
  foreach group [clusters $sinks $::scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "scan_enable_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_${index}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

set sinks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [location $inst] x y
    lappend sinks [list [$inst findITerm SE] $x $y]
  }
}
set leaves [drive_clusters $sinks leaf]
set trunks [drive_clusters $leaves trunk]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach trunk $trunks {
  [lindex $trunk 0] connect $scan_enable
}
global_connect
puts "scan enable: [llength $leaves] leaf and [llength $trunks] trunk buffers, $lockups lockup latches"
