{
  "top": "mgu_slice",
  "files": [
    "rtl/mgu_pkg.sv",
    "rtl/mgu_ram_1r1w_64x64.sv",
    "rtl/mgu_list_input.sv",
    "rtl/mgu_slice_head.sv",
    "rtl/mgu_merge_node.sv",
    "rtl/mgu_merge_tree.sv",
    "rtl/mgu_ram_1rw_256x64.sv",
    "rtl/mgu_slice_arbiter.sv",
    "rtl/mgu_page_bank.sv",
    "rtl/mgu_reorder.sv",
    "rtl/mgu_request_queue.sv",
    "rtl/mgu_slice.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mgu_tb",
    "files": [
      "rtl/mgu_ahb_regs.sv",
      "rtl/mgu_sync.sv",
      "rtl/mgu_cfg_handshake.sv",
      "rtl/mgu_fill_dist.sv",
      "rtl/mgu_list_dist.sv",
      "rtl/mgu_page_owner.sv",
      "rtl/mgu_top_fifo.sv",
      "rtl/mgu_bank_alloc.sv",
      "rtl/mgu_spine_stage.sv",
      "rtl/mgu_top_flag_stage.sv",
      "rtl/mgu_req_xbar.sv",
      "rtl/mgu_reset_sync.sv",
      "rtl/mgu_reset_gate.sv",
      "rtl/mgu_result.sv",
      "rtl/mgu_dest_alloc.sv",
      "rtl/mgu_rsp_xbar.sv",
      "rtl/mgu_top_query.sv",
      "rtl/mgu_top_broadcast.sv",
      "rtl/mgu_top_reset.sv",
      "rtl/mgu_top.sv",
      "tb/mgu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_banks",
      "+test=mix +seed=1",
      "+test=edges",
      "+test=pages",
      "+test=stalls",
      "+test=latency",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mgu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgu_slice/config.mk",
    "sdc": [
      "flow/sdc/mgu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gathered_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
