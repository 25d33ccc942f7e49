{
  "top": "rce_slice",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_ram_desc.sv",
    "rtl/rce_desc_store.sv",
    "rtl/rce_dup_filter.sv",
    "rtl/rce_ram_free.sv",
    "rtl/rce_free_list.sv",
    "rtl/rce_match_array.sv",
    "rtl/rce_ram_peer.sv",
    "rtl/rce_peer_table.sv",
    "rtl/rce_slice_io.sv",
    "rtl/rce_slice_post_queue.sv",
    "rtl/rce_slice.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_32x46.sv",
    "rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_tb",
    "files": [
      "rtl/rce_axi_regs.sv",
      "rtl/rce_clock_gate.sv",
      "rtl/rce_clock_div.sv",
      "rtl/rce_cmd_ingress.sv",
      "rtl/rce_ctx_table.sv",
      "rtl/rce_egress.sv",
      "rtl/rce_hdr_ingress.sv",
      "rtl/rce_merge_station.sv",
      "rtl/rce_reset_sync.sv",
      "rtl/rce_spine_op_port.sv",
      "rtl/rce_station.sv",
      "rtl/rce_top.sv",
      "tb/rce_tb_pkg.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=limits",
      "+test=config",
      "+test=peer_traffic",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_phase +verilator+rand+reset+2",
      "+test=workload",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/rce_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
