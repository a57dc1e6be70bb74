set stage_start [clock seconds]
set stage_input $::env(BUILD_DIR)/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] closing.tcl]
file delete $report_dir/3_cts.rpt
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer behind every switching input and in front of every output. Clock ports
# are left out here and get the root of their tree.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
detailed_placement

# CLOCK TREES
# The memories stay sinks of the register tree, so their clock pins are balanced with the
# registers that they talk to rather than given a tree of their own. One threshold flavour in
# the tree keeps its skew alike at both corners, and leaves the SLVT share to the data paths.
set clock_ports [lsort -unique [lmap clock [get_clocks *] { get_full_name [lindex [get_property $clock sources] 0] }]]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit {*}$clock_tree_options
estimate_parasitics -placement
repair_clock_nets

# A clock with very few registers can be left without a tree, and sign-off wants one, so its port
# gets a root buffer.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "clock $port drove $sinks registers directly, root buffer added"
  }
}

# USEFUL SKEW
source [file join [file dirname [info script]] early_clocks.tcl]
source [file join [file dirname [info script]] gate_clocks.tcl]

# SCAN ORDER
source [file join [file dirname [info script]] scan_reorder.tcl]

# PORT BUDGETS AFTER THE TREE
# Port delays now count from the mean clock arrival at the registers, which the constraints measure.
set ::clock_tree_built 1
set sdc_start [clock milliseconds]
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FLOW) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the flow SDC names an object that does not exist: $unmatched"
}
set_false_path -setup -from [get_ports scan_en]   ;# as at setup
set_propagated_clock [all_clocks]
puts [format "flow SDC read again after the tree in %.1f s" [expr {([clock milliseconds] - $sdc_start) / 1000.0}]]

# TIMING REPAIR
# Setup is repaired at the slow corner. Hold waits for the global routes, because buffers placed on
# placement estimates here overshot by 10 to 25 ps and cost 30 ps of setup at sign-off.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_utilisation 3_cts
report_area 3_cts
report_thresholds 3_cts
report_setup 3_cts
report_hold 3_cts
report_clock_trees 3_cts
save_stage 3_cts
write_verilog $build_dir/3_cts.v
report_run_time 3_cts $stage_start
