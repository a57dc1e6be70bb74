# FUNCTIONAL MODE
source [file join [file dirname [info script]] spu_flow.sdc]

# Functional operation keeps the scan muxes on their data inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
