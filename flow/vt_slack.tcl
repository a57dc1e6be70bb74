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

# CELL KINDS
proc cell_kind {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(FILLER|TAPCELL)} $master_name]} { return fill }
  if {[regexp {^(clkbuf|clkload|macro_clock)} $name]} { return clock_tree }
  if {[string match ICG* $master_name]} { return clock_gate }
  if {[string match spare* $name]} { return spare }
  if {[$master isSequential]} { return register }
  if {[regexp {^hold[0-9]} $name]} { return hold }
  if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
  return logic
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  error "no threshold flavour for $master_name"
}

set kinds {register clock_tree clock_gate hold port_buffer spare logic}
set kind_labels {register registers clock_tree "clock tree" clock_gate "clock gates" hold "hold cells"
  port_buffer "port buffers" spare spares logic logic}

set cells {}
set kind [dict create]
foreach inst [$block getInsts] {
  set cell_kind [cell_kind $inst]
  if {$cell_kind in {fill macro}} continue
  lappend cells $inst
  dict set kind $inst $cell_kind
}
if {![llength $cells]} {
  error "$database holds no standard cells"
}

# UNITS
# A cell with a hierarchical name belongs to its first level, or to its second where that is a
# submodule of at least 50 named cells. The flow's own clock tree, scan structures and spares are
# counted apart. Synthesized gates and repair buffers have flat names, so each takes the unit of the
# nearest named cell that it drives through other such cells, or else of the nearest that drives it.
# What neither reaches counts as top.
set submodule_least 50
set fixed_units {{^(clkbuf|clkload|macro_clock)} "clock tree" {^scan_(enable|lockup)} scan {^spare} spares}

proc name_levels {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return {}
  }
  set first [lindex $parts 0]
  if {[llength $parts] > 2 && [regexp {^[ug]_} [lindex $parts 1]]} {
    regsub {\[[0-9]+\]$} [lindex $parts 1] {} second
    return [list $first $first.$second]
  }
  return [list $first $first]
}

set submodule_cells [dict create]
foreach inst $cells {
  set levels [name_levels [$inst getName]]
  if {[llength $levels]} {
    dict incr submodule_cells [lindex $levels 1]
  }
}

set unit [dict create]
set queue {}
foreach inst $cells {
  set name [$inst getName]
  set levels [name_levels $name]
  if {[llength $levels]} {
    lassign $levels first second
    dict set unit $inst [expr {[dict get $submodule_cells $second] >= $submodule_least ? $second : $first}]
    lappend queue $inst
    continue
  }
  foreach {pattern label} $fixed_units {
    if {[regexp $pattern $name]} {
      dict set unit $inst $label
      break
    }
  }
}
set named [llength $queue]

# Toward the drivers first, then toward the loads from every cell placed so far.
set net_drivers [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![dict exists $net_drivers $net]} {
      dict set net_drivers $net [lmap driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        $driver getInst
      }]
    }
    foreach driver [dict get $net_drivers $net] {
      if {[dict exists $kind $driver] && ![dict exists $unit $driver]} {
        dict set unit $driver [dict get $unit $inst]
        lappend queue $driver
      }
    }
  }
}
set from_loads [expr {[llength $queue] - $named}]

set forward_start [llength $queue]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $kind $load_inst] && ![dict exists $unit $load_inst]} {
        dict set unit $load_inst [dict get $unit $inst]
        lappend queue $load_inst
      }
    }
  }
}
set from_drivers [expr {[llength $queue] - $forward_start}]

set at_top 0
foreach inst $cells {
  if {![dict exists $unit $inst]} {
    dict set unit $inst top
    incr at_top
  }
}

# SETUP SLACK AT SS
# A cell's slack is the worst over its pins, so a register counts the paths into and out of it, a
# clock gate its enable and a clock buffer the paths of the registers below it.
proc worst_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_bin {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  foreach {limit label} {0 "< 0" 20 0-20 40 20-40 80 40-80 160 80-160} {
    if {$slack < $limit} {
      return $label
    }
  }
  return "> 160"
}
set bins {"< 0" 0-20 20-40 40-80 80-160 "> 160" "no path"}

set slvt_cells {}
set slack [dict create]
foreach inst $cells {
  if {[flavour [[$inst getMaster] getName]] ne "SLVT"} continue
  lappend slvt_cells $inst
  dict set slack $inst [worst_slack $inst]
}
if {[llength $slvt_cells] && ![llength [lsearch -all -not -exact [dict values $slack] ""]]} {
  error "no SLVT cell of $database lies on a timed path at SS"
}

# LEAKAGE
set leakage [dict create]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach inst $cells {
    dict set leakage $inst $corner [expr {[lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2] * 1e6}]
  }
}
set macro_leakage [dict create slow 0.0 fast 0.0]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set macro_leakage $corner [expr {[dict get $macro_leakage $corner] + \
      [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2] * 1e6}]
  }
}
if {[tcl::mathop::+ {*}[lmap inst $cells { dict get $leakage $inst slow }]] <= 0.0} {
  error "no leakage read for the standard cells of $database"
}

# RECOVERY CANDIDATES LEFT
# The twin is tried on the database in memory, one cell at a time, and the cell goes back at once.
# The database is never written.
set margin $vt_recovery_margin

proc rvt_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc slack_as_rvt {inst} {
  set master [$inst getMaster]
  set twin [rvt_twin [$master getName]]
  if {$twin eq ""} {
    return "no twin"
  }
  $inst swapMaster $twin
  set slack [worst_slack $inst]
  $inst swapMaster $master
  if {$slack eq ""} {
    return "no path"
  }
  return [format %.1f $slack]
}

# The same cells that flow/vt_recovery.tcl passes over.
proc kept_by_recovery {inst} {
  expr {[$inst isDoNotTouch] ||
    [regexp {^(clkbuf|clkload|macro_clock|gate_clock|input|output|spare|scan_lockup|scan_enable)} [$inst getName]]}
}

set logic_by_slack [lsort -real -decreasing -index 1 [lmap inst $slvt_cells {
  if {[dict get $kind $inst] ne "logic" || [dict get $slack $inst] eq ""} continue
  list $inst [dict get $slack $inst]
}]]

set most_slack {}
foreach entry [lrange $logic_by_slack 0 19] {
  lassign $entry inst cell_slack
  lappend most_slack [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [dict get $unit $inst] \
    [format %.1f $cell_slack] [slack_as_rvt $inst]]
}

set above_margin 0
set kept_by_name 0
set short_as_rvt 0
set movable 0
set movable_units [dict create]
if {$margin ne ""} {
  foreach entry $logic_by_slack {
    lassign $entry inst cell_slack
    if {$cell_slack <= $margin} break
    if {[rvt_twin [[$inst getMaster] getName]] eq ""} continue
    incr above_margin
    if {[kept_by_recovery $inst]} {
      incr kept_by_name
      continue
    }
    set rvt_slack [slack_as_rvt $inst]
    if {[string is double -strict $rvt_slack] && $rvt_slack < $margin} {
      incr short_as_rvt
    } else {
      incr movable
      dict incr movable_units [dict get $unit $inst]
    }
  }
}

# TABLES
# Text columns come first and are aligned left, figures right.
proc write_table {channel headings rows {text_columns 1}} {
  set widths [lmap heading $headings { string length $heading }]
  foreach row $rows {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  foreach row [linsert $rows 0 $headings] {
    set fields {}
    set column 0
    foreach field $row width $widths {
      lappend fields [format [expr {[incr column] <= $text_columns ? "%-${width}s" : "%${width}s"}] $field]
    }
    puts $channel "  [join $fields {  }]"
  }
}

proc bin_rows {groups labels cells group_of slack bins} {
  set counts [dict create]
  foreach inst $cells {
    set bin [slack_bin [dict get $slack $inst]]
    dict incr counts [list [dict get $group_of $inst] $bin]
    dict incr counts [list total $bin]
  }
  set rows {}
  foreach group [concat $groups total] {
    set row [list [expr {$group eq "total" ? "total" : [dict get $labels $group]}]]
    set sum 0
    foreach bin $bins {
      set count [expr {[dict exists $counts [list $group $bin]] ? [dict get $counts [list $group $bin]] : 0}]
      lappend row $count
      incr sum $count
    }
    if {$sum} {
      lappend rows [lappend row $sum]
    }
  }
  return $rows
}

proc leakage_rows {groups labels cells group_of leakage} {
  set sums [dict create]
  foreach inst $cells {
    set group [dict get $group_of $inst]
    set vt [flavour [[$inst getMaster] getName]]
    foreach key [list $group total] {
      dict incr sums [list $key cells]
      dict incr sums [list $key $vt cells]
      foreach {column corner} [list $vt slow all slow fast fast] {
        set previous [expr {[dict exists $sums [list $key $column]] ? [dict get $sums [list $key $column]] : 0.0}]
        dict set sums [list $key $column] [expr {$previous + [dict get $leakage $inst $corner]}]
      }
    }
  }
  set rows {}
  foreach group [concat $groups total] {
    if {![dict exists $sums [list $group cells]]} continue
    set row [list [expr {$group eq "total" ? "total" : [dict get $labels $group]}] [dict get $sums [list $group cells]]]
    lappend row [expr {[dict exists $sums [list $group SLVT cells]] ? [dict get $sums [list $group SLVT cells]] : 0}]
    foreach column {LVT RVT SLVT all fast} {
      lappend row [format %.2f [expr {[dict exists $sums [list $group $column]] ? [dict get $sums [list $group $column]] : 0.0}]]
    }
    lappend rows $row
  }
  return $rows
}

# Units by their SLVT cells for the slack table, by their leakage at SS for the leakage table.
set unit_slvt [dict create]
set unit_leakage [dict create]
foreach inst $cells {
  set name [dict get $unit $inst]
  dict incr unit_slvt $name 0
  if {[dict exists $slack $inst]} {
    dict incr unit_slvt $name
  }
  set previous [expr {[dict exists $unit_leakage $name] ? [dict get $unit_leakage $name] : 0.0}]
  dict set unit_leakage $name [expr {$previous + [dict get $leakage $inst slow]}]
}
set units_by_slvt [dict keys [lsort -stride 2 -index 1 -integer -decreasing $unit_slvt]]
set units_by_leakage [dict keys [lsort -stride 2 -index 1 -real -decreasing $unit_leakage]]
set unit_labels [dict create]
foreach name [dict keys $unit_slvt] {
  dict set unit_labels $name $name
}

# REPORT
set report [open $::env(ANALYSIS_REPORT) w]
puts $report "SLVT cells and leakage of $database"
puts $report "setup slack at SS on extracted parasitics, constraints $::env(SDC_FLOW), recovery margin [expr {$margin eq "" ? "none" : "$margin ps"}]"
puts $report [format "standard cells %d, SLVT %d (%.1f %%), macros %d" [llength $cells] [llength $slvt_cells] \
  [expr {100.0 * [llength $slvt_cells] / [llength $cells]}] $macros]
puts $report "units: $named cells by name, $from_loads by the cells they drive, $from_drivers by their drivers, $at_top at top"

puts $report "\nSLVT CELLS BY KIND AND SETUP SLACK AT SS (ps)"
write_table $report [concat kind $bins total] [bin_rows $kinds $kind_labels $slvt_cells $kind $slack $bins]

puts $report "\nSLVT CELLS BY UNIT AND SETUP SLACK AT SS (ps)"
write_table $report [concat unit $bins total] [bin_rows $units_by_slvt $unit_labels $slvt_cells $unit $slack $bins]

puts $report "\nSLVT LOGIC CELLS WITH THE MOST SETUP SLACK"
write_table $report {cell master unit "slack (ps)" "as RVT (ps)"} $most_slack 3

puts $report "\nSLVT LOGIC CELLS ABOVE THE RECOVERY MARGIN"
if {$margin eq ""} {
  puts $report "  threshold recovery does not run in this grade"
} else {
  write_table $report {cells count} [list \
    [list "with an RVT twin and more than $margin ps" $above_margin] \
    [list "left out of recovery by name or dont_touch" $kept_by_name] \
    [list "under $margin ps as RVT" $short_as_rvt] \
    [list "$margin ps or more as RVT" $movable]]
  puts $report "  recovery judged each cell on the global routes, before hold repair and detailed routing"
  if {$movable} {
    set by_unit [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $movable_units] { string cat "$name $count" }]
    puts $report "  $margin ps or more as RVT, by unit: [join $by_unit {, }]"
  }
}

puts $report "\nLEAKAGE BY THRESHOLD FLAVOUR (uW)"
set flavour_of [dict create]
foreach inst $cells {
  dict set flavour_of $inst [flavour [[$inst getMaster] getName]]
}
set rows [leakage_rows {LVT RVT SLVT} {LVT LVT RVT RVT SLVT SLVT} $cells $flavour_of $leakage]
set rows [lmap row $rows { list [lindex $row 0] [lindex $row 1] [lindex $row 6] [lindex $row 7] }]
lappend rows [list "macros, typical only" $macros [format %.2f [dict get $macro_leakage slow]] [format %.2f [dict get $macro_leakage fast]]]
write_table $report {flavour cells SS FF} $rows

set leakage_headings {cells "SLVT cells" "LVT SS" "RVT SS" "SLVT SS" "total SS" "total FF"}
puts $report "\nLEAKAGE BY KIND (uW)"
write_table $report [concat kind $leakage_headings] [leakage_rows $kinds $kind_labels $cells $kind $leakage]

puts $report "\nLEAKAGE BY UNIT (uW)"
write_table $report [concat unit $leakage_headings] [leakage_rows $units_by_leakage $unit_labels $cells $unit $leakage]
close $report
