# RESET AND SCAN PORTS
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# The chain that starts on the ring registers is chosen by placement, so every scan input is also
# timed against the ring clock.
set_input_delay {*}$ring_edge -max $ring_test_budget -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports {scan_in[*]}]
