set stage_input $::env(BUILD_DIR)/5_final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_final_$corner.spef
}

# MODE CONSTRAINTS
# The mode is written as sign-off reads it, port drivers included. Its port delays name the
# register nearest the mean clock arrival at both corners as their reference pin, so they hold for
# the routed netlist and no other tree. The mode replaces the layout's constraints.
set mode $::env(MODE)
set_mode handoff_$mode
with_output_to_variable sdc_messages { read_sdc $::env(MODE_SDC) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the $mode SDC names an object that does not exist: $unmatched"
}
write_sdc $build_dir/${design}_$mode.sdc
