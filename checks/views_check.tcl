set view $::env(CHECK_VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([dict get {slow LIB_SLOW fast LIB_FAST} $corner]) {
  read_liberty $lib
}

# BLOCK
# The model reads the abstract and the timing model as the integrator gets them, and the flat
# view the routed netlist with its parasitics.
if {$view eq "model"} {
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
} else {
  read_verilog $build_dir/5_final.v
}
read_verilog $::env(CHECK_WRAPPER)
if {$view eq "model"} {
  link_design ${design}_wrapper
} else {
  link_design -hier ${design}_wrapper
  read_spef -path u_spu $build_dir/5_final_$corner.spef
}

# PARASITICS
# The top is not laid out, so its nets carry no parasitics, and each net that crosses the block's
# edge is annotated only inside it. Any other gap in the block's annotation is a fault, except on a
# net that nothing reads.
if {$view eq "flat"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set kind ""
  set crossing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partly]} {
      set kind [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    set driver [string trim $line]
    if {$kind eq "" || $driver eq "" || ![string match u_spu/* $driver]} continue
    set pin [get_pins $driver]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {$kind eq "partial"} {
      incr crossing
    } elseif {[llength $loads]} {
      error "the block's net driven by $driver has loads but no parasitics"
    }
  }
  set outputs [llength [get_cells out_*]]
  if {$crossing != $outputs} {
    error "$crossing of the block's drivers are partly annotated, where only the $outputs that drive the top's registers may be"
  }

  # The nets that cross the block's edge are read last, whole, from the block's port nets with the
  # top's ports and registers joined at the block's pins.
  read_spef $::env(CHECK_PORT_SPEF)
}

# CLOCKS
# The mode's own periods and uncertainty, read from its constraints.
set clock_sdc [dict get {func constraints/spu_flow.sdc shift constraints/spu_shift.sdc} $mode]
set text [read [open $clock_sdc]]
foreach name {core_period ring_period} {
  if {![regexp -line "^set $name (\[0-9.\]+)" $text -> value]} {
    error "no $name in $clock_sdc"
  }
  set $name $value
}
source constraints/spu_clocks.sdc
set_propagated_clock [all_clocks]

# The top's own ports only feed and read its registers.
set_input_delay 0 -clock clk [get_ports {data_in[*] scan_en}]
set_output_delay 0 -clock clk [get_ports {data_out[*]}]

# DERATES
# The block's own derates, under which its models were written, apply to both views.
source constraints/spu_electrical.sdc

# MODE
# Shifting holds both resets inactive, so their registers launch nothing.
set held {}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set held {in_rst_n in_ring_rst_n}
  foreach register $held {
    set_case_analysis 1 [get_pins $register/QN]
  }
}

# PORT PATHS
# Every path from an input register passes the block's input port, and every path to an output
# register its output port. Each line gives the register, the port, the check, the slack in ps
# (or none), and whether an SRAM lies on the path.
set figures [open $::env(CHECK_FIGURES) w]
foreach register [lsort [lmap cell [get_cells {in_* out_*}] { get_full_name $cell }]] {
  if {$register in $held} continue
  regexp {^(in|out)_(.*)$} $register -> direction port
  regsub {_([0-9]+)$} $port {[\1]} port
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    if {$direction eq "in"} {
      with_output_to_variable report { report_checks -from [get_pins $register/CLK] -path_delay $side -digits 3 }
    } else {
      with_output_to_variable report { report_checks -to [get_pins $register/D] -path_delay $side -digits 3 }
    }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
      set sram [regexp {fakeram} $report]
    } elseif {[regexp {No paths found} $report]} {
      set slack none
      set sram 0
    } else {
      error "no slack in the report of $register ($side):\n$report"
    }
    puts $figures "$direction $port $check $slack $sram"
    puts "$direction $port $check $slack"
    if {$port in {vox_feat[0] par_feat[0]} && $slack ne "none"} {
      puts $report
    }
  }
}
close $figures
