source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set database $::env(CLASS_DATABASE)
set mode $::env(MODE)

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_db $database

# CONSTRAINTS AND PARASITICS
# A routed database is timed on its extracted wires, a placed one on wires estimated from the
# placement.
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set spef_root [file rootname $database]
if {[file exists ${spef_root}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_root}_$corner.spef
  }
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# PATH CLASSES
# A path takes the first class whose rule it meets. The refill arbiter and the merge tree are
# found by any pin on the path, the reducer by its endpoint or a pin on the way, and the macro
# class by a macro pin at either end.
set macro_masters [dict keys $macro_power_mw]
proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[lsearch -exact $::macro_masters $master] >= 0}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} { return port }
  set names {}
  foreach point [get_property $path points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  if {[lsearch -glob $names {u_sort.u_refill.*}] >= 0} { return refill_arbiter }
  if {[lsearch -glob $names {u_sort.u_tree.*}] >= 0} { return merge_node }
  if {[lsearch -glob $names {u_gather.u_column_*}] >= 0} { return feature_reduction }
  if {[is_macro_pin $start] || [is_macro_pin $end]} { return macro_address_data }
  return other
}

set classes {macro_address_data merge_node feature_reduction port refill_arbiter other}

# ENDPOINTS BY CLASS
# Every endpoint within the window of its worst slack is classed, so that a class that passes still
# shows its worst path and how many endpoints lie near it.
set window $::env(CLASS_WINDOW)
set report [open $::env(CLASS_REPORT) w]
puts $report "paths of $database in mode $mode, parasitics $parasitics, constraints $::env(CLASS_SDC)"
foreach {check corner} {max slow min fast} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $window]
  set failing [dict create]
  set near [dict create]
  set worst [dict create]
  foreach class $classes {
    dict set failing $class 0
    dict set near $class 0
  }
  set failing_total 0
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr near $class
    if {$slack < 0} {
      dict incr failing $class
      incr failing_total
    }
    if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
      dict set worst $class $path
    }
  }
  set worst_slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "above $window"}]
  puts $report ""
  puts $report [format "%s at %s: %d failing endpoints, worst %s ps, endpoints counted up to %s ps" $label $corner \
    $failing_total $worst_slack $window]
  puts $report [format "  %-20s %8s %8s %10s  %s" class failing "< $window" "worst (ps)" "worst path"]
  foreach class $classes {
    if {[dict exists $worst $class]} {
      set path [dict get $worst $class]
      set line [format "  %-20s %8d %8d %10.1f  %s -> %s" $class [dict get $failing $class] [dict get $near $class] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      set line [format "  %-20s %8d %8d %10s" $class 0 0 "none"]
    }
    puts $report $line
  }
  if {$check eq "max"} {
    set worst_setup [dict create]
    dict for {class path} $worst {
      dict set worst_setup $class [list [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  set summary [format "class_summary %s %s failing %d worst %s" $mode $label $failing_total $worst_slack]
  puts $report $summary
  puts $summary
}
close $report

# WORST PATH OF EACH CLASS
set details [open $::env(CLASS_REPORT).paths w]
foreach class $classes {
  if {[dict exists $worst_setup $class]} {
    lassign [dict get $worst_setup $class] start end
    puts $details "CLASS $class"
    with_output_to_variable text { report_checks -path_delay max -corner slow -fields {fanout cap slew} \
      -from $start -to $end -format full_clock_expanded }
    puts $details $text
  }
}
close $details
