{
  "top": "fef_top",
  "files": [
    "rtl/fef_pkg.sv",
    "rtl/fef_axi_regs.sv",
    "rtl/fef_bit_sync.sv",
    "rtl/fef_clock_gate.sv",
    "rtl/fef_compare_array.sv",
    "rtl/fef_frame_queue.sv",
    "rtl/fef_hit_test.sv",
    "rtl/fef_jitter_test.sv",
    "rtl/fef_judge.sv",
    "rtl/fef_lane.sv",
    "rtl/fef_matcher.sv",
    "rtl/fef_merge.sv",
    "rtl/fef_merge_input.sv",
    "rtl/fef_out_buffer.sv",
    "rtl/fef_position.sv",
    "rtl/fef_refusal_ranges.sv",
    "rtl/fef_register_bank.sv",
    "rtl/fef_replay_buffer.sv",
    "rtl/fef_reset_stage.sv",
    "rtl/fef_reset_sync.sv",
    "rtl/fef_sram_512x32.sv",
    "rtl/fef_top.sv",
    "rtl/fef_vector_table.sv",
    "rtl/fef_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "axi_aclk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fef_tb",
    "files": [
      "tb/fef_model.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/fef_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=light +seed=1",
      "+test=light +seed=2 +neighbours=1",
      "+test=flash +seed=3",
      "+test=refusals +seed=4",
      "+test=vectors +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +seed=8",
      "+test=wrap +seed=9",
      "+test=axi +seed=10",
      "+test=light +seed=11 +neighbours=2 +axi_late"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fef_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fef.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
