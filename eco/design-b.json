{
  "top": "ragusa_rca",
  "files": [
    "build/eco/src/rtl/rca_pkg.sv",
    "build/eco/src/rtl/ragusa_rca.sv",
    "build/eco/src/rtl/rca_clock_gate.sv",
    "build/eco/src/rtl/rca_ahb_slave.sv",
    "build/eco/src/rtl/rca_bridge_core.sv",
    "build/eco/src/rtl/rca_grant_fifo.sv",
    "build/eco/src/rtl/rca_grant_port.sv",
    "build/eco/src/rtl/rca_ingress.sv",
    "build/eco/src/rtl/rca_lane.sv",
    "build/eco/src/rtl/rca_lane_flags.sv",
    "build/eco/src/rtl/rca_lane_queue.sv",
    "build/eco/src/rtl/rca_lane_wheel.sv",
    "build/eco/src/rtl/rca_merge.sv",
    "build/eco/src/rtl/rca_occupancy.sv",
    "build/eco/src/rtl/rca_regs.sv",
    "build/eco/src/rtl/rca_reset_sync.sv",
    "build/eco/src/rtl/rca_sram_128x64.sv",
    "build/eco/src/rtl/rca_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_ragusa_rca",
    "files": [
      "build/eco/src/model/rca_model.sv",
      "build/eco/src/tb/tb_ragusa_rca.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=one_lane",
      "+test=backpressure",
      "+test=wheel",
      "+test=handles",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=raise_hold"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rca_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
