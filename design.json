{
  "top": "jabugo_bmd",
  "files": [
    "rtl/bmd_reset_sync.sv",
    "rtl/bmd_clock_gate.sv",
    "rtl/bmd_sram_128x64.sv",
    "rtl/bmd_sram_64x256.sv",
    "rtl/bmd_stream_in.sv",
    "rtl/bmd_parser.sv",
    "rtl/bmd_regs.sv",
    "rtl/bmd_decompressor.sv",
    "rtl/bmd_row_window.sv",
    "rtl/bmd_halo.sv",
    "rtl/bmd_slot_chain.sv",
    "rtl/bmd_cal_table.sv",
    "rtl/bmd_lane_select.sv",
    "rtl/bmd_lane.sv",
    "rtl/bmd_formatter.sv",
    "rtl/jabugo_bmd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.893, "target_ns": 0.893}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "jabugo_bmd_tb",
    "files": ["tb/jabugo_bmd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset", "+test=errors", "+test=halo +next=blank", "+test=chain +next=gaps",
                 "+test=arith", "+test=late +next=ahead", "+test=startup +next=early,slots", "+test=cal_reset",
                 "+test=behind", "+test=pace", "+test=late_drop"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmd_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jabugo_bmd.sdc"]},
  "goal": {"figure": "bench_cycles_per_pass", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
