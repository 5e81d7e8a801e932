{
  "top": "cee_top",
  "files": [
    "rtl/lib/cee_clock_gate.sv",
    "rtl/lib/cee_sram_bitmap.sv",
    "rtl/lib/cee_sram_counter.sv",
    "rtl/lib/cee_sram_profile.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "cee_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cee_top/config.mk",
    "sdc": [
      "constraints/cee_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "tx_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}