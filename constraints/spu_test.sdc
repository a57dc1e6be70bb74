# RESET AND SCAN PORTS
# Chains 0 to 6 start on core registers. Chain 7 starts on the ring registers and joins the core
# registers through a lockup latch, so its input is timed against the ring clock.
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max $test_budget $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs

set ring_scan_input [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -max $ring_test_budget $ring_scan_input
set_input_delay {*}$ring_edge -min 0 $ring_scan_input

set_output_delay {*}$core_edge -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
