source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $report_dir/2_floorplan.rpt

# OUTLINE
# The core holds the scan-swapped cells and the macros at the target utilisation, so each plain flop
# is counted at its scan twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_twin [$master getName]] ne ""} {
    set master [[ord::get_db] findMaster [scan_twin [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilisation}]

# With the die aspect fixed, (a h - 2 m)(h - 2 m) = core area gives the die height h.
set a $aspect_ratio
set m $core_margin
set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set rows [expr {round(($die_height - 2 * $m) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $m}]
set die_width [expr {$aspect_ratio * $die_height}]

# The outline was frozen with the RTL, so a later netlist keeps it and the utilisation moves instead.
if {[llength $frozen_die]} {
  puts [format "outline for %.0f%%: die %.3f x %.3f um; frozen die used" [expr {100 * $target_utilisation}] $die_width $die_height]
  lassign $frozen_die die_width die_height
  set rows [expr {round(($die_height - 2 * $m) / $row_height)}]
}
set sites [expr {int(($die_width - 2 * $m) / $site_width + 1e-6)}]
set core_left $m
set core_bottom $m
set core_right [expr {$m + $sites * $site_width}]
set core_top [expr {$m + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [lmap value [list $core_left $core_bottom $core_right $core_top] {format %.3f $value}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilisation %.2f %%" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
source [file join [file dirname [info script]] macros.tcl]

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN SWAP
source [file join [file dirname [info script]] scan.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# POWER GRID
source [file join [file dirname [info script]] grid.tcl]

# REPORTS
report_utilisation 2_floorplan
report_setup 2_floorplan
save_stage 2_floorplan
