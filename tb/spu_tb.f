tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram7_256x256.v
tb/models/fakeram7_256x32.v
tb/models/fakeram7_64x256.v
tb/models/fakeram7_64x28.v
tb/models/fakeram_256x64.v
rtl/spu.sv
rtl/spu_clock_gate.sv
rtl/spu_counter_crossing.sv
rtl/spu_counters.sv
rtl/spu_feature_slots.sv
rtl/spu_gather.sv
rtl/spu_ingest.sv
rtl/spu_key_refill.sv
rtl/spu_map_output.sv
rtl/spu_merge_bank_leaf.sv
rtl/spu_merge_leaf.sv
rtl/spu_merge_node.sv
rtl/spu_merge_tree.sv
rtl/spu_output_stage.sv
rtl/spu_parent_output.sv
rtl/spu_reduce_column.sv
rtl/spu_reset_sync.sv
rtl/spu_ring_node.sv
rtl/spu_run_sorter.sv
rtl/spu_skid_buffer.sv
rtl/spu_sort.sv
rtl/spu_sort_bank.sv
rtl/spu_sort_leaf_queue.sv
rtl/spu_sort_refill_arbiter.sv
rtl/spu_sram_256x256.sv
rtl/spu_sram_256x32.sv
rtl/spu_sram_256x64.sv
rtl/spu_sram_64x256.sv
rtl/spu_sram_64x28.sv
rtl/spu_stride_crossing.sv
rtl/spu_sync_bit.sv
tb/spu_tb.sv
