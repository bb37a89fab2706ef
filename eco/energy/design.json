{
  "top": "fef_top",
  "files": [
    "build/energy/src/rtl/fef_pkg.sv",
    "build/energy/src/rtl/fef_axi_regs.sv",
    "build/energy/src/rtl/fef_bit_sync.sv",
    "build/energy/src/rtl/fef_clock_gate.sv",
    "build/energy/src/rtl/fef_compare_array.sv",
    "build/energy/src/rtl/fef_compress_tree.sv",
    "build/energy/src/rtl/fef_frame_queue.sv",
    "build/energy/src/rtl/fef_hit_test.sv",
    "build/energy/src/rtl/fef_jitter_test.sv",
    "build/energy/src/rtl/fef_judge.sv",
    "build/energy/src/rtl/fef_lane.sv",
    "build/energy/src/rtl/fef_matcher.sv",
    "build/energy/src/rtl/fef_merge.sv",
    "build/energy/src/rtl/fef_merge_input.sv",
    "build/energy/src/rtl/fef_out_buffer.sv",
    "build/energy/src/rtl/fef_position.sv",
    "build/energy/src/rtl/fef_refusal_ranges.sv",
    "build/energy/src/rtl/fef_register_bank.sv",
    "build/energy/src/rtl/fef_replay_buffer.sv",
    "build/energy/src/rtl/fef_reset_stage.sv",
    "build/energy/src/rtl/fef_reset_sync.sv",
    "build/energy/src/rtl/fef_sram_512x32.sv",
    "build/energy/src/rtl/fef_top.sv",
    "build/energy/src/rtl/fef_vector_table.sv",
    "build/energy/src/rtl/fef_window.sv"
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
      "build/energy/src/tb/fef_model.sv",
      "build/energy/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/energy/src/tb/fef_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=light +seed=1",
      "+test=light +seed=2 +neighbours=1",
      "+test=flash +seed=3 +energy=examples",
      "+test=refusals +seed=4",
      "+test=vectors +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +seed=8",
      "+test=wrap +seed=9",
      "+test=axi +seed=10",
      "+test=light +seed=11 +neighbours=2 +axi_late +energy=traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/energy/src/tb/fef_model.sv",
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
