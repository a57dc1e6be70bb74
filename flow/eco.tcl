set stage_start [clock seconds]
set stage_input $::env(BUILD_DIR)/5_final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] gds.tcl]
file delete $report_dir/6_eco.rpt
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set eco $build_dir/6_eco

# PARASITICS
# Sign-off's own extraction where a run has left one, else the flow's. Sign-off names its files by
# the kit's corners.
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "build/signoff/$design/parasitics"}]
foreach {corner kit_corner} {slow SS fast FF} {
  set spef $signoff_parasitics/$kit_corner.spef
  if {![file exists $spef]} {
    set spef $build_dir/5_final_$corner.spef
  }
  puts "parasitics at $corner: $spef"
  read_spef -corner $corner $spef
}
report_line 6_eco "before the ECO:"
report_setup 6_eco
report_hold 6_eco

# REPAIR
# Setup is repaired only where it fails, so that paths which meet keep their cells and wires.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# LEFTOVER HOLD ENDS
# Each end that hold repair leaves gets a buffer of its own in front of its pin, one a round.
set index 0
for {set round 0} {$round < 3} {incr round} {
  set leftovers {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    dict set leftovers [get_full_name [get_property $path endpoint]] 1
  }
  foreach pin [dict keys $leftovers] {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
  }
}
report_line 6_eco "hold buffers put in by hand: $index"

# LEGALISATION
# Only new and resized cells may move, so the others are locked meanwhile.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# STALE WIRES
# Every net on a changed cell loses its wires and is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_line 6_eco "[llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental

# ROUTE
file delete $report_dir/6_eco_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# Written before extraction, which would drop the router's patches.
save_stage 6_eco
write_verilog $eco.v
stream_gds $eco
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow fast} {
  write_spef ${eco}_$corner.spef
  read_spef -corner $corner ${eco}_$corner.spef
}
report_line 6_eco "after the ECO, extracted:"
report_router_violations 6_eco $report_dir/6_eco_drc.rpt
report_area 6_eco
report_thresholds 6_eco
report_setup 6_eco
report_hold 6_eco
report_run_time 6_eco $stage_start
