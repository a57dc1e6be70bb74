# PARENT AND MAP STREAMS
set stream_inputs [get_ports {par_ready map_ready}]
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs

set stream_outputs [get_ports {par_valid par_coord[*] par_mask[*] par_feat[*] par_last map_valid map_data[*] map_last}]
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs
