name,figure,value
spu,bench_beat_to_parent_cycles,16
spu,bench_blocky_tile_cycles,268.25
spu,bench_children_per_cycle_full_and_tile20,0.528
spu,bench_children_per_cycle_tile1,0.196
spu,bench_children_per_cycle_tile20,0.645
spu,bench_children_per_cycle_tile64,0.928
spu,bench_parent_latency_floor_cycles,3
spu,bench_peak_end_ns,2628.33
spu,bench_peak_start_ns,308.039
spu,bench_reduce_lanes,64
spu,bench_stall_cycles_tile20_after_full,246.2
spu,bench_tile_cycles,261.1
spu,bench_tile_drain_cycles,271
spu,cell_area_um2,9115.45
spu,core_area_um2,46337.8
spu,die_area_um2,48516.6
spu,excepted_endpoints,696
spu,exceptions,9
spu,hold_slack_ns,0.011108
spu,max_delays_ns,0.889
spu,period_ns,0.889
spu,power_mw,107.665
spu,setup_slack_ns,0.039579
spu,synth_cells,50641
spu,tile_cycles_full_width,261.1
spu,timed_endpoints,56296
spu,wire_length_um,445736
spu_1g2,bench_beat_to_parent_cycles,16
spu_1g2,bench_blocky_tile_cycles,265.75
spu_1g2,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2,bench_children_per_cycle_tile1,0.196
spu_1g2,bench_children_per_cycle_tile20,0.645
spu_1g2,bench_children_per_cycle_tile64,0.928
spu_1g2,bench_parent_latency_floor_cycles,3
spu_1g2,bench_peak_end_ns,2466.93
spu_1g2,bench_peak_start_ns,293.633
spu_1g2,bench_reduce_lanes,64
spu_1g2,bench_stall_cycles_tile20_after_full,246
spu_1g2,bench_tile_cycles,261
spu_1g2,bench_tile_drain_cycles,271
spu_1g2,cell_area_um2,8764.32
spu_1g2,core_area_um2,46337.8
spu_1g2,die_area_um2,48516.6
spu_1g2,excepted_endpoints,696
spu_1g2,exceptions,9
spu_1g2,hold_slack_ns,0.006331
spu_1g2,max_delays_ns,0.833
spu_1g2,period_ns,0.833
spu_1g2,power_mw,114.211
spu_1g2,setup_slack_ns,0.027704
spu_1g2,synth_cells,46203
spu_1g2,tile_cycles_full_width,261
spu_1g2,timed_endpoints,56296
spu_1g2,wire_length_um,440241
spu_1g2_compact,bench_beat_to_parent_cycles,16
spu_1g2_compact,bench_blocky_tile_cycles,265.75
spu_1g2_compact,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2_compact,bench_children_per_cycle_tile1,0.196
spu_1g2_compact,bench_children_per_cycle_tile20,0.645
spu_1g2_compact,bench_children_per_cycle_tile64,0.928
spu_1g2_compact,bench_parent_latency_floor_cycles,3
spu_1g2_compact,bench_peak_end_ns,2466.93
spu_1g2_compact,bench_peak_start_ns,293.633
spu_1g2_compact,bench_reduce_lanes,64
spu_1g2_compact,bench_stall_cycles_tile20_after_full,246
spu_1g2_compact,bench_tile_cycles,261
spu_1g2_compact,bench_tile_drain_cycles,271
spu_1g2_compact,cell_area_um2,8700.16
spu_1g2_compact,core_area_um2,37901.8
spu_1g2_compact,die_area_um2,39875.4
spu_1g2_compact,excepted_endpoints,696
spu_1g2_compact,exceptions,9
spu_1g2_compact,hold_slack_ns,0.009289
spu_1g2_compact,max_delays_ns,0.833
spu_1g2_compact,period_ns,0.833
spu_1g2_compact,power_mw,110.93
spu_1g2_compact,setup_slack_ns,0.01585
spu_1g2_compact,synth_cells,46425
spu_1g2_compact,tile_cycles_full_width,261
spu_1g2_compact,timed_endpoints,56372
spu_1g2_compact,wire_length_um,425806
spu_1g2_compact_eco2,bench_beat_to_parent_cycles,16
spu_1g2_compact_eco2,bench_blocky_tile_cycles,265.75
spu_1g2_compact_eco2,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2_compact_eco2,bench_children_per_cycle_tile1,0.196
spu_1g2_compact_eco2,bench_children_per_cycle_tile20,0.645
spu_1g2_compact_eco2,bench_children_per_cycle_tile64,0.928
spu_1g2_compact_eco2,bench_parent_latency_floor_cycles,3
spu_1g2_compact_eco2,bench_peak_end_ns,2466.93
spu_1g2_compact_eco2,bench_peak_start_ns,293.633
spu_1g2_compact_eco2,bench_reduce_lanes,64
spu_1g2_compact_eco2,bench_stall_cycles_tile20_after_full,246
spu_1g2_compact_eco2,bench_tile_cycles,261
spu_1g2_compact_eco2,bench_tile_drain_cycles,271
spu_1g2_compact_eco2,cell_area_um2,8700.16
spu_1g2_compact_eco2,core_area_um2,37901.8
spu_1g2_compact_eco2,die_area_um2,39875.4
spu_1g2_compact_eco2,excepted_endpoints,696
spu_1g2_compact_eco2,exceptions,9
spu_1g2_compact_eco2,hold_slack_ns,0.009289
spu_1g2_compact_eco2,max_delays_ns,0.833
spu_1g2_compact_eco2,period_ns,0.833
spu_1g2_compact_eco2,power_mw,110.93
spu_1g2_compact_eco2,setup_slack_ns,0.01585
spu_1g2_compact_eco2,synth_cells,46423
spu_1g2_compact_eco2,tile_cycles_full_width,261
spu_1g2_compact_eco2,timed_endpoints,56372
spu_1g2_compact_eco2,wire_length_um,425862
spu_1g2_lp,bench_beat_to_parent_cycles,16
spu_1g2_lp,bench_blocky_tile_cycles,265.75
spu_1g2_lp,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2_lp,bench_children_per_cycle_tile1,0.196
spu_1g2_lp,bench_children_per_cycle_tile20,0.645
spu_1g2_lp,bench_children_per_cycle_tile64,0.928
spu_1g2_lp,bench_parent_latency_floor_cycles,3
spu_1g2_lp,bench_peak_end_ns,2466.93
spu_1g2_lp,bench_peak_start_ns,293.633
spu_1g2_lp,bench_reduce_lanes,64
spu_1g2_lp,bench_stall_cycles_tile20_after_full,246
spu_1g2_lp,bench_tile_cycles,261
spu_1g2_lp,bench_tile_drain_cycles,271
spu_1g2_lp,cell_area_um2,8767.57
spu_1g2_lp,core_area_um2,46337.8
spu_1g2_lp,die_area_um2,48516.6
spu_1g2_lp,excepted_endpoints,696
spu_1g2_lp,exceptions,9
spu_1g2_lp,hold_slack_ns,0.002923
spu_1g2_lp,max_delays_ns,0.833
spu_1g2_lp,period_ns,0.833
spu_1g2_lp,power_mw,111.318
spu_1g2_lp,setup_slack_ns,0.030822
spu_1g2_lp,synth_cells,46454
spu_1g2_lp,tile_cycles_full_width,261
spu_1g2_lp,timed_endpoints,56372
spu_1g2_lp,wire_length_um,439585
spu_1g2_margin,bench_beat_to_parent_cycles,16
spu_1g2_margin,bench_blocky_tile_cycles,265.75
spu_1g2_margin,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2_margin,bench_children_per_cycle_tile1,0.196
spu_1g2_margin,bench_children_per_cycle_tile20,0.645
spu_1g2_margin,bench_children_per_cycle_tile64,0.928
spu_1g2_margin,bench_parent_latency_floor_cycles,3
spu_1g2_margin,bench_peak_end_ns,2466.93
spu_1g2_margin,bench_peak_start_ns,293.633
spu_1g2_margin,bench_reduce_lanes,64
spu_1g2_margin,bench_stall_cycles_tile20_after_full,246
spu_1g2_margin,bench_tile_cycles,261
spu_1g2_margin,bench_tile_drain_cycles,271
spu_1g2_margin,cell_area_um2,8679.05
spu_1g2_margin,core_area_um2,37901.8
spu_1g2_margin,die_area_um2,39875.4
spu_1g2_margin,excepted_endpoints,696
spu_1g2_margin,exceptions,9
spu_1g2_margin,hold_slack_ns,0.009079
spu_1g2_margin,max_delays_ns,0.833
spu_1g2_margin,period_ns,0.833
spu_1g2_margin,power_mw,111.048
spu_1g2_margin,setup_slack_ns,0.027712
spu_1g2_margin,synth_cells,46105
spu_1g2_margin,tile_cycles_full_width,261
spu_1g2_margin,timed_endpoints,56372
spu_1g2_margin,wire_length_um,432957
spu_1g2_slot128,bench_beat_to_parent_cycles,16
spu_1g2_slot128,bench_blocky_tile_cycles,265.75
spu_1g2_slot128,bench_children_per_cycle_full_and_tile20,0.529
spu_1g2_slot128,bench_children_per_cycle_tile1,0.196
spu_1g2_slot128,bench_children_per_cycle_tile20,0.645
spu_1g2_slot128,bench_children_per_cycle_tile64,0.928
spu_1g2_slot128,bench_parent_latency_floor_cycles,3
spu_1g2_slot128,bench_peak_end_ns,2466.93
spu_1g2_slot128,bench_peak_start_ns,293.633
spu_1g2_slot128,bench_reduce_lanes,64
spu_1g2_slot128,bench_stall_cycles_tile20_after_full,246
spu_1g2_slot128,bench_tile_cycles,261
spu_1g2_slot128,bench_tile_drain_cycles,271
spu_1g2_slot128,cell_area_um2,8774.96
spu_1g2_slot128,core_area_um2,37901.8
spu_1g2_slot128,die_area_um2,39875.4
spu_1g2_slot128,excepted_endpoints,696
spu_1g2_slot128,exceptions,9
spu_1g2_slot128,hold_slack_ns,0.003925
spu_1g2_slot128,max_delays_ns,0.833
spu_1g2_slot128,period_ns,0.833
spu_1g2_slot128,power_mw,125.98
spu_1g2_slot128,setup_slack_ns,0.026011
spu_1g2_slot128,synth_cells,45728
spu_1g2_slot128,tile_cycles_full_width,261
spu_1g2_slot128,timed_endpoints,56452
spu_1g2_slot128,wire_length_um,508989
spu_eco1,bench_beat_to_parent_cycles,16
spu_eco1,bench_blocky_tile_cycles,268.25
spu_eco1,bench_children_per_cycle_full_and_tile20,0.528
spu_eco1,bench_children_per_cycle_tile1,0.196
spu_eco1,bench_children_per_cycle_tile20,0.645
spu_eco1,bench_children_per_cycle_tile64,0.928
spu_eco1,bench_parent_latency_floor_cycles,3
spu_eco1,bench_peak_end_ns,2628.33
spu_eco1,bench_peak_start_ns,308.039
spu_eco1,bench_reduce_lanes,64
spu_eco1,bench_stall_cycles_tile20_after_full,246.2
spu_eco1,bench_tile_cycles,261.1
spu_eco1,bench_tile_drain_cycles,271
spu_eco1,cell_area_um2,9115.45
spu_eco1,core_area_um2,46337.8
spu_eco1,die_area_um2,48516.6
spu_eco1,excepted_endpoints,696
spu_eco1,exceptions,9
spu_eco1,hold_slack_ns,0.011399
spu_eco1,max_delays_ns,0.889
spu_eco1,period_ns,0.889
spu_eco1,power_mw,107.668
spu_eco1,setup_slack_ns,0.039579
spu_eco1,synth_cells,50425
spu_eco1,tile_cycles_full_width,261.1
spu_eco1,timed_endpoints,56296
spu_eco1,wire_length_um,446961
