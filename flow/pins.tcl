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
