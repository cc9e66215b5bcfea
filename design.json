{
  "top": "sbt_engine",
  "files": [
    "rtl/sbt_pkg.sv",
    "rtl/sbt_band_compare.sv",
    "rtl/sbt_booth_mul.sv",
    "rtl/sbt_booth_recode.sv",
    "rtl/sbt_carry_save_adder.sv",
    "rtl/sbt_clock_gate.sv",
    "rtl/sbt_crossbar.sv",
    "rtl/sbt_csr_agent.sv",
    "rtl/sbt_csr_port.sv",
    "rtl/sbt_engine.sv",
    "rtl/sbt_fanout.sv",
    "rtl/sbt_front.sv",
    "rtl/sbt_lane.sv",
    "rtl/sbt_merge.sv",
    "rtl/sbt_merge_fifo.sv",
    "rtl/sbt_prefix_adder.sv",
    "rtl/sbt_reset_sync.sv",
    "rtl/sbt_sram_128x64.sv",
    "rtl/sbt_sram_256x64.sv",
    "rtl/sbt_sync_bit.sv",
    "rtl/sbt_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_csr",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbt_engine_tb",
    "files": [
      "tb/sbt_engine_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ready +seed=1",
      "+test=collisions +seed=2",
      "+test=clamp_wrap +seed=3",
      "+test=forwarding +seed=4",
      "+test=tables +seed=5",
      "+test=core_reset +seed=6",
      "+test=csr_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=cases"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbt_model.py",
  "macros": [
    "sram_128x64_1r1w",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
