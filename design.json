{
  "top": "spu",
  "files": [
    "rtl/spu.sv",
    "rtl/spu_clock_gate.sv",
    "rtl/spu_counter_crossing.sv",
    "rtl/spu_counters.sv",
    "rtl/spu_feature_slots.sv",
    "rtl/spu_gather.sv",
    "rtl/spu_ingest.sv",
    "rtl/spu_key_refill.sv",
    "rtl/spu_map_output.sv",
    "rtl/spu_merge_bank_leaf.sv",
    "rtl/spu_merge_leaf.sv",
    "rtl/spu_merge_node.sv",
    "rtl/spu_merge_tree.sv",
    "rtl/spu_output_stage.sv",
    "rtl/spu_parent_output.sv",
    "rtl/spu_reduce_column.sv",
    "rtl/spu_reset_sync.sv",
    "rtl/spu_ring_node.sv",
    "rtl/spu_run_sorter.sv",
    "rtl/spu_skid_buffer.sv",
    "rtl/spu_sort.sv",
    "rtl/spu_sort_bank.sv",
    "rtl/spu_sort_leaf_queue.sv",
    "rtl/spu_sort_refill_arbiter.sv",
    "rtl/spu_sram_256x256.sv",
    "rtl/spu_sram_256x32.sv",
    "rtl/spu_sram_256x64.sv",
    "rtl/spu_sram_64x256.sv",
    "rtl/spu_sram_64x28.sv",
    "rtl/spu_stride_crossing.sv",
    "rtl/spu_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "tb/spu_tb.sv",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram7_64x28.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=strides +seed=1",
      "+test=sizes +seed=1",
      "+test=par_backpressure +seed=1",
      "+test=map_backpressure +seed=1",
      "+test=mixed +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=boot_order +seed=1",
      "+test=duplicates +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spu_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_full_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
