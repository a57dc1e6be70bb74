set stage_start [clock seconds]
set stage_input $::env(RELEASE_DIR)/5_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source flow/figures.tcl
source flow/closing.tcl
file delete $report_dir/eco1.rpt
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# RING NODE REGISTERS
# Flops are found by their RTL register name, which synthesis keeps ahead of the '$'.
set ring_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_ring_node\.[^$]+)\$} $name -> register] && [[$inst getMaster] isSequential]} {
    dict set ring_flops $register $inst
  }
}

proc ring_flop {register} {
  if {![dict exists $::ring_flops u_ring_node.$register]} {
    error "no flop of the ring node's $register"
  }
  return [dict get $::ring_flops u_ring_node.$register]
}

proc flop_net {register pin} {
  set iterm [[ring_flop $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "the ring node's $register has no net on $pin"
  }
  return [$iterm getNet]
}

set node_x 0
set node_y 0
dict for {register inst} $ring_flops {
  lassign [$inst getLocation] x y
  set node_x [expr {$node_x + $x}]
  set node_y [expr {$node_y + $y}]
}
set dbu [$block getDbUnitsPerMicron]
set node_x [expr {$node_x / [dict size $ring_flops]}]
set node_y [expr {$node_y / [dict size $ring_flops]}]
report_line eco1 [format "ring node: %d flops about (%.1f, %.1f) um" [dict size $ring_flops] \
  [expr {double($node_x) / $dbu}] [expr {double($node_y) / $dbu}]]

# SPARE GROUPS
# A group is usable while every input of its gates is still on its own tie net.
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
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {!$free} continue
  lassign [$tie getLocation] x y
  lappend groups [list $group [expr {hypot($x - $node_x, $y - $node_y) / $dbu}]]
}
set groups [lsort -real -index 1 $groups]
report_line eco1 "free spare groups: [llength $groups]"
foreach radius {25 50 75 100} {
  set count 0
  foreach entry $groups {
    if {[lindex $entry 1] <= $radius} {
      incr count
    }
  }
  report_line eco1 "spare groups within $radius um of the ring node: $count"
}

# SPARE ASSIGNMENT
# Bit 0 takes the nearest whole group, whose tie sets the bit. Bit 8's gates and then the decoder
# take NAND2 and NOR2 gates and inverters from the next groups, nearest first, so that the gates in
# front of the flit register stand closest to it.
set bit_group [lindex $groups 0 0]
set decoder_groups [lmap entry [lrange $groups 1 end] {lindex $entry 0}]
set taken {}

proc take_spare {kinds} {
  foreach group $::decoder_groups {
    foreach kind $kinds {
      set inst [$::block findInst ${group}_$kind]
      if {![dict exists $::taken [$inst getName]]} {
        dict set ::taken [$inst getName] 1
        return $inst
      }
    }
  }
  error "no free spare of kind $kinds"
}

# NETS
proc eco_net {name} {
  set net [$::block findNet eco1_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco1_$name]
  }
  return $net
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Inputs are given as nets, outputs by name. A spare is kept from repair, so it is released for
# the rewiring and kept again after it.
proc wire_gate {inst inputs output} {
  $inst setDoNotTouch 0
  foreach pin {A B} net $inputs {
    if {$net eq ""} continue
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  set net [eco_net $output]
  [$inst findITerm Y] connect $net
  touch $net
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  report_line eco1 [format "%-28s %-20s (%.2f, %.2f) um -> eco1_%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $output]
  return $net
}

# Moves a flop's D input to a new net and returns its old one.
proc move_d {register net} {
  set iterm [[ring_flop $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  report_line eco1 "u_ring_node.$register D: [$old getName] -> [$net getName]"
  return $old
}

# INPUTS
# The flops keep only QN, which reads the complement of each register bit. The accept term is the
# D input of ring_out_valid.
set accept [flop_net ring_out_valid D]
set for_node_n [flop_net packet_for_node QN]
set write_n [flop_net packet_write QN]
foreach bit {0 1} {
  set position_n($bit) [flop_net position\[$bit\] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [flop_net packet_address\[$bit\] QN]
}

# The router keeps the release's layers. A lower top layer would send every net with wires above
# it to be routed anew.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
set bit8_nor [take_spare nor]
set bit8_inverter [take_spare {inverter inverter_second}]

# DECODER
# High while this node serves a read of address 0x08 and the low data flit is due:
# accept, for_node, not write, position 01, address 0000_1000.
set served_low [wire_gate [take_spare nor] [list $for_node_n $position_n(0)] served_low]
set read_n [wire_gate [take_spare nand] [list $accept $write_n] read_n]
set upper_n [wire_gate [take_spare nand] [list $position_n(1) $address_n(7)] upper_n]
set middle_n [wire_gate [take_spare nand] [list $address_n(6) $address_n(5)] middle_n]
set lower_n [wire_gate [take_spare nand] [list $address_n(4) $address_n(2)] lower_n]
set low_pair_n [wire_gate [take_spare nand] [list $address_n(1) $address_n(0)] low_pair_n]
set first [wire_gate [take_spare nor] [list $read_n $upper_n] first]
set second [wire_gate [take_spare nor] [list $middle_n $lower_n] second]
set third [wire_gate [take_spare nor] [list $low_pair_n $address_n(3)] third]
set first_n [wire_gate [take_spare nand] [list $first $second] first_n]
set second_n [wire_gate [take_spare nand] [list $third $served_low] second_n]
set revision_hit [wire_gate [take_spare nor] [list $first_n $second_n] revision_hit]
set revision_hit_n [wire_gate [take_spare {inverter inverter_second}] [list $revision_hit] revision_hit_n]

# BIT 8, BASE LAYERS
set flit8 [eco_net flit_8]
set old8 [move_d ring_out_data\[8\] $flit8]
set old8_nor [wire_gate $bit8_nor [list $old8 $revision_hit] flit_8_n]
wire_gate $bit8_inverter [list $old8_nor] flit_8

# BIT 0, METAL REVISION
# The NOR2 keeps its second input on the group's tie, so the bit reads 1. Tying that input high
# instead, or joining the flop's D input back to its old net, makes it read 0.
set flit0 [eco_net flit_0]
set old0 [move_d ring_out_data\[0\] $flit0]
set group_low [[[$block findInst ${bit_group}_tie] findITerm L] getNet]
set enable [wire_gate [$block findInst ${bit_group}_nor] [list $revision_hit_n ""] metal_0]
set enable_n [wire_gate [$block findInst ${bit_group}_inverter] [list $enable] metal_0_n]
set old0_n [wire_gate [$block findInst ${bit_group}_inverter_second] [list $old0] flit_0_old_n]
wire_gate [$block findInst ${bit_group}_nand] [list $old0_n $enable_n] flit_0
touch $group_low
report_line eco1 "bit 0 reads its group's tie: [[[[$block findInst ${bit_group}_nor] findITerm B] getNet] getName]"

# SPARES FOR LATER BITS
# A later metal revision sets bit k from one more whole group, wired as bit 0's.
set later [lrange [lmap entry $groups {
  set group [lindex $entry 0]
  if {[llength [lsearch -all -glob [dict keys $taken] ${group}_*]] > 0 || $group eq $bit_group} continue
  format "%s (%.0f um)" $group [lindex $entry 1]
}] 0 6]
report_line eco1 "groups left for bits 1 to 7, nearest first: [join $later {, }]"

# ROUTING
# Only the nets whose pins changed lose their wires, and the router fills them in again.
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_line eco1 "nets rewired: [dict size $touched]: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental
file delete $report_dir/eco1_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco1_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
report_router_violations eco1 $report_dir/eco1_drc.rpt

# DATABASE
# The routed database takes the release's stage name, so that the release's finish and view
# scripts run on it unchanged. It is written before extraction, which would drop the router's
# patches.
save_stage 4_route
write_verilog $build_dir/4_route.v

# TIMING
# The extraction is read back from SPEF, since the timer sees no wires until then. Without it this
# report timed pin loads alone and showed hold failing at the key stores.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_setup eco1
report_hold eco1
report_run_time eco1 $stage_start
