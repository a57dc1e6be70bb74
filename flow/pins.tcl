# Each half of the feature buses sits over the column that stores or reduces it. The narrow stream
# signals and the clock sit in the middle of the centre, and the ring and scan ports go west.

proc macro_span {west_role east_role} {
  set west [[dict get $::macro_by_role $west_role] getBBox]
  set east [[dict get $::macro_by_role $east_role] getBBox]
  format "%.3f-%.3f" [expr {[$west xMin] / double($::dbu)}] [expr {[$east xMax] / double($::dbu)}]
}

proc bus_bits {bus first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# A grade that takes another layout's place in the NPU floorplan copies that layout's signal pins
# exactly, from the PINS section of its DEF, rather than placing its own.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  set source [open $::env(PIN_SOURCE_DEF)]
  set text [read $source]
  close $source
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_section
  set copied 0
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $pins_section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_SOURCE_DEF) is not a port of this design"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no pin in $::env(PIN_SOURCE_DEF)"
    }
  }
  puts "pins: $copied copied from $::env(PIN_SOURCE_DEF)"
  return
}

# A grade in an outline of its own keeps the release's pins in their order on each edge. On the
# north and south edges the slot macros' edges cut both floorplans into the same spans (west strip,
# slot, channel, slot, centre and so on), and the pins over a span move with its middle, by a whole
# number of 0.192 um, where the M5 and M7 tracks meet again, so that their spacing is kept. The west
# pins are spread over the shorter edge and set on their tracks in order.
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  set source [open $::env(PIN_ORDER_DEF)]
  set text [read $source]
  close $source
  regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_section

  # Spans between the slot macros' edges in both floorplans
  lassign [macro_size slot0_low] slot_width
  set slot_dbu [expr {round($slot_width * $dbu)}]
  set old_edges [list 0]
  foreach x [lsort -integer [lmap {entry x} [regexp -all -inline {\n\s*- \S+ fakeram7_256x256 \+ FIXED \( (\d+) \d+ \)} $text] { set x }]] {
    lappend old_edges $x [expr {$x + $slot_dbu}]
  }
  lappend old_edges $old_width
  set new_edges [list 0]
  foreach x [lsort -integer [lmap role {slot0_low slot1_low slot1_high slot0_high} { [[dict get $macro_by_role $role] getBBox] xMin }]] {
    lappend new_edges $x [expr {$x + $slot_dbu}]
  }
  lappend new_edges [[$block getDieArea] xMax]
  proc span_of {x edges} {
    for {set index 0} {$index < [llength $edges] - 2} {incr index} {
      if {$x < [lindex $edges [expr {$index + 1}]]} break
    }
    return $index
  }

  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set pins [regexp -all -inline $pattern $pins_section]

  # Each span's shift, the multiple of 0.192 um nearest its middle's move that keeps its pins inside
  # it, or where they are wider than the span, the nearest
  set common_pitch [expr {round(0.192 * $dbu)}]
  set span_pins {}
  foreach {entry name layer x0 y0 x1 y1 x y} $pins {
    if {$y + $y1 >= $old_height || $y + $y0 <= 0} {
      dict lappend span_pins [span_of $x $old_edges] $x
    }
  }
  set shifts {}
  dict for {span xs} $span_pins {
    lassign [lrange $old_edges $span [expr {$span + 1}]] old_from old_to
    lassign [lrange $new_edges $span [expr {$span + 1}]] new_from new_to
    set move [expr {($new_from + $new_to - $old_from - $old_to) / 2.0}]
    set best ""
    foreach steps [list [expr {floor($move / $common_pitch)}] [expr {ceil($move / $common_pitch)}]] {
      set shift [expr {int($steps) * $common_pitch}]
      set inside [expr {[tcl::mathfunc::min {*}$xs] + $shift >= $new_from && [tcl::mathfunc::max {*}$xs] + $shift <= $new_to}]
      if {$inside && ($best eq "" || abs($shift - $move) < abs($best - $move))} {
        set best $shift
      }
    }
    if {$best eq ""} {
      set best [expr {$common_pitch * round($move / $common_pitch)}]
    }
    dict set shifts $span $best
  }

  set west_pins {}
  set edge_order {}
  set moved 0
  foreach {entry name layer x0 y0 x1 y1 x y} $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_ORDER_DEF) is not a port of this design"
    }
    if {$y + $y1 >= $old_height} {
      set y [expr {[[$block getDieArea] yMax] + $y - $old_height}]
    } elseif {$y + $y0 > 0} {
      lappend west_pins [list $y $name $layer $x0 $y0 $x1 $y1 $x]
      continue
    }
    set old_x $x
    incr x [dict get $shifts [span_of $x $old_edges]]
    dict lappend edge_order [expr {$y > 0}] [list $old_x $x]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus PLACED
    incr moved
  }

  dict for {edge positions} $edge_order {
    if {[lmap pair [lsort -integer -index 0 $positions] { lindex $pair 1 }] ne [lsort -integer [lmap pair $positions { lindex $pair 1 }]]} {
      error "the pins of the [expr {$edge ? "north" : "south"} ] edge would change their order"
    }
  }

  # West edge, scaled between the corner clearances, less two M6 pitches that the tracks may take
  # up, and set on each layer's next free track
  set clearance [expr {round($pin_corner_clearance * $dbu)}]
  set new_height [[$block getDieArea] yMax]
  set west_pins [lsort -integer -index 0 $west_pins]
  set old_first [lindex $west_pins 0 0]
  set old_last [lindex $west_pins end 0]
  set scale [expr {double($new_height - 2 * $clearance - 256) / ($old_last - $old_first)}]
  set previous [expr {$clearance - 1}]
  set previous_on {}
  foreach pin_data $west_pins {
    lassign $pin_data y name layer x0 y0 x1 y1 x
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set wanted [expr {$clearance + ($y - $old_first) * $scale}]
    set least [expr {max($previous + 1, [dict exists $previous_on $layer] ? [dict get $previous_on $layer] + 2 * $pitch : 0)}]
    set track ""
    foreach candidate $tracks {
      if {$candidate >= $least && ($track eq "" || abs($candidate - $wanted) < abs($track - $wanted))} {
        set track $candidate
      }
      if {$candidate > $wanted && $candidate >= $least} break
    }
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$track + $y0}] [expr {$x + $x1}] [expr {$track + $y1}]
    $pin setPlacementStatus PLACED
    set previous $track
    dict set previous_on $layer $track
    incr moved
  }
  if {$previous + $clearance > $new_height} {
    error "the west pins end [expr {($previous - $new_height + $clearance) / double($dbu)}] um into the corner clearance"
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no pin in $::env(PIN_ORDER_DEF)"
    }
  }
  puts "pins: $moved placed in the order of $::env(PIN_ORDER_DEF)"
  dict for {span shift} $shifts {
    puts [format "pins over span %d moved %.3f um" $span [expr {$shift / double($dbu)}]]
  }
  return
}

set low_column [macro_span slot0_low slot1_low]
set high_column [macro_span slot1_high slot0_high]
set middle [format "%.3f-%.3f" [expr {$centre_middle - $middle_pin_span / 2.0}] [expr {$centre_middle + $middle_pin_span / 2.0}]]

# NORTH
set_io_pin_constraint -region top:$low_column -pin_names [bus_bits vox_feat 0 255] -group -order
set_io_pin_constraint -region top:$high_column -pin_names [bus_bits vox_feat 256 511] -group -order
set_io_pin_constraint -region top:$middle -pin_names [concat clk rst_n vox_valid vox_ready vox_last [bus_bits vox_coord 0 31]]

# SOUTH
set_io_pin_constraint -region bottom:$low_column -pin_names [bus_bits par_feat 0 255] -group -order
set_io_pin_constraint -region bottom:$high_column -pin_names [bus_bits par_feat 256 511] -group -order
set_io_pin_constraint -region bottom:$middle -pin_names [concat par_valid par_ready par_last [bus_bits par_coord 0 31] \
  [bus_bits par_mask 0 7] map_valid map_ready map_last [bus_bits map_data 0 31]]

# WEST
set_io_pin_constraint -region left:* -pin_names [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] \
  ring_out_valid [bus_bits ring_out_data 0 15] scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]

place_pins -hor_layers $west_layers -ver_layers $north_south_layers -corner_avoidance $pin_corner_clearance
