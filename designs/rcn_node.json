{
  "top": "rcn_node",
  "files": [
    "rtl/rcn_pkg.sv",
    "rtl/rcn_clock_gate.sv",
    "rtl/rcn_regfile_128x64.sv",
    "rtl/rcn_fp32_align.sv",
    "rtl/rcn_fp32_add.sv",
    "rtl/rcn_fp32_to_bf16.sv",
    "rtl/rcn_fp_flush.sv",
    "rtl/rcn_slice_input.sv",
    "rtl/rcn_slice_bitmap.sv",
    "rtl/rcn_slice_lane.sv",
    "rtl/rcn_slice_accumulate.sv",
    "rtl/rcn_slice_store.sv",
    "rtl/rcn_slice_output.sv",
    "rtl/rcn_slice.sv",
    "rtl/rcn_ram_256x64.sv",
    "rtl/rcn_reset.sv",
    "rtl/rcn_group_gate.sv",
    "rtl/rcn_link_credits.sv",
    "rtl/rcn_error_counter.sv",
    "rtl/rcn_ingress.sv",
    "rtl/rcn_flit_stage.sv",
    "rtl/rcn_config.sv",
    "rtl/rcn_desc_table.sv",
    "rtl/rcn_allocator.sv",
    "rtl/rcn_crossbar.sv",
    "rtl/rcn_merge.sv",
    "rtl/rcn_multicast.sv",
    "rtl/rcn_die_egress.sv",
    "rtl/rcn_up_egress.sv",
    "rtl/rcn_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rcn_tb",
    "files": [
      "tb/rcn_tb_pkg.sv",
      "tb/rcn_ref_pkg.sv",
      "tb/rcn_random.sv",
      "tb/rcn_link.sv",
      "tb/rcn_bench.sv",
      "tb/rcn_runs.sv",
      "tb/rcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=sameslot",
      "+test=config",
      "+test=errors",
      "+test=root",
      "+test=latency",
      "+test=reset_traffic",
      "+test=reset_edges",
      "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcn_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rcn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rcn_node_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
