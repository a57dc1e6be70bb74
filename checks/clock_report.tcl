set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(BUILD_DIR)/5_final.odb"}]
set stage_input $database
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set failures 0

proc rule {name passed detail} {
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# LIMITS
# Skew is the spread of the registers' clock arrivals, each taken midway between its early and late
# arrival. A memory must be clocked within the registers' spread, as a sink of their tree, unless
# the flow clocks it early or late through its own buffers. Then it may lie ahead of the registers'
# mean by the flow's advance, or after it by the flow's lag, and the skew limit on top of either.
set skew_limit_pct 5.0                ;# of the clock's period
source flow/closing.tcl

# PARASITICS
# Each corner reads its own extraction, written beside the database.
foreach corner {slow fast} {
  set spef [file rootname $database]_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics $spef for the $corner corner"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ARRIVALS
# The rising arrival of a clock at a pin at a corner, midway between early and late.
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# MACRO CLOCK PINS
# Macros are found by their pins in a clock network, since the timer lists no memory among the
# registers, and each is judged with the clock that reaches it.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend macros $pin
    }
  }
}
set clocked {}

# Memories behind a buffer of their own, known by that buffer's name.
set early {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match macro_clock_* [[$other getInst] getName]]} {
        dict set early [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] [[$other getInst] getName]
      }
    }
  }
}

# CLOCKS
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set port [get_full_name [lindex [get_property $clock sources] 0]]

  # A register on the port's own net has no tree in front of it.
  set bare 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr bare
    }
  }
  rule ${name}_tree [expr {$bare == 0}] "$bare register or macro clock pins on the port net"

  # The timer counts the macros among the registers; they are judged on their own below.
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {$pin ni $macros} {
      lappend registers $pin
    }
  }
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers {
      set time [arrival $pin $name $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      rule ${name}_${corner}_arrivals 0 "no register arrival found"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set limit [expr {$period * $skew_limit_pct / 100.0}]
    puts [format "clock %s at %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" \
      $name $corner [llength $times] $earliest $latest $mean]
    rule ${name}_${corner}_inserted [expr {$mean > 0.0}] [format "mean insertion delay %.1f ps" $mean]
    rule ${name}_${corner}_skew [expr {$skew <= $limit}] [format "skew %.1f ps, limit %.1f ps" $skew $limit]
    foreach pin $macros {
      set time [arrival $pin $name $corner]
      set label [get_full_name $pin]
      if {$time eq ""} continue
      dict set clocked $label 1
      set plain_label [string map {\\ {}} $label]
      set ahead [expr {$mean - $time}]
      if {[dict exists $early $plain_label] && $ahead > 0.0} {
        rule ${name}_${corner}_early_macro [expr {$ahead <= $macro_clock_advance + $limit}] \
          [format "%s at %.1f ps, %.1f ps ahead of the mean, through %s" $label $time $ahead [dict get $early $plain_label]]
      } elseif {[dict exists $early $plain_label]} {
        rule ${name}_${corner}_late_macro [expr {-$ahead <= $macro_clock_lag + $limit}] \
          [format "%s at %.1f ps, %.1f ps after the mean, through %s" $label $time [expr {-$ahead}] [dict get $early $plain_label]]
      } else {
        rule ${name}_${corner}_macro [expr {$time >= $earliest && $time <= $latest}] \
          [format "%s at %.1f ps, %+.1f ps from the mean" $label $time [expr {$time - $mean}]]
      }
    }
  }
}

foreach pin $macros {
  set label [get_full_name $pin]
  if {![dict exists $clocked $label]} {
    rule macro_clock 0 "$label has no clock arrival"
  }
}

if {$failures} {
  error "$failures clock rules failed"
}
