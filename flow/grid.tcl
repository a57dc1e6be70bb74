# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps come in VDD and VSS pairs spread evenly over each pitch. Offsets in the settings are die
# positions of VDD strap centres, and the strap offset counts from the core edge to the first centre.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set core_start [expr {$direction eq "VERTICAL" ? $core_left : $core_bottom}]
  set first_centre [expr {fmod($offset - $core_start + 100 * $pitch, $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset [format %.3f $first_centre] -starts_with POWER
}

# MACRO MIDDLE STRAPS
# Sign-off draws a macro's supply current from the middle of its M4 stripes. The record macros draw as
# much as the feature macros on a sixth of the area, and the run along their stripes to the nearest
# M5 strap set the block's worst drop. So each net whose nearest core strap lies farther than the
# reach from such a macro's middle gets a strap there, running the core's height like the core's.
# The grid generator drops a strap that comes nearer than the strap gap to one of another command,
# so a strap stands alone on the free track nearest the middle, or where both nets need one, the two
# stand as a pair at the middle of the gap between two core straps.
lassign [lrange [lsearch -inline -exact -index 0 [lmap {layer width pitch offset} $grid_straps { list $layer $width $pitch $offset }] M5] 1 3] \
  m5_width m5_pitch m5_offset
set m5_half [expr {$m5_pitch / 2.0}]
proc core_strap_net {centre} {
  expr {round(($centre - $::m5_offset) / $::m5_half) % 2 == 0 ? "VDD" : "VSS"}
}
proc on_track {x} {
  expr {$::m5_offset + $::m5_track_pitch * round(($x - $::m5_offset) / $::m5_track_pitch)}
}

foreach role $centre_strap_roles {
  set box [[dict get $macro_by_role $role] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set below [expr {$m5_offset + $m5_half * floor(($middle - $m5_offset) / $m5_half)}]
  set above [expr {$below + $m5_half}]
  set needed {}
  foreach net {VSS VDD} {
    set nearest [expr {[core_strap_net $below] eq $net ? $middle - $below : $above - $middle}]
    if {$nearest > $centre_strap_reach} {
      lappend needed $net
    }
  }

  # Over a macro with dense straps the gap at its middle gets none of them, so both nets stand there
  # as a pair. A lone middle strap took the dense strap of the other net out of that gap.
  if {[info exists dense_strap_roles] && $role in $dense_strap_roles} {
    set needed {VSS VDD}
  }

  if {[llength $needed] == 2} {
    # The VSS strap takes the place of the pair nearer the middle, where run 16 found the larger drop.
    set gap_middle [expr {($below + $above) / 2.0}]
    set near [on_track [expr {$gap_middle + ($middle < $gap_middle ? -1 : 1) * $centre_strap_distance / 2.0}]]
    set far [expr {$near + ($near < $gap_middle ? 1 : -1) * $centre_strap_distance}]
    set first [expr {min($near, $far)}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [format %.3f [expr {$centre_strap_distance - $m5_width}]] \
      -pitch $m5_pitch -offset [format %.3f [expr {$first - $core_left}]] -number_of_straps 1 \
      -starts_with [expr {$near == $first ? "GROUND" : "POWER"}]
    puts [format "M5 strap pair over the middle of %s (%.3f um): VSS at %.3f, VDD at %.3f um" $role $middle $near $far]
  } elseif {[llength $needed] == 1} {
    set net [lindex $needed 0]
    set best ""
    foreach side {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set track [expr {[on_track $middle] + $side * $m5_track_pitch}]
      if {$track - $below >= $centre_strap_gap - 1e-6 && $above - $track >= $centre_strap_gap - 1e-6} {
        set best $track
        break
      }
    }
    if {$best eq ""} {
      error "no free M5 track for a $net strap over the middle of macro $role"
    }
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [format %.3f [expr {$best - $core_left}]] \
      -number_of_straps 1 -nets $net
    puts [format "M5 %s strap over the middle of %s (%.3f um) at %.3f um, %.3f um from it" $net $role $middle $best [expr {abs($best - $middle)}]]
  }
}

# DENSE STRAPS
# Over these macros every gap between two core straps gets one more strap, of the net that alternates
# with its neighbours. Each net's straps over the macro then come in pairs 0.672 um apart, twice as
# many, and its stripes reach a strap of either net within 0.34 um. A macro that also has middle
# straps keeps them alone in the gap over its middle.
if {[info exists dense_strap_roles]} {
  foreach role $dense_strap_roles {
    set box [[dict get $macro_by_role $role] getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    set middle [expr {($west + $east) / 2.0}]
    set first [expr {$m5_offset + $m5_half * ceil(($west - $m5_offset) / $m5_half)}]
    set count 0
    for {set strap $first} {$strap + $m5_half <= $east + 1e-6} {set strap [expr {$strap + $m5_half}]} {
      if {$role in $centre_strap_roles && $middle >= $strap && $middle < $strap + $m5_half} {
        continue
      }
      set centre [on_track [expr {$strap + $m5_half / 2.0}]]
      set net [expr {[core_strap_net $strap] eq "VDD" ? "VSS" : "VDD"}]
      add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [format %.3f [expr {$centre - $core_left}]] \
        -number_of_straps 1 -nets $net
      incr count
    }
    puts [format "M5 dense straps over %s (%.3f to %.3f um): %d" $role $west $east $count]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
  set pitch [dict get $grid_cut_pitch $upper]
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
}

# MACROS
# The memories' supply pins are M4 stripes across their whole area, picked up by the M5 straps above.
set macro_masters [lsort -unique [lmap {role master pattern} $macro_roles { set master }]]
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# BUMP FEED POINTS
# A bump feeds the block only if its whole landing lies in the die. Sign-off takes the feed points on
# the bump's own M9 straps under its landing, four along each strap.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
lassign $bump_first bump_x0 bump_y0
set half_landing [expr {$bump_landing / 2.0}]
set feed_points {VDD {} VSS {}}
for {set column 0} {$bump_x0 + $column * $bump_pitch + $half_landing <= $die_width} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch + $half_landing <= $die_height} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) > $half_landing} continue
        foreach step {-6 -2 2 6} {
          dict lappend feed_points $net [list $strap_x [expr {$y + $step}]]
        }
      }
    }
  }
}

set toml [open $build_dir/power_sources.toml w]
puts $toml "# Generated by flow/grid.tcl from the bump sites and the M9 straps of this floorplan; regenerate, never edit."
puts $toml [format "# Die %.3f x %.3f um." $die_width $die_height]
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
  if {![llength [dict get $feed_points $net]]} {
    error "no bump feeds $net"
  }
  set vsrc [open $build_dir/$net.vsrc w]
  puts $toml "$net = \["
  foreach point [dict get $feed_points $net] {
    lassign $point x y
    puts $toml [format {  ["M9", %.3f, %.3f],} $x $y]
    puts $vsrc [format "%.3f, %.3f, 0.2, %.2f" $x $y [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
  }
  puts $toml "\]"
  close $vsrc
  puts "$net fed by [expr {[llength [dict get $feed_points $net]] / 4}] strap crossings under its bumps"
}
close $toml

# Sign-off reads the committed copy, so the flow stops when that differs from this grid's.
set committed $::env(POWER_SOURCES)
set built [open $build_dir/power_sources.toml]
set reference [open $committed]
set same [expr {[read $built] eq [read $reference]}]
close $built
close $reference
if {!$same} {
  error "$committed differs from the bump feed points of this grid in $build_dir/power_sources.toml; copy that file in with make power-sources"
}
