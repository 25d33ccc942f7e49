{
  "top": "rce_top",
  "files": [
    "build/rce_top_1ghz_eco3/src/rtl/rce_pkg.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_axi_regs.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_clock_gate.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_clock_div.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_cmd_ingress.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_ctx_table.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_ram_desc.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_desc_store.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_dup_filter.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_egress.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_ram_free.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_free_list.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_hdr_ingress.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_match_array.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_merge_station.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_ram_peer.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_peer_table.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_reset_sync.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_slice_io.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_slice_post_queue.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_slice.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_spine_op_port.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_station.sv",
    "build/rce_top_1ghz_eco3/src/rtl/rce_top.sv",
    "build/rce_top_1ghz_eco3/src/rtl/macros/fakeregfile_128x64.sv",
    "build/rce_top_1ghz_eco3/src/rtl/macros/fakeregfile_32x46.sv",
    "build/rce_top_1ghz_eco3/src/rtl/macros/fakeregfile_64x64.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "build/rce_top_1ghz_eco3/src/tb/rce_tb_pkg.sv",
      "build/rce_top_1ghz_eco3/src/tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/rce_top_1ghz_eco3/src/model/rce_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "rce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/eco3.mk",
    "sdc": [
      "constraints/rce_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
