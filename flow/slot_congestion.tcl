set stage_input $::env(CONGESTION_DATABASE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closing.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The routing stage's own global route of the clock tree stage's database, with its layer adjustment.
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set gcell_file $::env(CONGESTION_REPORT).gcells
global_route -allow_congestion -congestion_report_file $gcell_file
estimate_parasitics -global_routing

# REGIONS
# The slot macros of each column with their channels, from the macros' south edge to the core's top,
# and the band under them down to the core's bottom. The columns are the western and the eastern half
# of the slot macros.
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_256x256 fakeram_256x128}} {
    set box [$inst getBBox]
    lappend slots [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set slots [lsort -real -index 0 $slots]
set half [expr {[llength $slots] / 2}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set regions {}
foreach {name first last} [list low 0 [expr {$half - 1}] high $half [expr {[llength $slots] - 1}]] {
  set west [lindex $slots $first 0]
  set east [lindex $slots $last 2]
  set south [lindex $slots $first 1]
  lappend regions "${name}_column_slots" [list $west $south $east $core_top]
  lappend regions "${name}_column_band" [list $west $core_bottom $east $south]
}

# GCELLS AT OR ABOVE CAPACITY
# The router lists each gcell edge whose use reaches its adjusted capacity, with both figures.
set source [open $gcell_file]
set text [read $source]
close $source
set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
set listed [regexp -all {violation type:} $text]
if {$listed != [llength $edges] / 7} {
  error "$gcell_file lists $listed gcell edges, of which [expr {[llength $edges] / 7}] were read"
}
set report [open $::env(CONGESTION_REPORT) w]
puts $report [format "%-18s %-30s %7s %9s  %s" region box edges fullest where]
foreach {name box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set count 0
  set fullest 0.0
  set where "-"
  foreach {all capacity usage x0 y0 x1 y1} $edges {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} continue
    incr count
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 1000.0}]
    if {$share > $fullest} {
      set fullest $share
      set where [format "(%.1f, %.1f) %d of %d tracks" $x $y $usage $capacity]
    }
  }
  set fullest [expr {$count ? [format "%.0f%%" $fullest] : "below 100%"}]
  puts $report [format "%-18s %-30s %7d %9s  %s" $name [format "%.2f %.2f %.2f %.2f" {*}$box] $count $fullest $where]
}
puts $report "gcell edges at or above their adjusted capacity in the whole die: [expr {[llength $edges] / 7}]"
close $report
