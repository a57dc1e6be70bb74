source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir $report_dir

# SCAN TWINS
# The scan flop that replaces a plain one, in the same threshold flavour, or nothing.
proc scan_twin {master} {
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour] && [dict exists $::scan_twins $base]} {
    return [dict get $::scan_twins $base]$flavour
  }
  return ""
}

# LIBRARIES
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

# DESIGN
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# CONSTRAINTS
# An SDC name that matches nothing only warns, so the warnings are read back and made an error.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FLOW) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the flow SDC names an object that does not exist: $unmatched"
}

# The scan enable switches only between shift cycles, which sign-off times in its own mode at 10 ns.
# At the core period its paths would only draw repairs onto the enable tree.
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)

# REVISION BITS
# Each metal revision bit keeps its own inverter, so repair neither resizes nor removes them.
set revision_cells [get_cells -quiet *u_revision_inverter]
if {[llength $revision_cells]} {
  set_dont_touch $revision_cells
  puts "revision bit inverters kept: [llength $revision_cells]"
}
