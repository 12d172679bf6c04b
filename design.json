{
  "top": "mesh_router",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/error_counters.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/local_input.sv",
    "rtl/mesh_input.sv",
    "rtl/mesh_router.sv",
    "rtl/output_port.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_decode.sv",
    "rtl/sram_256x32.sv",
    "rtl/switch_alloc.sv",
    "rtl/tmr_reg.sv",
    "rtl/tmr_voter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_cfg_i",
      "period_ns": 25.6,
      "target_ns": 25.6
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesh_router_tb",
    "files": [
      "tb/router_model.sv",
      "tb/router_scoreboard.sv",
      "tb/mesh_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=upsets",
      "+test=enables",
      "+test=backpressure",
      "+test=registers",
      "+test=local",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/router_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mesh_router_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
