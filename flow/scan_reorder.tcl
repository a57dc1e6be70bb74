# Each chain keeps its flops and both its ends. Between the ends its core flops are taken leaf by leaf
# of the clock tree, so that a shift crosses from one leaf to another only where it must, and hold
# repair pads only those hops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Repair may put buffers or a pair of inverters between two flops of a chain, and takes the kit's
# clock inverters (CKINVDC) for data nets too.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}

# The next register of a chain behind a net, through repeaters: a scan flop's SI, a lockup latch's
# D, or "" at the scan output.
proc next_link {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} continue
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return $inst
      }
      if {[is_repeater $inst] && [lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

proc output_of {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return [$iterm getNet]
}

# Within a leaf the flops go by columns a few microns wide, up one column and down the next.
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

proc centre {flops} {
  set xs [lmap inst $flops { lindex [location $inst] 0 }]
  set ys [lmap inst $flops { lindex [location $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# TRACE
set chains {}
for {set port 0} {$port < $scan_chains} {incr port} {
  set links {}
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  while {[set inst [next_link $net]] ne ""} {
    if {[lsearch -exact $links $inst] >= 0} {
      error "scan chain $port loops at [$inst getName]"
    }
    lappend links $inst
    set net [output_of $inst]
  }
  if {[llength [$net getBTerms]] == 0} {
    set reached 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set reached 1
      }
    }
    if {!$reached} {
      error "scan chain $port ends at [[lindex $links end] getName] short of its output"
    }
  }
  lappend chains $port $links
}

# ORDER
set hops_before 0
set hops_after 0
set rewired 0
foreach {port links} $chains {
  set latch [lsearch -glob [lmap inst $links { $inst getName }] scan_lockup_*]
  set lead [lrange $links 0 $latch]
  set core [lrange $links [expr {$latch + 1}] end]
  if {[llength $core] < 4} continue
  set first [lindex $core 0]
  set last [lindex $core end]
  set inner [lrange $core 1 end-1]

  foreach previous [lrange $core 0 end-1] next [lrange $core 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr hops_before
    }
  }

  # Leaves above the chain's middle height go east and those below come back west, as the
  # first ordering did, so the ends stay near the west edge.
  set leaves {}
  foreach inst $inner {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set heights [lsort -real [lmap inst $inner { lindex [location $inst] 1 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set east {}
  set west {}
  dict for {leaf flops} $leaves {
    lassign [centre $flops] x y
    if {$y >= $middle} {
      lappend east [list $flops $x]
    } else {
      lappend west [list $flops $x]
    }
  }
  set order [list $first]
  foreach entry [lsort -real -index 1 $east] {
    lappend order {*}[serpentine [lindex $entry 0] 1]
  }
  foreach entry [lsort -real -decreasing -index 1 $west] {
    lappend order {*}[serpentine [lindex $entry 0] 0]
  }
  lappend order $last

  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    set input [$next findITerm SI]
    set wanted [output_of $previous]
    if {[$input getNet] ne $wanted} {
      $input disconnect
      $input connect $wanted
      incr rewired
    }
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr hops_after
    }
  }
  dict set chains $port [concat $lead [lrange $order 0 end]]
}

# Repeaters that drove only scan inputs now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]]} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}

# REPORT
# The order goes to the reports for the shift simulation, as port, position and register.
set listing [open $report_dir/scan_chains.rpt w]
foreach {port links} $chains {
  set position 0
  foreach inst $links {
    if {[string match scan_lockup_* [$inst getName]]} {
      puts $listing "$port latch [$inst getName]"
    } else {
      incr position
      puts $listing "$port $position [string map {\\ {}} [$inst getName]]"
    }
  }
}
close $listing
puts "scan order by clock leaf: $rewired scan inputs rewired, hops between leaves $hops_before before and $hops_after after, $removed buffers removed"
