# FUNCTIONAL TIMING FOR LAYOUT, RELEASE 2.1
set here [file dirname [info script]]
source $here/spu_1g2_flow.sdc

# LOCKUP LATCH
# The lockup latch opens on the falling edge of the ring clock, half a shift period after the edge
# that its core flop samples on, so that flop meets hold in shift mode by 5 ns. The minimum delay
# between the clocks above would time the latch as if it opened on the rising edge and pad its output
# with hold cells. The latch exists from the scan stitching on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_min_delay -5000 -from $lockup_latches -to [get_clocks clk]
}
