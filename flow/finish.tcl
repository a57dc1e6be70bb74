set stage_start [clock seconds]
set stage_input $::env(BUILD_DIR)/4_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] gds.tcl]
file delete $report_dir/5_final.rpt
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set final $build_dir/5_final

# FINAL DATABASE
# Written before extraction, which would drop the router's patches.
save_stage 5_final
write_verilog $final.v

# PARASITICS
# The kit has one set of extraction rules, so the corners' files hold the same extraction. Each
# corner still reads its own, as sign-off does.
extract_parasitics -ext_model_file $rc_rules
write_spef $final.spef
foreach corner {slow fast} {
  write_spef ${final}_$corner.spef
  read_spef -corner $corner ${final}_$corner.spef
}

# FINAL TIMING
report_area 5_final
report_thresholds 5_final
report_setup 5_final
report_hold 5_final
report_clock_trees 5_final

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $final.lef

# GDS
stream_gds $final

# HAND-OFF CONSTRAINTS
# The functional mode as sign-off reads it, with the port budgets counted from this tree. A mode of
# its own leaves out the layout's exception on the scan enable; it replaces the layout's
# constraints, so it comes last.
set_mode handoff
read_sdc $::env(SDC_FUNC)
write_sdc $build_dir/$design.sdc
report_run_time 5_final $stage_start
