# FUNCTIONAL TIMING, 1.2 GHZ GRADE
set core_period 833
set ring_period 4000
set here [file dirname [info script]]
source $here/spu_clocks.sdc

# scan_en stays free here, so that layout also repairs the shift paths. Each sign-off mode holds it.

# ELECTRICAL
if {![info exists without_drivers]} {
  source $here/spu_drivers.sdc
}
source $here/spu_electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set vox_budget 356
source $here/spu_vox.sdc

set stream_budget 445
source $here/spu_par_map.sdc

set ring_budget 1600
source $here/spu_ring.sdc

set test_budget [expr {$core_period / 2.0}]
set ring_test_budget [expr {$ring_period / 2.0}]
source $here/spu_test.sdc

# CROSSINGS
set crossing_bound $core_period
source $here/spu_crossings.sdc

# Layout repairs hold between the two clocks as the shift mode times it, where one tester source
# drives both clocks in phase. Functional operation drops these checks again.
set_min_delay 0 -from [get_clocks ring_clk] -to [get_clocks clk]
set_min_delay 0 -from [get_clocks clk] -to [get_clocks ring_clk]
