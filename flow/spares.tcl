# Spare groups stand on a regular grid over the rows, clear of the macros, for metal-only changes
# after sign-off. Each group ties its inputs low through its own tie cell and leaves its outputs open.
# The gates are kept from repair with dont_touch. The flop stays free, because the tree builder
# stops on a dont_touch register.

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($spare_clearance * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc under_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc spare_group {group x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] ${group}_tie]
  set low [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells ${group}_tie]

  foreach {kind master} $::spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells ${group}_$kind]
    }
    incr ::spares
  }
  incr ::groups
}

# The nearest point within the core and clear of the macros, searched on squares of growing size.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  for {set ring 0} {$ring <= 40} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px >= [$core xMin] && $px < [$core xMax] && $py >= [$core yMin] && $py < [$core yMax] && ![under_macro $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error "no free point for a spare group within 40 um of ([expr {$x / $step}], [expr {$y / $step}])"
}

lassign $spare_grid columns rows
set groups 0
set spares 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    if {[under_macro $x $y]} continue
    spare_group spare_${row}_$column $x $y
  }
}

# GROUPS BY THE LOGIC
# Further groups stand around the middle of the ring node's cells and of each control unit's, where a
# metal-only change of a register or decoder looks for gates first.
foreach {unit pattern offsets} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr cells
    }
  }
  if {!$cells} {
    error "spare groups: no cell of $unit matches {$pattern}"
  }
  set centre_x [expr {$sum_x / $cells}]
  set centre_y [expr {$sum_y / $cells}]
  set index 0
  foreach offset $offsets {
    lassign $offset dx dy
    set x [expr {round(min(max($centre_x + $dx * $spare_unit_spacing * $dbu, [$core xMin]), [$core xMax] - 1))}]
    set y [expr {round(min(max($centre_y + $dy * $spare_unit_spacing * $dbu, [$core yMin]), [$core yMax] - 1))}]
    lassign [free_point $x $y] x y
    spare_group spare_${unit}_$index $x $y
    incr index
  }
  puts [format "spare groups by %s: %d around (%.1f, %.1f) um, the middle of %d cells" $unit $index \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $cells]
}
global_connect
puts "spare cells: $groups groups, $spares cells and $groups tie cells"
