# FIND BY ROLE
# Patterns are matched against the RTL instance path, that is the name without the netlist's escapes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_by_role {}
foreach {role master pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro role $role: [llength $found] instances of $master match {$pattern}"
  }
  dict set macro_by_role $role [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [dict size $macro_by_role]} {
  error "the netlist has $macro_count macros, the floorplan places [dict size $macro_by_role]"
}

proc macro_size {role} {
  set master [[dict get $::macro_by_role $role] getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Macro pins lie on M4 tracks only if the macro's origin sits on the 48 nm grid of those tracks.
proc below_core_top {role} {
  lassign [macro_size $role] width height
  expr {floor(($::core_top - $height) / 0.048 + 1e-6) * 0.048}
}

# COLUMNS
# Each column's two slot macros face each other across its channel, so the west one is mirrored.
set macro_place {}
if {[info exists slot_banks]} {
  # Each bank pair faces across its own channel. The low column's pairs run east from the west
  # strip and the high column's end at the core's east edge.
  lassign [macro_size [lindex $slot_banks 0 0]] slot_width slot_height
  set slot_y [below_core_top [lindex $slot_banks 0 0]]
  set pair_width [expr {2 * $slot_width + $bank_channel}]
  set centre_west [expr {$core_left + $west_strip + 2 * $pair_width}]
  set centre_east [expr {$core_right - 2 * $pair_width}]
  set pair_x [list [expr {$core_left + $west_strip}] [expr {$core_left + $west_strip + $pair_width}] \
    $centre_east [expr {$centre_east + $pair_width}]]
  foreach pair $slot_banks x $pair_x {
    lassign $pair west east
    dict set macro_place $west [list $x $slot_y MY]
    dict set macro_place $east [list [expr {$x + $slot_width + $bank_channel}] $slot_y R0]
  }
} else {
  lassign [macro_size slot0_low] slot_width slot_height
  set low_west [expr {$core_left + $west_strip}]
  set low_east [expr {$low_west + $slot_width + $column_channel}]
  set high_east [expr {$core_right - $slot_width}]
  set high_west [expr {$high_east - $column_channel - $slot_width}]
  set slot_y [below_core_top slot0_low]
  dict set macro_place slot0_low  [list $low_west $slot_y MY]
  dict set macro_place slot1_low  [list $low_east $slot_y R0]
  dict set macro_place slot1_high [list $high_west $slot_y MY]
  dict set macro_place slot0_high [list $high_east $slot_y R0]
  set centre_west [expr {$low_east + $slot_width}]
  set centre_east $high_west
}

# OUTPUT BUFFERS AND MAP STORES
# The buffers stand on the south edge beside their columns with their pins toward them.
lassign [macro_size buffer_low] buffer_width buffer_height
lassign [macro_size map0] map_width map_height
lassign [macro_size record_low] record_width record_height
set buffer_low_x [expr {$centre_west + $buffer_gap}]
set buffer_high_x [expr {$centre_east - $buffer_gap - $buffer_width}]
dict set macro_place buffer_low  [list $buffer_low_x $core_bottom R0]
dict set macro_place buffer_high [list $buffer_high_x $core_bottom MY]

# Both key stores hang from the north edge in the middle of the centre, pins facing across the leaf channel.
lassign [macro_size key0] key_width key_height
set centre_middle [expr {($centre_west + $centre_east) / 2.0}]
set key_y [below_core_top key0]
set key0_x [expr {$centre_middle - $key_channel / 2.0 - $key_width}]
set key1_x [expr {$centre_middle + $key_channel / 2.0}]

# The record macros stand two M4 pitches clear of the macro below. Abutted, their supply stripes
# lie 0.048 um apart, and one pitch apart their M4 obstructions do, where 0.072 um is needed.
if {$map_stores eq "south"} {
  # The map stores abut the buffers' backs, and the record macros sit on top of the map stores.
  set map0_x [expr {$buffer_low_x + $buffer_width}]
  set map1_x [expr {$buffer_high_x - $map_width}]
  dict set macro_place map0        [list $map0_x $core_bottom MY]
  dict set macro_place map1        [list $map1_x $core_bottom R0]
  set record_y [expr {$core_bottom + $map_height + 0.096}]
  dict set macro_place record_low  [list $map0_x $record_y MY]
  dict set macro_place record_high [list [expr {$map1_x + $map_width - $record_width}] $record_y R0]
} else {
  # The map stores hang from the north edge against the key stores' backs, pins toward the columns,
  # and the record macros sit on top of the buffers at their backs, pins toward the middle.
  set map_y [below_core_top map0]
  dict set macro_place map0        [list [expr {$key0_x - $map_width}] $map_y R0]
  dict set macro_place map1        [list [expr {$key1_x + $key_width}] $map_y MY]
  set record_y [expr {$core_bottom + $buffer_height + 0.096}]
  dict set macro_place record_low  [list [expr {$buffer_low_x + $buffer_width - $record_width}] $record_y MY]
  dict set macro_place record_high [list $buffer_high_x $record_y R0]
}

# KEY STORES
dict set macro_place key0 [list $key0_x $key_y MY]
dict set macro_place key1 [list $key1_x $key_y R0]

# PLACE
dict for {role where} $macro_place {
  lassign $where x y orientation
  set inst [dict get $macro_by_role $role]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# LEGALITY
# Macros must lie in the core, overlap nothing, and keep either no gap or a tap-sized gap to the core edge.
set core_box [list $core_left $core_bottom $core_right $core_top]
set boxes {}
dict for {role inst} $macro_by_role {
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lassign $outline x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    error "macro $role lies outside the core"
  }
  foreach gap [list [expr {$x0 - $core_left}] [expr {$core_right - $x1}] [expr {$y0 - $core_bottom}] [expr {$core_top - $y1}]] {
    if {$gap > 0.27 && $gap < $edge_clearance} {
      error "macro $role stands [format %.2f $gap] um from the core edge"
    }
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      error "macros $role and $other overlap"
    }
  }
  lappend boxes $role $outline
  puts [format "macro %-12s %-40s %9.3f %9.3f %s" $role [$inst getName] $x0 $y0 [$inst getOrient]]
}

# HOLD BUFFER ROOM
# Every macro input needs a few hold buffers at every corner, so a band in front of the input pins is
# kept partly free at placement, sized for that many buffers beyond the halo.
dict for {role inst} $macro_by_role {
  set inputs 0
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
      set box [$iterm getBBox]
      lappend pin_x [expr {[$box xMin] / double($dbu)}]
      lappend pin_y [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
  }
  if {$inputs == 0} continue
  set span_bottom [tcl::mathfunc::min {*}$pin_y]
  set span_top [tcl::mathfunc::max {*}$pin_y]
  set needed [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area}]
  set depth [expr {$needed / (($span_top - $span_bottom) * (1.0 - $hold_band_density / 100.0))}]
  set box [$inst getBBox]
  set west_edge [expr {[$box xMin] / double($dbu)}]
  set east_edge [expr {[$box xMax] / double($dbu)}]
  if {abs([lindex $pin_x 0] - $west_edge) < 1.0} {
    set band [list [expr {$west_edge - $macro_halo - $depth}] $span_bottom [expr {$west_edge - $macro_halo}] $span_top]
  } else {
    set band [list [expr {$east_edge + $macro_halo}] $span_bottom [expr {$east_edge + $macro_halo + $depth}] $span_top]
  }
  create_blockage -region [lmap value $band {format %.3f $value}] -max_density $hold_band_density
  puts [format "hold band %-12s %3d inputs %5.2f um deep" $role $inputs $depth]
}
