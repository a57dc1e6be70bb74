
proc clock_arrival {pin} {
  get_property [get_pins [string map {\\ {}} $pin]] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {inst box} {
  set own [$inst getBBox]
  expr {(abs([$own xMin] - [$box xMin]) + abs([$own yMin] - [$box yMin])) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The nets above a sink's net, lowest first, up to a clock gate or the root buffer. Only nets driven
# within reach of the sink serve, because a long wire on an upper net slows every register below it.
proc nets_above {net box} {
  set nets {}
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set upper [driver_of $net]
    if {$upper eq "" || [llength [$net getBTerms]]} break
    if {[distance $upper $box] <= $::clock_tap_reach} {
      lappend nets $net
    }
  }
  return $nets
}

estimate_parasitics -placement

# MACROS
# A macro that registers write is clocked ahead of them by about its hold time, from a higher net of
# the register tree through a buffer of its own, so that data to its inputs need no hold buffers and
# its read data leave earlier. The key stores stay at the leaves, because their address paths have the
# least setup slack in the block.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set early_macros {}
foreach {role master pattern} $macro_roles {
  if {$role ni $early_macro_roles} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend early_macros $role $inst [clock_arrival [$inst getName]/clk]
    }
  }
}

foreach {role macro leaf_arrival} $early_macros {
  set clock_pin [$macro findITerm clk]
  set target [expr {$leaf_arrival - $macro_clock_advance}]
  set pin_box [$clock_pin getBBox]
  set leaf_net [$clock_pin getNet]
  set candidates [nets_above $leaf_net $pin_box]
  if {![llength $candidates]} {
    puts "macro clock $role: no net above its leaf within reach, left at the leaf"
    continue
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_$role]
  set output [odb::dbNet_create $block macro_clock_${role}_out]
  $output setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Each step up the tree is tried with the buffer's real wire, until the macro is early enough.
  # Where none is, the earliest stays.
  set input [$buffer findITerm A]
  set best ""
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [$macro getName]/clk]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
    if {$arrival <= $target + $macro_clock_tolerance} break
  }

  # Where a grade bounds the overshoot and the step that serves lands further ahead of the aim, the
  # macro goes back to its leaf, which disturbs the tree least.
  if {[info exists macro_clock_overshoot] && $best_arrival < $target - $macro_clock_overshoot} {
    $input disconnect
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $clock_pin connect $leaf_net
    estimate_parasitics -placement
    puts [format "macro clock %s: left at its leaf, since the step that serves lands at %.1f ps against an aim of %.1f" \
      $role $best_arrival $target]
    continue
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  puts [format "macro clock %s: %.1f ps at slow against %.1f at its leaf, from %s" $role $best_arrival $leaf_arrival [$best getName]]
}

# KEY STORES
# The key stores take their address from the leaves' refill counts over the longest paths in the
# block, so each is clocked a few buffers after its leaf, where its read data still have room.
foreach {role master pattern} $macro_roles {
  if {$role ni $late_macro_roles} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set macro $inst
    }
  }
  set clock_pin [$macro findITerm clk]
  set leaf [$clock_pin getNet]
  set leaf_arrival [clock_arrival [$macro getName]/clk]
  set pin_box [$clock_pin getBBox]
  set input $leaf
  for {set stage 1} {$stage <= $late_macro_buffers} {incr stage} {
    set name [expr {$stage == $late_macro_buffers ? "macro_clock_$role" : "macro_clock_${role}_$stage"}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $clock_pin disconnect
  $clock_pin connect $input
  estimate_parasitics -placement
  puts [format "macro clock %s: %.1f ps at slow against %.1f at its leaf, from %s" $role \
    [clock_arrival [$macro getName]/clk] $leaf_arrival [$leaf getName]]
}

global_connect
detailed_placement
