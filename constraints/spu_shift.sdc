# SCAN SHIFT MODE
# One tester source drives both clock ports in phase, so every path between the two clocks, the
# handover of chain 7 through its lockup latch among them, is timed for setup and hold.
set core_period 10000
set ring_period 10000
set here [file dirname [info script]]
source $here/spu_clocks.sdc

# Shifting puts every scan flop on its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ELECTRICAL
if {![info exists without_drivers]} {
  source $here/spu_drivers.sdc
}
source $here/spu_electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set vox_budget 5000
source $here/spu_vox.sdc

set stream_budget 5000
source $here/spu_par_map.sdc

set ring_budget 5000
source $here/spu_ring.sdc

set test_budget 5000
set ring_test_budget 5000
source $here/spu_test.sdc
