# THRESHOLD RECOVERY
# Repair leaves LVT and SLVT logic on paths that no longer need it. Each such logic cell, the one
# with the most setup slack first, goes to its RVT twin, which has the same footprint and pins, and
# stays there if every path through it keeps the recovery margin at SS; otherwise it goes back.
# Clock tree cells, clock gates, registers, port buffers, the scan enable's tree, spare groups and
# cells kept by name are left as they are. Hold only improves, since an RVT cell is slower.
proc rvt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc worst_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$vt_recovery_margin ne ""} {
  set recovery_start [clock seconds]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    if {[regexp {^(clkbuf|clkload|macro_clock|gate_clock|input|output|spare|scan_lockup|scan_enable)} $name]} continue
    if {[string match ICG* [$master getName]] || [rvt_twin [$master getName]] eq ""} continue
    set slack [worst_output_slack $inst]
    if {$slack ne "" && $slack > $vt_recovery_margin} {
      lappend candidates [list $inst $slack]
    }
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst
    set master [$inst getMaster]
    $inst swapMaster [rvt_twin [$master getName]]
    set slack [worst_output_slack $inst]
    if {$slack eq "" || $slack < $vt_recovery_margin} {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "threshold recovery: %d of %d LVT and SLVT logic cells to RVT at a margin of %s ps, %d kept, %d s" \
    $swapped [llength $candidates] $vt_recovery_margin $kept [expr {[clock seconds] - $recovery_start}]]
}
