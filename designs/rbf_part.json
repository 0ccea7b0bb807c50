{
  "top": "rbf_part",
  "files": [
    "rtl/rbf_part.v",
    "rtl/rbf_lane_frontend.v",
    "rtl/rbf_history_writer.v",
    "rtl/rbf_ready_count.v",
    "rtl/rbf_history_bank.v",
    "rtl/rbf_frame_control.v",
    "rtl/rbf_delay_states.v",
    "rtl/rbf_delay_update.v",
    "rtl/rbf_window_crossbar.v",
    "rtl/rbf_coef_memory.v",
    "rtl/rbf_interpolator.v",
    "rtl/rbf_beam_accumulator.v",
    "rtl/rbf_clock_gate.v",
    "rtl/rbf_sram_256x64.v",
    "rtl/rbf_sram_32x46.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kahayan_rbf_tb",
    "files": [
      "rtl/kahayan_rbf.v",
      "rtl/rbf_reset_sync.v",
      "rtl/rbf_sync_bit.v",
      "rtl/rbf_ring_interface.v",
      "rtl/rbf_ring_handshake.v",
      "rtl/rbf_register_file.v",
      "rtl/rbf_line_table.v",
      "rtl/rbf_line_control.v",
      "rtl/rbf_beam_summer.v",
      "rtl/rbf_depth_gain.v",
      "rtl/rbf_output_buffer.v",
      "rtl/rbf_sram_2048x39.v",
      "rtl/rbf_sram_256x128.v",
      "tb/kahayan_rbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=minimum_gap",
      "+test=slow_lanes",
      "+test=skew",
      "+test=skew_interval",
      "+test=full_scale",
      "+test=wraps",
      "+test=errors",
      "+test=realign",
      "+test=long_lines",
      "+test=lane_start",
      "+test=ring_registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbf_part/config.mk",
    "sdc": [
      "constraints/rbf_part/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "The Delay Multiply and Sum Beamforming Algorithm in Ultrasound B-Mode Medical Imaging (Matrone et al.), Section II"
    ]
  }
}
