{
  "top": "ftc",
  "files": [
    "build/handshake/src/rtl/ftc_clock_gate.sv",
    "build/handshake/src/rtl/ftc_clock_mux.sv",
    "build/handshake/src/rtl/ftc_sync.sv",
    "build/handshake/src/rtl/ftc_reset_sync.sv",
    "build/handshake/src/rtl/ftc_buffer_ram.sv",
    "build/handshake/src/rtl/ftc_buffer.sv",
    "build/handshake/src/rtl/ftc_ingress.sv",
    "build/handshake/src/rtl/ftc_reader.sv",
    "build/handshake/src/rtl/ftc_slot_parser.sv",
    "build/handshake/src/rtl/ftc_dict_bank.sv",
    "build/handshake/src/rtl/ftc_conflict.sv",
    "build/handshake/src/rtl/ftc_dictionary.sv",
    "build/handshake/src/rtl/ftc_packer.sv",
    "build/handshake/src/rtl/ftc_egress.sv",
    "build/handshake/src/rtl/ftc_counters.sv",
    "build/handshake/src/rtl/ftc_ring_node.sv",
    "build/handshake/src/rtl/ftc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fclk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ftc_tb",
    "files": [
      "build/handshake/src/tb/ftc_model.sv",
      "build/handshake/src/tb/ftc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=conflict",
      "+test=overflow",
      "+test=ppm",
      "+test=ring",
      "+test=backpressure",
      "+test=reset_fclk",
      "+test=reset_cclk",
      "+test=reset_rclk",
      "+test=reset_all",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/handshake/src/tb/ftc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
