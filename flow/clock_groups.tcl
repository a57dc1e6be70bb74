set database $::env(ANALYSIS_DATABASE)
set stage_input $database
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# PARASITICS
foreach corner {slow fast} {
  set spef [file rootname $database]_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics $spef for the $corner corner"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ARRIVALS
# As the clock check takes them: the rising arrival midway between early and late.
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# TREE WALK
# From a clock's port net down through buffers and clock gates to every clock pin that it reaches.
# Each pin gets the buffer or gate that drives it (its leaf), the nearest gate above it and the
# number of buffers between it and the port.
proc walk_tree {net gate depth} {
  set leaf [driver_of $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      dict set ::tree_buffers [$inst getName] $master
      walk_tree [[$inst findITerm Y] getNet] $gate [expr {$depth + 1}]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      dict set ::tree_gates [$inst getName] $master
      walk_tree [[$inst findITerm GCLK] getNet] $inst $depth
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set ::sinks [plain [$inst getName]/$pin] [list $leaf $gate $depth]
    } else {
      lappend ::other_sinks "[plain [$inst getName]/$pin] ($master)"
    }
  }
}

# Registers behind a gate are grouped by the gate, array indices collapsed; the rest by the first
# two levels of their own hierarchy.
proc group_of {register gate} {
  if {$gate ne ""} {
    set name [plain [$gate getName]]
  } else {
    set levels [split $register .]
    set name [join [lrange $levels 0 [expr {min(2, [llength $levels] - 1) - 1}]] .]
    if {$name eq ""} {
      set name (top)
    }
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc leaf_label {leaf} {
  if {$leaf eq ""} {
    return "(port)"
  }
  return "[plain [$leaf getName]] ([regsub {_ASAP7_75t_.*} [[$leaf getMaster] getName] {}])"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend macros $pin
    }
  }
}
if {![llength $macros]} {
  error "no macro clock pin found"
}

set report [open $::env(ANALYSIS_REPORT) w]
puts $report "register clock arrivals of $database, extracted parasitics, each arrival midway between early and late"

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]

  # TREE
  set tree_buffers {}
  set tree_gates {}
  set sinks {}
  set other_sinks {}
  walk_tree [[$block findBTerm $port] getNet] "" 0
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {$pin ni $macros} {
      lappend registers $pin
    }
  }
  set depths {}
  foreach pin $registers {
    set label [plain [get_full_name $pin]]
    if {![dict exists $sinks $label]} {
      error "$label is not reached from port $port through buffers and clock gates"
    }
    dict incr depths [lindex [dict get $sinks $label] 2]
  }
  set flow_buffers [llength [lsearch -all -regexp [dict keys $tree_buffers] {^(macro_clock_|gate_clock_)}]]
  puts $report ""
  puts $report [format "clock %s: %d buffers from port %s (%d of them the flow's own for macros and gates), %d clock gates" \
    $name [dict size $tree_buffers] $port $flow_buffers [dict size $tree_gates]]
  puts $report [format "  %-26s %9s" "buffers above a register" registers]
  foreach depth [lsort -integer [dict keys $depths]] {
    puts $report [format "  %-26d %9d" $depth [dict get $depths $depth]]
  }
  foreach sink $other_sinks {
    puts $report "  also on the tree: $sink"
  }

  foreach corner {slow fast} {
    # ARRIVALS BY REGISTER
    set times {}
    set missing {}
    foreach pin $registers {
      set time [arrival $pin $name $corner]
      set label [plain [get_full_name $pin]]
      if {$time eq ""} {
        lappend missing $label
        continue
      }
      lassign [dict get $sinks $label] leaf gate depth
      lappend times [list $label $time [group_of [plain [get_full_name [get_property $pin instance]]] $gate] $leaf $gate $depth]
    }
    if {![llength $times]} {
      error "no register arrival of $name found at $corner"
    }
    set values [lmap entry $times { lindex $entry 1 }]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report ""
    puts $report [format "clock %s at %s: %d registers, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $name $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    puts [format "clock %s at %s: %d registers, spread %.1f ps" $name $corner [llength $times] [expr {$latest - $earliest}]]
    if {[llength $missing]} {
      puts $report "  [llength $missing] registers without a rising arrival, not counted: [join $missing {, }]"
    }

    # GROUPS
    set groups {}
    foreach entry $times {
      dict lappend groups [lindex $entry 2] $entry
    }
    set rows {}
    foreach group [dict keys $groups] {
      set members [dict get $groups $group]
      set group_times [lmap entry $members { lindex $entry 1 }]
      set group_depths [lmap entry $members { lindex $entry 5 }]
      set leaves [lsort -unique [lmap entry $members { lindex $entry 3 }]]
      set gates [lsort -unique [lmap entry $members { lindex $entry 4 }]]
      set group_mean [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
      lappend rows [list $group [expr {[lindex $gates 0] eq "" ? "-" : [llength $gates]}] [llength $leaves] \
        [format %d-%d [tcl::mathfunc::min {*}$group_depths] [tcl::mathfunc::max {*}$group_depths]] \
        [llength $members] [tcl::mathfunc::min {*}$group_times] $group_mean [tcl::mathfunc::max {*}$group_times]]
    }
    puts $report [format "  %-58s %5s %6s %7s %9s %7s %7s %7s %9s" group gates leaves buffers registers min mean max "from mean"]
    foreach row [lsort -real -index 6 $rows] {
      lassign $row group gates leaves depth count low group_mean high
      puts $report [format "  %-58s %5s %6d %7s %9d %7.1f %7.1f %7.1f %+9.1f" $group $gates $leaves $depth $count \
        $low $group_mean $high [expr {$group_mean - $mean}]]
    }

    # LEAVES AT THE ENDS
    # Each leaf net whose registers reach more than 15 ps from the mean, with its driver and load.
    set leaves {}
    foreach entry $times {
      dict lappend leaves [lindex $entry 3] [lindex $entry 1]
    }
    set leaf_rows {}
    foreach leaf [dict keys $leaves] {
      set leaf_times [dict get $leaves $leaf]
      set low [tcl::mathfunc::min {*}$leaf_times]
      set high [tcl::mathfunc::max {*}$leaf_times]
      if {$low < $mean - 15.0 || $high > $mean + 15.0} {
        set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
        lappend leaf_rows [list [leaf_label $leaf] [llength $leaf_times] $low $leaf_mean $high]
      }
    }
    puts $report "  leaves with registers beyond 15 ps of the mean"
    foreach row [lsort -real -index 3 $leaf_rows] {
      lassign $row label count low leaf_mean high
      puts $report [format "    %-44s %4d registers %7.1f %7.1f %7.1f ps, mean %+6.1f" $label $count $low $leaf_mean $high \
        [expr {$leaf_mean - $mean}]]
    }

    # EARLIEST AND LATEST REGISTERS
    set ordered [lsort -real -index 1 $times]
    foreach {title entries} [list earliest [lrange $ordered 0 9] latest [lreverse [lrange $ordered end-9 end]]] {
      puts $report "  $title registers"
      foreach entry $entries {
        lassign $entry label time group leaf
        puts $report [format "    %7.1f %+6.1f  %-58s %-34s %s" $time [expr {$time - $mean}] $group [leaf_label $leaf] $label]
      }
    }

    # MACRO CLOCK PINS
    set macro_rows {}
    foreach pin $macros {
      set time [arrival $pin $name $corner]
      if {$time eq ""} continue
      set label [plain [get_full_name $pin]]
      if {![dict exists $sinks $label]} {
        error "$label is not reached from port $port through buffers and clock gates"
      }
      lappend macro_rows [list $label $time [lindex [dict get $sinks $label] 0]]
    }
    if {[llength $macro_rows]} {
      puts $report "  macro clock pins"
      foreach row [lsort -real -index 1 $macro_rows] {
        lassign $row label time leaf
        puts $report [format "    %7.1f %+6.1f  %-58s %s" $time [expr {$time - $mean}] $label [leaf_label $leaf]]
      }
    }
  }
}
close $report
