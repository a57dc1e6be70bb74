set stage_start [clock seconds]
set stage_input $::env(BUILD_DIR)/3_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] closing.tcl]
file delete $report_dir/4_route.rpt
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Unadjusted, the global route left its tightest spot, at the south-east corner of the low column,
# at 112 % of what detailed routing can fill. Holding back a quarter of every layer spreads that
# corner to 102 % for 0.4 % more wire.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
report_congestion 4_route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_line 4_route "before repair on global routes:"
report_setup 4_route
report_hold 4_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] vt_recovery.tcl]

# The kit's delay cells give a hold path two to three times a buffer's delay for half its switching
# energy. Paths from the input ports may wait for extracted wires, where the routed tree is known.
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
}
if {$input_hold_on_extraction} {
  set_false_path -hold -from [all_inputs -no_clocks]
}
repair_timing -hold -hold_margin $hold_margin
if {$input_hold_on_extraction} {
  unset_path_exceptions -hold -from [all_inputs -no_clocks]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_line 4_route "after repair on global routes:"
report_setup 4_route
report_hold 4_route

# ANTENNAS
# The kit's technology LEF states no antenna rules, so there is nothing to check until it does.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0 && [check_antennas] > 0} {
  repair_antennas -ratio_margin 10
}

# DETAILED ROUTE
file delete $report_dir/4_route_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# PORT BUDGETS ON THE ROUTED TREE
# Sign-off refers the port budgets to the mean clock arrival of the routed tree, which lies a few ps
# from the one after the tree, so the constraints are read again on extracted wires.
extract_parasitics -ext_model_file $rc_rules
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FLOW) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the flow SDC names an object that does not exist: $unmatched"
}
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED PARASITICS
# Detailed routing left some hold slacks a few ps under the margin that the global routes were
# repaired to, so a last round works on extracted wires and routes its changes.
repair_on_extraction $hold_margin $rc_rules

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
report_router_violations 4_route $report_dir/4_route_drc.rpt
if {$antenna_layers > 0} {
  report_line 4_route "antenna violations: [check_antennas -report_file $report_dir/4_route_antennas.rpt]"
} else {
  report_line 4_route "antenna violations: none checked, the technology LEF has no antenna rules"
}

# REPORTS
# The database is written before extraction, which would drop the router's patches.
save_stage 4_route
write_verilog $build_dir/4_route.v
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_line 4_route "after detailed route, extracted:"
report_area 4_route
report_thresholds 4_route
report_setup 4_route
report_hold 4_route
report_clock_trees 4_route
report_run_time 4_route $stage_start
