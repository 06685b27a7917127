{
  "top": "packetizer",
  "files": [
    "rtl/packetizer_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rs_encoder.sv",
    "rtl/framer.sv",
    "rtl/frame_scheduler.sv",
    "rtl/stream_mux.sv",
    "rtl/stream_buffer.sv",
    "rtl/tunnel.sv",
    "rtl/ingress.sv",
    "rtl/back_channel.sv",
    "rtl/register_file.sv",
    "rtl/packetizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "bc_clk",
      "period_ns": 21.333,
      "target_ns": 21.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "bc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "packetizer_tb",
    "files": [
      "tb/packetizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=bc_reset",
      "+test=header_errors",
      "+test=stream_control",
      "+test=back_channel",
      "+test=resync",
      "+test=registers",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/packetizer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/packetizer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
