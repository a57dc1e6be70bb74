source flow/settings.tcl
set_thread_count $threads
set database $::env(RING_DATABASE)

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_db $database

# FUNCTIONAL MODE, AS SIGN-OFF TIMES IT
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $database]_$corner.spef
}

# RING PATHS
# Every ring_clk endpoint, the output flit register's D inputs, and the two bits that the
# revision register ORs into them.
set report [open $::env(RING_REPORT) w]
proc slack_line {label ends} {
  set setup [lindex [find_timing_paths -to $ends -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $ends -path_delay min -corner fast] 0]
  set line [format "%-34s setup %8.1f ps (SS)   hold %6.1f ps (FF)   from %s" $label \
    [get_property $setup slack] [get_property $hold slack] [get_full_name [get_property $setup startpoint]]]
  puts $line
  puts $::report $line
}
puts $report "ring paths of $database"
slack_line "ring_clk endpoints" [get_clocks ring_clk]
slack_line "ring_out_data D inputs" [get_pins -of_objects [get_cells {u_ring_node.ring_out_data*}] -filter "name == D"]
foreach bit {0 8} {
  slack_line "ring_out_data\[$bit\] D input" [get_pins -of_objects [get_cells "u_ring_node.ring_out_data\\\[$bit\\\]*"] -filter "name == D"]
}
close $report
