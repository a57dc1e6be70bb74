source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)
set view [dict get {slow ss fast ff} $corner]

# LIBRARIES OF ONE CORNER
# A session with both corners would give the fast model the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner]) {
  read_liberty $lib
}
read_db $build_dir/5_final.odb

# CONSTRAINTS OF ONE MODE
# The views' constraints leave out the port drivers, which the model would count into every arc.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(VIEW_SDC) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the views' SDC names an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]
read_spef $build_dir/5_final_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$view $build_dir/${design}_${mode}_$view.lib
