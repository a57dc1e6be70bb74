# FUNCTIONAL MODE
source [file join [file dirname [info script]] spu_1g2_flow.sdc]

# Functional operation keeps the scan muxes on their data inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

# ASYNCHRONOUS CLOCKS
# The clocks are unrelated in functional operation, so no pair of edges defines a hold check
# between them, and the synchronisers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
