source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set database $::env(SLOT_DATABASE)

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

# SLOT PATHS
# From the slot macros' read data to the reduce columns' registers, and from the write pipeline and
# the gather's address registers into the slot macros' inputs.
set slot_macros [get_cells -hierarchical -filter "ref_name =~ fakeram*_256x256 || ref_name =~ fakeram*_256x128"]
if {[llength $slot_macros] == 0} {
  error "no slot macros in $database"
}
set read_pins [get_pins -of_objects $slot_macros -filter "name =~ rd_out*"]
set input_pins [get_pins -of_objects $slot_macros -filter "direction == input && name != clk"]
set report [open $::env(SLOT_REPORT) w]
puts $report "slot paths of $database, [llength $slot_macros] slot macros"
proc slack_line {label setup hold} {
  if {![llength $setup] || ![llength $hold]} {
    error "no $label paths"
  }
  set line [format "%-28s setup %7.1f ps (SS) %s -> %s\n%-28s hold  %7.1f ps (FF) %s -> %s" $label \
    [get_property $setup slack] [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]] \
    "" [get_property $hold slack] [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
  puts $line
  puts $::report $line
}
slack_line "slot read to reducer" \
  [lindex [find_timing_paths -through $read_pins -path_delay max -corner slow] 0] \
  [lindex [find_timing_paths -through $read_pins -path_delay min -corner fast] 0]
slack_line "into the slot macros" \
  [lindex [find_timing_paths -to $input_pins -path_delay max -corner slow] 0] \
  [lindex [find_timing_paths -to $input_pins -path_delay min -corner fast] 0]
set worst [lindex [find_timing_paths -through $read_pins -path_delay max -corner slow] 0]
puts $report "worst read path at SS:"
foreach point [get_property $worst points] {
  puts $report [format "  %8.1f ps  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
}
close $report
