# HOLD AT THE FAST CORNER
proc report_hold {stage} {
  set worst [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0]
  set failing [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  report_line $stage [format "hold at fast: WNS %.1f ps, TNS %.1f ps, %d failing ends" \
    [get_property $worst slack] $total [llength $failing]]
  report_line $stage [format "  slack %7.1f ps: %s -> %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# CLOCK TREES
# Earliest and latest register clock pin of each clock at each corner, derates included.
proc report_clock_trees {stage} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      with_output_to_variable text { report_clock_latency -clock $name -corner $corner }
      set section [lindex [split [string map {"rise -> rise" \x01} $text] \x01] 1]
      if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency} $section -> early late] && [regexp {([-0-9.]+) skew} $section -> skew]} {
        report_line $stage [format "clock %-8s at %-4s: latency %6.1f to %6.1f ps, skew %5.1f ps" $name $corner $early $late $skew]
      } else {
        report_line $stage "clock $name at $corner: no latency reported"
      }
    }
  }
}

# THRESHOLD MIX
# Standard cells with logic, taps and fill left out, by threshold flavour.
proc report_thresholds {stage} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  report_line $stage [format "cells by threshold: LVT %d, RVT %d, SLVT %d of %d (SLVT %.1f %%)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
}

# AREA
# Cells and macros over the core, with fill and taps left out, so figures after filling compare
# with those before.
proc report_area {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  report_line $stage [format "area: %d cells, %.1f um2 of cells, %.1f um2 of macros, %.2f %% of the core" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# ROUTER VIOLATIONS
# The router writes its report only when violations are left.
proc report_router_violations {stage file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  report_line $stage "router violations: $count"
}

# RUN TIME
proc report_run_time {stage start} {
  report_line $stage [format "run time: %d s" [expr {[clock seconds] - $start}]]
}
