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

lassign $spare_grid columns rows
set groups 0
set spares 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    if {[under_macro $x $y]} continue

    set group spare_${row}_$column
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells ${group}_tie]

    foreach {kind master} $spare_cells {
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
      incr spares
    }
    incr groups
  }
}
global_connect
puts "spare cells: $groups groups, $spares cells and $groups tie cells"
