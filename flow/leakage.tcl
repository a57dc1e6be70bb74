set stage_input $::env(LEAKAGE_DATABASE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# LEAKAGE BY THRESHOLD FLAVOUR
# Leakage needs no activity, so each instance's own figure is summed at each corner. The memories'
# views are typical only and are counted apart.
proc flavour {master} {
  if {[string match fakeram* $master]} { return macro }
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} { return fill }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return [dict get {SL SLVT L LVT R RVT} $vt] }
  error "no threshold flavour for $master"
}

set report [open $::env(LEAKAGE_REPORT) w]
puts $report [join {corner flavour cells leakage_uw} \t]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set cells [dict create LVT 0 RVT 0 SLVT 0 fill 0 macro 0]
  set leakage [dict create LVT 0.0 RVT 0.0 SLVT 0.0 fill 0.0 macro 0.0]
  foreach inst [get_cells *] {
    set class [flavour [get_property $inst ref_name]]
    dict incr cells $class
    dict set leakage $class [expr {[dict get $leakage $class] + [lindex [sta::instance_power $inst $scene] 2] * 1e6}]
  }
  foreach class {LVT RVT SLVT fill macro} {
    puts $report [join [list $corner $class [dict get $cells $class] [format %.3f [dict get $leakage $class]]] \t]
  }
}
close $report
