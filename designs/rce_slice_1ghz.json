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
    "top": "rce_tb",
    "files": [
      "build/rce_top_eco1/src/rtl/rce_axi_regs.sv",
      "build/rce_top_eco1/src/rtl/rce_clock_gate.sv",
      "build/rce_top_eco1/src/rtl/rce_clock_div.sv",
      "build/rce_top_eco1/src/rtl/rce_cmd_ingress.sv",
      "build/rce_top_eco1/src/rtl/rce_ctx_table.sv",
      "build/rce_top_eco1/src/rtl/rce_egress.sv",
      "build/rce_top_eco1/src/rtl/rce_hdr_ingress.sv",
      "build/rce_top_eco1/src/rtl/rce_merge_station.sv",
      "build/rce_top_eco1/src/rtl/rce_reset_sync.sv",
      "build/rce_top_eco1/src/rtl/rce_spine_op_port.sv",
      "build/rce_top_eco1/src/rtl/rce_station.sv",
      "build/rce_top_eco1/src/rtl/rce_top.sv",
      "build/rce_top_eco1/src/tb/rce_tb_pkg.sv",
      "build/rce_top_eco1/src/tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=cases +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=random +seed=3 +period_ns=1.0",
      "+test=limits +period_ns=1.0",
      "+test=config +period_ns=1.0",
      "+test=peer_traffic +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=axi_reset +period_ns=1.0",
      "+test=reset_phase +verilator+rand+reset+2 +period_ns=1.0",
      "+test=workload +period_ns=1.0",
      "+test=counters +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rce_top_eco1/src/model/rce_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/grade.mk",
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
