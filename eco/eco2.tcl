set stage_start [clock seconds]
set stage_input $::env(RELEASE_DIR)/5_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source flow/figures.tcl
source flow/closing.tcl
file delete $report_dir/eco2.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc position {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {first second} {
  lassign [position $first] x1 y1
  lassign [position $second] x2 y2
  return [expr {hypot($x2 - $x1, $y2 - $y1)}]
}

proc describe {inst} {
  return [format "%s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] {*}[position $inst]]
}

# REGISTERS
# Flops are found by their RTL register name, which synthesis keeps ahead of the '$'.
proc register_flop {register} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$register\$" $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] flops of $register"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The netlist keeps QN alone, so the stride crossing's register gives the complement of the strides'
# valid state.
set event_flop [register_flop u_ingest.event_input_stall]
set stride_flop [register_flop u_stride_crossing.stride_valid]
set event_d [pin_net $event_flop D]
set stride_valid_n [pin_net $stride_flop QN]
report_line eco2 "event register: [describe $event_flop]"
report_line eco2 "  D net [$event_d getName], driven by [describe [net_driver $event_d]]"
report_line eco2 "stride register: [describe $stride_flop]"
report_line eco2 [format "  QN net %s, %.1f um from the event register" [$stride_valid_n getName] [distance $stride_flop $event_flop]]
foreach flop [list $event_flop $stride_flop] {
  report_line eco2 "  clock of [$flop getName]: [[pin_net $flop CLK] getName]"
}

# SPARE GROUPS
# A group is usable while every input of its gates is still on its own tie net and no output drives
# a net.
set groups {}
foreach tie [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_tie$} [$tie getName] -> group]} continue
  set low [[$tie findITerm L] getNet]
  set free 1
  foreach kind {inverter inverter_second nand nor} {
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL"} {
      error "spare group $group has no $kind"
    }
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] && [$iterm getNet] ne $low) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set free 0
      }
    }
  }
  if {$free} {
    lappend groups [list $group [distance $tie $event_flop]]
  }
}
set groups [lsort -real -index 1 $groups]
if {[llength $groups] < 2} {
  error "free spare groups: [llength $groups]"
}
report_line eco2 "free spare groups: [llength $groups]"
set gate_group [lindex $groups 0 0]
report_line eco2 [format "gate group: %s, tie cell %.1f um from the event register, the nearest free group (next %s at %.1f um)" \
  $gate_group [lindex $groups 0 1] [lindex $groups 1 0] [lindex $groups 1 1]]

# REVISION INVERTER
# Bit 0 reads 1 once its inverter's input leaves the tie-high net for a tie-low net. The tie-low net
# is that of the free group nearest to the inverter, other than the gate group.
set revision_inverter [$block findInst u_ring_node.u_revision_bit0.u_revision_inverter]
if {$revision_inverter eq "NULL"} {
  error "no revision inverter for bit 0"
}
set tie_high [pin_net $revision_inverter A]
set tie_high_cell [net_driver $tie_high]
if {![string match TIEHI* [[$tie_high_cell getMaster] getName]]} {
  error "bit 0's inverter input is driven by [describe $tie_high_cell], not a tie-high cell"
}
report_line eco2 "revision inverter: [describe $revision_inverter]"
report_line eco2 "  input net [$tie_high getName], driven by [describe $tie_high_cell]"
set tie_groups {}
foreach entry [lrange $groups 1 end] {
  set group [lindex $entry 0]
  lappend tie_groups [list $group [distance [$block findInst ${group}_tie] $revision_inverter]]
}
set tie_groups [lsort -real -index 1 $tie_groups]
set tie_group [lindex $tie_groups 0 0]
set tie_low [pin_net [$block findInst ${tie_group}_tie] L]
report_line eco2 [format "tie-low net: %s of %s, tie cell %.1f um from the inverter, the nearest (next %s at %.1f um)" \
  [$tie_low getName] $tie_group [lindex $tie_groups 0 1] [lindex $tie_groups 1 0] [lindex $tie_groups 1 1]]

# NETS
set touched {}
set losing {}
proc eco_net {name} {
  set net [$::block findNet eco2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco2_$name]
  }
  dict set ::touched [$net getName] $net
  return $net
}

# A net that loses a pin keeps a wire to where the pin was, so it is routed again whole. A net that
# only gains one keeps its wires and the router adds the branch.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] $old
    dict set ::losing [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  report_line eco2 [format "  %-34s %-3s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Routing layers by level, from a net's wires and vias.
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $levels
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName] has a via that is not the technology's"
      }
      lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
    } else {
      lappend levels [[$shape getTechLayer] getRoutingLevel]
    }
  }
  return [lsort -integer -unique $levels]
}

# WIRING
# The inverter takes the old event and the NOR2 its complement with the strides' missing state, so
# the NOR2 gives the old event while the core holds its strides. A spare is kept from repair, so it
# is released for the rewiring and kept again after it.
set inverter [$block findInst ${gate_group}_inverter]
set nor [$block findInst ${gate_group}_nor]
set group_low [pin_net [$block findInst ${gate_group}_tie] L]
foreach inst [list $inverter $nor $revision_inverter] {
  $inst setDoNotTouch 0
}

# LAYERS
# The new wires are held to the layers of the wires that go, so no layer above them changes. The
# nets that lose a pin are the event register's D net, the gate group's tie net and the tie-high net.
# The global route keeps to that range, but the detailed router's own range stays the release's,
# since a lower top layer would route every net with wires above it anew. ECO2_LAYER_HOLD=0 routes
# the touched nets as release 1.1's change did, on the release's layers and all anew.
set hold_layers [expr {![info exists ::env(ECO2_LAYER_HOLD)] || $::env(ECO2_LAYER_HOLD)}]
set top_level 0
foreach net [list $event_d $group_low $tie_high] {
  set levels [wire_levels $net]
  report_line eco2 "[$net getName]: [expr {[llength $levels] ? "wires on M[lindex $levels 0] to M[lindex $levels end]" : "no wires"}]"
  if {[llength $levels] && [lindex $levels end] > $top_level} {
    set top_level [lindex $levels end]
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
set release_top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$top_level < 2 || $top_level > $release_top} {
  error "the wires to be removed reach M$top_level, outside the release's $signal_layers"
}
if {$hold_layers} {
  set change_layers $bottom_layer-M$top_level
  report_line eco2 "new wires held to $change_layers, the highest layer of the wires removed"
} else {
  set change_layers $signal_layers
  report_line eco2 "new wires on the release's layers $signal_layers, every touched net routed anew"
}
set_routing_layers -signal $change_layers -clock $clock_layers
set_global_routing_layer_adjustment $change_layers $layer_adjustment

global_route -start_incremental
report_line eco2 "pins moved:"
set event_n [eco_net event_n]
set event_gated [eco_net event]
move_pin $inverter A $event_d
move_pin $inverter Y $event_n
move_pin $nor A $event_n
move_pin $nor B $stride_valid_n
move_pin $nor Y $event_gated
move_pin $event_flop D $event_gated
move_pin $revision_inverter A $tie_low
foreach inst [list $inverter $nor $revision_inverter] {
  $inst setDoNotTouch 1
}
report_line eco2 [format "gates: %s %.1f um and %s %.1f um from the event register" [$inverter getName] \
  [distance $inverter $event_flop] [$nor getName] [distance $nor $event_flop]]

# ROUTING
# Under the hold the session itself takes off the wires that reach a pin which left its net and
# keeps the rest, which the router then goes on from. Removing whole nets instead let the router
# draw the long D net again on M6 and M7, whatever its global route's layers.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {!$hold_layers && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line eco2 "nets rewired: [dict size $touched]: [join [lsort [dict keys $touched]] { }]"
report_line eco2 "  losing a pin: [join [lsort [dict keys $losing]] { }]"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $report_dir/eco2_drc.rpt
detailed_route -output_drc $report_dir/eco2_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
report_router_violations eco2 $report_dir/eco2_drc.rpt
foreach name [lsort [dict keys $touched]] {
  set levels [wire_levels [dict get $touched $name]]
  report_line eco2 "  $name now on M[lindex $levels 0] to M[lindex $levels end]"
}

# DATABASE
# The routed database takes the flow's stage name, so that finish and the views run on it unchanged.
# It is written before extraction, which would drop the router's patches.
save_stage 4_route
write_verilog $build_dir/4_route.v

# TIMING
# The timer sees the extraction only once it is read back from SPEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_setup eco2
report_hold eco2
set event_pin [get_pins -of_objects [get_cells [$event_flop getName]] -filter "name == D"]
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $event_pin] 0]
  report_line eco2 [format "event register D, %s at %s: slack %.1f ps from %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
    $corner [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set path [lindex [find_timing_paths -path_delay min -corner fast -from [get_cells [$stride_flop getName]] -to $event_pin] 0]
report_line eco2 [format "stride register to event register, hold at fast: slack %.1f ps" [get_property $path slack]]
report_run_time eco2 $stage_start
