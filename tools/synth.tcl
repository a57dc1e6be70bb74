# LIBRARIES
set_thread_count $::env(THREADS)
foreach library $::env(LIB_SLOW) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE)

# SOURCES
set lanes $::env(REDUCE_LANES)
read_rtl -top spu -parameter REDUCE_LANES=$lanes {*}$::env(SYNTH_RTL)

# REGISTERS
set_reset_inputs {rst_n ring_rst_n}

# Every register keeps its name and stored polarity, including constant and equal ones, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# KIT CELLS
# Clock gates, and the inverters of a grade's revision bits, whose inputs are constant. They are
# kept as instantiated, so that a metal-only change finds every revision bit by name.
set kit_cells [get_cells -hierarchical -quiet {*u_icg *u_revision_inverter}]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

# SYNTHESIS
set out $::env(SYNTH_DIR)
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/spu.v

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record $out/registers.tsv

# CELL COUNT
proc cell_class {name} {
  foreach {pattern class} {
    fakeram* macro  DFF* flop  SDF* flop  ASYNC* flop  DHL* latch  DLL* latch  ICG* clock_gate
    BUF* buffer  HB* buffer  TIE* tie  INV* inverter
  } {
    if {[string match $pattern $name]} { return $class }
  }
  return logic
}

set count [dict create total 0 macro 0 flop 0 latch 0 clock_gate 0 buffer 0 tie 0 inverter 0 logic 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr count total
  dict incr count [cell_class $name]
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr count SLVT }
    *_ASAP7_75t_R { dict incr count RVT }
    *_ASAP7_75t_L { dict incr count LVT }
  }
}
set standard [expr {[dict get $count total] - [dict get $count macro]}]
set without_buffers [expr {$standard - [dict get $count buffer] - [dict get $count tie]}]
set slvt_pct [expr {100.0 * [dict get $count SLVT] / max(1, $standard)}]
set ideal_slack [worst_slack -max]
set estimate [open $out/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> slack
close $estimate

set summary [open $out/counts.txt w]
foreach {label value} [list \
    reduce_lanes $lanes \
    instances [dict get $count total] \
    standard_cells $standard \
    macros [dict get $count macro] \
    flops [dict get $count flop] \
    latches [dict get $count latch] \
    clock_gates [dict get $count clock_gate] \
    buffers [dict get $count buffer] \
    inverters [dict get $count inverter] \
    ties [dict get $count tie] \
    logic [dict get $count logic] \
    cells_without_buffers $without_buffers \
    lvt [dict get $count LVT] \
    rvt [dict get $count RVT] \
    slvt [dict get $count SLVT] \
    slvt_pct [format %.1f $slvt_pct] \
    estimated_slack_ps [format %.1f $slack] \
    ideal_clock_slack_ps [format %.1f $ideal_slack]] {
  puts $summary "$label $value"
  puts "synthesis: $label $value"
}
close $summary

# SLVT SHARE
if {$slvt_pct > 25.0} {
  error "SLVT cells are [format %.1f $slvt_pct]% of the standard cells, above the 25% leakage budget"
}
