{
  "top": "wasaga_iqc",
  "files": [
    "rtl/wiq_pkg.sv",
    "rtl/wiq_float_pkg.sv",
    "rtl/wiq_axi_slave.sv",
    "rtl/wiq_buffer.sv",
    "rtl/wiq_capture_sequencer.sv",
    "rtl/wiq_clock_gate.sv",
    "rtl/wiq_corrector.sv",
    "rtl/wiq_corrector_csa.sv",
    "rtl/wiq_corrector_product.sv",
    "rtl/wiq_corrector_register.sv",
    "rtl/wiq_correlator.sv",
    "rtl/wiq_correlator_lane.sv",
    "rtl/wiq_correlator_product.sv",
    "rtl/wiq_estimation_control.sv",
    "rtl/wiq_estimator.sv",
    "rtl/wiq_float_add.sv",
    "rtl/wiq_float_mul.sv",
    "rtl/wiq_float_norm.sv",
    "rtl/wiq_lane.sv",
    "rtl/wiq_lane_capture.sv",
    "rtl/wiq_lane_fifo.sv",
    "rtl/wiq_reciprocal.sv",
    "rtl/wiq_regfile.sv",
    "rtl/wiq_reset_sync.sv",
    "rtl/wiq_scheduler.sv",
    "rtl/wiq_solver.sv",
    "rtl/wiq_sram.sv",
    "rtl/wiq_sync.sv",
    "rtl/wasaga_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wasaga_iqc_tb",
    "files": [
      "tb/wasaga_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=axi",
      "+test=resets",
      "+test=lanes",
      "+test=schedule",
      "+test=lanereset",
      "+test=discards",
      "+test=subband",
      "+test=review",
      "+test=lane_fault",
      "+test=pre_arm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wiq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wasaga_iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
