{
  "top": "cavity",
  "files": [
    "rtl/anhinga_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/partial_product.sv",
    "rtl/pipelined_product.sv",
    "rtl/nco.sv",
    "rtl/offset_remover.sv",
    "rtl/demodulator.sv",
    "rtl/cic_decimator.sv",
    "rtl/image_gain.sv",
    "rtl/image_canceller.sv",
    "rtl/frequency_bin.sv",
    "rtl/calibration.sv",
    "rtl/cordic_vector.sv",
    "rtl/tuning_loop.sv",
    "rtl/upconverter.sv",
    "rtl/capture_buffer.sv",
    "rtl/revision_cell.sv",
    "rtl/cavity_registers.sv",
    "rtl/cavity.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "anhinga_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_512x64.sv",
      "rtl/register_port.sv",
      "rtl/top_registers.sv",
      "rtl/event_decode.sv",
      "rtl/cordic_rotate.sv",
      "rtl/square_root.sv",
      "rtl/split_multiplier.sv",
      "rtl/top_multiplier.sv",
      "rtl/program_sequencer.sv",
      "rtl/program_setpoint.sv",
      "rtl/sum_loop.sv",
      "rtl/counterphase_split.sv",
      "rtl/post_mortem.sv",
      "rtl/anhinga.sv",
      "model/anhinga_model.sv",
      "tb/cavity_environment.sv",
      "tb/anhinga_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_cavity0",
    "plusargs": [
      "+test=workload",
      "+test=counterphase",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=table_reset",
      "+test=freq_sweep",
      "+test=events",
      "+test=register_map",
      "+test=table_access",
      "+test=capture",
      "+test=quadrature"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anhinga_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cavity.sdc"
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
