set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$::env(BUILD_DIR)/2_place.odb"}]
set first_floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$::env(BUILD_DIR)/2_floorplan.def"}]
set stage_input $placed
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc rule {name passed detail} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc rect_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_of {object} {
  rect_of [$object getBBox]
}

# TARGETS
set required_utilisation 53.0
set utilisation_tolerance 0.5
set required_aspect 3.0
set tap_gap 14.0
set flush_gap 0.3
set legal_orientations {R0 MY}
set required_chains 8
set top_signal_layer M7
set required_macros 12
set slot_masters {fakeram7_256x256 fakeram_256x128}

# Release 3.0's outline is derived from its die area, which sets its utilisation instead of 53%.
# Releases 3.2 and 4.0 keep that outline with their own cells, and 4.0 stores the slots in 16 macros.
set grade_utilisation {1g2_compact 64.0 1g2_slot128 64.5 1g2_margin 64.0}
if {[dict exists $grade_utilisation $::env(GRADE)]} {
  set required_utilisation [dict get $grade_utilisation $::env(GRADE)]
}
set grade_macros {1g2_slot128 16}
if {[dict exists $grade_macros $::env(GRADE)]} {
  set required_macros [dict get $grade_macros $::env(GRADE)]
}

# SETTINGS
rule settings_utilisation [expr {abs($::target_utilisation * 100 - $required_utilisation) < 1e-6}] "floorplan target $::target_utilisation"
rule settings_chains [expr {$::scan_chains == $required_chains}] "$::scan_chains chains"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {kind range} [list signal $::signal_layers clock $::clock_layers] {
  lassign [split $range -] lowest highest
  rule settings_${kind}_layers [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level && [[$tech findLayer $lowest] getRoutingLevel] >= 1}] $range
}
rule design_routing_layer [expr {[$block getMaxRoutingLayer] <= $top_level}] "highest routing level [$block getMaxRoutingLayer]"

# OUTLINE
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
rule outline_aspect [expr {abs($aspect - $required_aspect) < 0.01}] [format "%.3f x %.3f um, %.3f to 1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# FIRST FLOORPLAN UTILISATION
# The components of the first floorplan, taps left out, over its core, which placement keeps.
set area 0.0
set in_components 0
set def [open $first_floorplan]
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "unknown master $master_name in $first_floorplan"
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $def
set utilisation [expr {100 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
rule first_utilisation [expr {abs($utilisation - $required_utilisation) <= $utilisation_tolerance}] [format "%.2f %%" $utilisation]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
rule macro_count [expr {[llength $macros] == $required_macros}] "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  rule macro_orientation [expr {[$inst getOrient] in $legal_orientations}] "$name [$inst getOrient]"
  set gaps [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]]
  set legal 1
  foreach gap $gaps {
    if {$gap < -1e-6 || ($gap > $flush_gap && $gap < $tap_gap)} {
      set legal 0
    }
  }
  rule macro_core_gap $legal "$name [lmap gap $gaps { format %.2f $gap }]"
  dict set boxes $name $box
}

# Two macros side by side either abut or leave a gap that rows with taps can use.
foreach {name box} $boxes {
  lassign $box ax0 ay0 ax1 ay1
  foreach {other other_box} $boxes {
    if {[string compare $name $other] >= 0} continue
    lassign $other_box bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      rule macro_overlap 0 "$name and $other"
    } elseif {$gap_y < 0 && $gap_x > $flush_gap && $gap_x < $tap_gap} {
      rule macro_gap 0 [format "%s and %s %.2f um apart in x" $name $other $gap_x]
    } elseif {$gap_x < 0 && $gap_y > $flush_gap && $gap_y < $tap_gap} {
      rule macro_gap 0 [format "%s and %s %.2f um apart in y" $name $other $gap_y]
    }
  }
}

# KEEP-OUTS
# No cell within the halo of a macro, and the bands kept for hold buffers in the first floorplan
# no fuller than their limit.
set bands {}
set def [open $first_floorplan]
while {[gets $def line] >= 0} {
  if {[regexp {PLACEMENT \+ PARTIAL ([0-9.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> limit x0 y0 x1 y1]} {
    lappend bands [list $limit [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
}
close $def
rule hold_bands [expr {[llength $bands] == [llength $macros]}] "[llength $bands] bands for [llength $macros] macros"
set band_area [lrepeat [llength $bands] 0.0]
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach {name box} $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 + $::macro_halo - 1e-6 && $x1 > $mx0 - $::macro_halo + 1e-6 && $y0 < $my1 + $::macro_halo - 1e-6 && $y1 > $my0 - $::macro_halo + 1e-6} {
      lappend in_halo [$inst getName]
    }
  }
  set index 0
  foreach band $bands {
    lassign $band limit bx0 by0 bx1 by1
    set overlap [expr {max(0.0, min($x1, $bx1) - max($x0, $bx0)) * max(0.0, min($y1, $by1) - max($y0, $by0))}]
    lset band_area $index [expr {[lindex $band_area $index] + $overlap}]
    incr index
  }
}
rule macro_halo [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells in a halo [lrange $in_halo 0 2]"
foreach band $bands area $band_area {
  lassign $band limit bx0 by0 bx1 by1
  set density [expr {100 * $area / (($bx1 - $bx0) * ($by1 - $by0))}]
  rule hold_band_density [expr {$density <= $limit}] [format "band at (%.1f %.1f) %.0f %% of %.0f %%" $bx0 $by0 $density $limit]
}

# PIN SIDES
# The columns are the western and the eastern half of the slot macros; the centre lies between.
set slots [lsort -real -index 1 [lmap inst $macros {
  if {[[$inst getMaster] getName] ni $slot_masters} continue
  list $inst [lindex [box_of $inst] 0]
}]]
set half [expr {[llength $slots] / 2}]
set low_column [list [lindex [box_of [lindex $slots 0 0]] 0] [lindex [box_of [lindex $slots $half-1 0]] 2]]
set high_column [list [lindex [box_of [lindex $slots $half 0]] 0] [lindex [box_of [lindex $slots end 0]] 2]]
set centre [list [lindex $low_column 1] [lindex $high_column 0]]

proc side_of {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die die_x0 die_y0 die_x1 die_y1
  if {$y1 >= $die_y1 - 1e-3} { return north }
  if {$y0 <= $die_y0 + 1e-3} { return south }
  if {$x0 <= $die_x0 + 1e-3} { return west }
  if {$x1 >= $die_x1 - 1e-3} { return east }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set where [rect_of $box]
  set side [side_of $where]
  set x [expr {([lindex $where 0] + [lindex $where 2]) / 2.0}]
  if {[regexp {^(vox_|clk$|rst_n$)} $name]} {
    set want north
    set layers {M5 M7}
  } elseif {[regexp {^(par_|map_)} $name]} {
    set want south
    set layers {M5 M7}
  } elseif {[regexp {^(ring_|scan_)} $name]} {
    set want west
    set layers {M4 M6}
  } else {
    lappend misplaced "$name has no side in the pin plan"
    continue
  }
  set span {}
  if {[regexp {^(vox|par)_feat\[(\d+)\]$} $name -> bus bit]} {
    set span [expr {$bit < 256 ? $low_column : $high_column}]
  } elseif {$want ne "west"} {
    set span $centre
  }
  incr checked
  if {$side ne $want || $layer ni $layers} {
    lappend misplaced "$name on the $side edge, $layer"
  } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
    lappend misplaced [format "%s at x %.1f, outside %.1f-%.1f" $name $x {*}$span]
  }
}
rule pin_sides [expr {[llength $misplaced] == 0}] "$checked pins, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# SCAN CHAINS
# Each chain is followed from its scan input through the scan pins to its scan output.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Whether a net drives the port, directly or through buffers and inverters.
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    if {[lsearch -exact $nets [$port getNet]] >= 0} {
      return 1
    }
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

# Scan pins reached from a net, through the buffers and inverters that repairs put in.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          lappend found $iterm
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return $found
}

proc first_stage {name} {
  set register [string range $name [expr {[string last . $name] + 1}] end]
  foreach stage $::synchroniser_stages {
    if {[string match $stage* $register]} { return 1 }
  }
  return 0
}

set synchronisers {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[first_stage $name]} {
    lappend synchronisers [string range $name 0 [expr {[string last . $name] - 1}]]
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops $name 0
  }
}
rule synchronisers_found [expr {[llength $synchronisers] > 0}] "[llength $synchronisers] synchronisers"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $required_chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set domain ""
  set first_domain ""
  set latched 0
  set last ""
  while {$net ne "NULL" && ![reaches_port $net $scan_out]} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $flops flops at [$net getName]"
      break
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[clock_source [$inst findITerm CLK]] ne $domain} {
        lappend chain_faults "chain $chain: latch $name is not clocked by the leading domain $domain"
      }
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {![dict exists $scan_flops $name]} {
      lappend chain_faults "chain $chain passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    foreach path $synchronisers {
      if {[string match $path.* $name]} {
        lappend chain_faults "chain $chain holds synchroniser flop $name"
      }
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$domain ne "" && $clock ne $domain && !$latched} {
      lappend chain_faults "chain $chain passes from $domain to $clock at $name without a lockup latch"
    }
    if {$first_domain eq ""} {
      set first_domain $clock
    }
    set domain $clock
    set latched 0
    set last $name
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  if {$first_domain ne $domain && $chain != $::scan_ring_port} {
    lappend chain_faults "chain $chain starts on $first_domain, which the constraints time only on port $::scan_ring_port"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend chain_faults "chain $chain ends on synchroniser first stage $last"
  }
  lappend lengths $flops
}
set unchained [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
rule scan_chains [expr {[llength $chain_faults] == 0}] "[llength $lengths] chains traced [lrange $chain_faults 0 2]"
rule scan_balance [expr {[llength $lengths] == $required_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"
rule scan_coverage [expr {$unchained == 0}] "[dict size $scan_flops] scan flops, $unchained on no chain"

# The scan enable reaches every scan flop from its port through buffers only.
set unbuffered 0
foreach name [dict keys $scan_flops] {
  set iterm [[$block findInst $name] findITerm SE]
  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  if {$source ne "scan_en"} {
    incr unbuffered
  }
}
rule scan_enable_tree [expr {$unbuffered == 0}] "$unbuffered scan enables not reached from scan_en through buffers"

# VERDICT
# Every rule has printed PASS or FAIL, and a single FAIL ends the run with an error.
if {$failures} {
  error "$failures floorplan and scan rules failed"
}
puts "floorplan and scan rules: all passed"
