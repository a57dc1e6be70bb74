# VOXEL STREAM
set vox_inputs [get_ports {vox_valid vox_coord[*] vox_feat[*] vox_last}]
set_input_delay {*}$core_edge -max $vox_budget $vox_inputs
set_input_delay {*}$core_edge -min 0 $vox_inputs
set_output_delay {*}$core_edge -max $vox_budget [get_ports vox_ready]
set_output_delay {*}$core_edge -min 0 [get_ports vox_ready]
