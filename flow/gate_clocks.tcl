# CLOCK GATES ON THE TREE
# The tree builder balances the branches behind clock gates coarsely, and a branch that it leaves
# early or late widens the register skew. Each gate that the settings name is tried on its own net
# and on as many nets above it within reach as the settings allow, straight or through a buffer of its own, in each drive
# strength of the gate. A choice is judged by the spread of its own registers together with one
# register of every other leaf net of the tree, since a gate and its buffer also load the net above
# and slow its other branches. The narrowest spread stays; of equals, the one whose registers' mean
# lies nearest the middle of the others. The memories do not count.
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc arrivals {pins} {
  lmap pin $pins { clock_arrival $pin }
}

proc tuned_gate {name} {
  foreach pattern $::tuned_gate_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[llength $tuned_gate_patterns]} {
  estimate_parasitics -placement
  set tuned {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [tuned_gate [string map {\\ {}} [$inst getName]]]} {
      set registers [gated_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        lappend tuned $inst $registers
      }
    }
  }
  # One register of each leaf net stands for the rest of the tree.
  set leaf_sample {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set register [get_property $pin instance]
    if {[string match *fakeram* [get_property $register ref_name]]} continue
    set inst [$block findInst [get_full_name $register]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_sample [$net getName]]} {
      dict set leaf_sample [$net getName] [get_full_name $pin]
    }
  }
  set times [arrivals [dict values $leaf_sample]]
  puts [format "registers on clk: one of each of %d leaf nets, %.1f to %.1f ps at slow" [dict size $leaf_sample] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

  set tuned_gates 0
  foreach {inst registers} $tuned {
    set name [string map {\\ {}} [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    set start [$clock_pin getNet]
    set start_master [$inst getMaster]
    set pin_box [$clock_pin getBBox]
    set before [arrivals $registers]
    set before_mean [expr {[tcl::mathop::+ {*}$before] / [llength $before]}]
    set others {}
    foreach pin [dict values $leaf_sample] {
      if {[string map {\\ {}} $pin] ni [lmap register $registers { string map {\\ {}} $register }]} {
        lappend others $pin
      }
    }

    # One buffer of each kind, on its own net, placed at the gate's clock pin.
    set buffers {}
    foreach master $tuned_gate_buffers {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] gate_clock_[incr tuned_gates]]
      set output [odb::dbNet_create $block gate_clock_${tuned_gates}_out]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer $output
    }

    set best ""
    foreach net [concat [list $start] [lrange [nets_above $start $pin_box] 0 [expr {$tuned_gate_levels - 1}]]] {
      foreach {buffer output} [concat {{} {}} $buffers] {
        foreach master $tuned_gate_masters {
          $clock_pin disconnect
          if {$buffer eq ""} {
            $clock_pin connect $net
          } else {
            [$buffer findITerm A] connect $net
            $clock_pin connect $output
          }
          $inst swapMaster [[ord::get_db] findMaster $master]
          estimate_parasitics -placement
          set trial [arrivals $registers]
          if {$buffer ne ""} {
            [$buffer findITerm A] disconnect
          }
          set other_times [arrivals $others]
          set all_times [concat $trial $other_times]
          set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
          set middle [expr {([tcl::mathfunc::max {*}$other_times] + [tcl::mathfunc::min {*}$other_times]) / 2.0}]
          set mean [expr {[tcl::mathop::+ {*}$trial] / [llength $trial]}]
          set distance [expr {abs($mean - $middle)}]
          if {$best eq "" || $spread < $best_spread - 0.05
              || ($spread < $best_spread + 0.05 && $distance < $best_distance)} {
            set best [list $net $buffer $output $master]
            set best_spread $spread
            set best_distance $distance
            set best_mean $mean
            set best_middle $middle
          }
        }
      }
    }

    lassign $best net buffer output master
    $clock_pin disconnect
    if {$buffer eq ""} {
      $clock_pin connect $net
    } else {
      [$buffer findITerm A] connect $net
      $clock_pin connect $output
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach {other other_output} $buffers {
      if {$other ne $buffer} {
        odb::dbInst_destroy $other
        odb::dbNet_destroy $other_output
      }
    }
    estimate_parasitics -placement
    puts [format "clock gate %s: %d registers, mean %.1f to %.1f ps at slow (others' middle %.1f, spread %.1f), %s from %s%s" \
      $name [llength $registers] $before_mean $best_mean $best_middle $best_spread $master [$net getName] \
      [expr {$buffer ne "" ? " through [[$buffer getMaster] getName]" : ""}]]
  }
  global_connect
}
