name,figure,value
spu,bench_children_per_cycle_full_and_tile20,0.526
spu,bench_children_per_cycle_tile1,0.196
spu,bench_children_per_cycle_tile20,0.645
spu,bench_children_per_cycle_tile64,0.926
spu,bench_parent_latency_cycles,16
spu,bench_parent_latency_floor_cycles,2
spu,bench_peak_end_ns,2639.89
spu,bench_peak_start_ns,308.039
spu,bench_reduce_lanes,64
spu,bench_stall_cycles_tile20_after_full,248.2
spu,bench_tile_cycles,262.4
spu,bench_tile_drain_cycles,272
spu,cell_area_um2,9160.05
spu,core_area_um2,46337.8
spu,die_area_um2,48516.6
spu,excepted_endpoints,928
spu,exceptions,7
spu,hold_slack_ns,0.00255
spu,max_delays_ns,10.889
spu,period_ns,0.889
spu,power_mw,114.328
spu,setup_slack_ns,0.054119
spu,synth_cells,49298
spu,tile_cycles_full_width,262.4
spu,timed_endpoints,55156
spu,wire_length_um,452595
