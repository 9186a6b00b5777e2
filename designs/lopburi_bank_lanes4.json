{
  "top": "lopburi_bank",
  "files": [
    "rtl/lopburi_pkg.sv",
    "rtl/lopburi_gf_pkg.sv",
    "rtl/lopburi_sync.sv",
    "rtl/lopburi_reset_sync.sv",
    "rtl/lopburi_clock_gate.sv",
    "rtl/lopburi_sram_data.sv",
    "rtl/lopburi_sram_tag.sv",
    "rtl/lopburi_sram_map.sv",
    "rtl/lopburi_tag_secded.sv",
    "rtl/lopburi_map_secded.sv",
    "rtl/lopburi_plru.sv",
    "rtl/lopburi_encoder.sv",
    "rtl/lopburi_decode_lane.sv",
    "rtl/lopburi_decode.sv",
    "rtl/lopburi_column.sv",
    "rtl/lopburi_erasure_map.sv",
    "rtl/lopburi_request.sv",
    "rtl/lopburi_response.sv",
    "rtl/lopburi_apb_counter.sv",
    "rtl/lopburi_apb.sv",
    "rtl/lopburi_regs.sv",
    "rtl/lopburi_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lopburi_tb",
    "files": [
      "tb/lopburi_fault_pkg.sv",
      "tb/lopburi_ref_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/lopburi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=errors",
      "+test=failed_macro",
      "+test=mark_visibility",
      "+test=latency",
      "+test=apb_map",
      "+test=core_reset",
      "+test=apb_reset"
    ],
    "defines": {
      "LOPBURI_LANES": "4"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/lopburi/bank.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lanes4_settings.tcl",
    "sdc": [
      "constraints/lopburi_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "read_gbps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Chip Guard ECC: An Efficient, Low-Latency Method",
      "Fault-Tolerant Design and Reliability Assessment of SRAM Storage"
    ]
  },
  "defines": {
    "LOPBURI_LANES": "4"
  }
}
