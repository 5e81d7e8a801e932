{
  "top": "cee_part",
  "files": [
    "rtl/lib/cee_clock_gate.sv",
    "rtl/lib/cee_sram_bitmap.sv",
    "rtl/lib/cee_sram_counter.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cee_tb",
    "files": [
      "rtl/lib/cee_sram_profile.sv",
      "rtl/top/*.sv",
      "tb/cee_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=send_alone",
      "+test=silent_mix",
      "+test=backpressure,long_backpressure",
      "+test=key_change,lost_segments",
      "+test=counters",
      "+test=reset",
      "+test=scan_race,token_race",
      "+test=held_send_tuple,held_send_wait",
      "+test=silent_rate",
      "+test=tick_order"
    ],
    "instance": "dut.u_part_nw"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cee_part/config.mk",
    "sdc": [
      "constraints/cee_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}