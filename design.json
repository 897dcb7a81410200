{
  "top": "unukalhai",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_ram.sv",
    "rtl/ring_ram.sv",
    "rtl/intake.sv",
    "rtl/round_counter.sv",
    "rtl/line_scheduler.sv",
    "rtl/mac_lane.sv",
    "rtl/equalizer.sv",
    "rtl/ring_port.sv",
    "rtl/tap_arbiter.sv",
    "rtl/front_end.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_engine.sv",
    "rtl/tone_fifo.sv",
    "rtl/tx_intake.sv",
    "rtl/echo_canceller.sv",
    "rtl/window_port.sv",
    "rtl/back_end.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/window_bridge.sv",
    "rtl/status_counters.sv",
    "rtl/trainer_mac.sv",
    "rtl/tap_trainer.sv",
    "rtl/control.sv",
    "rtl/unukalhai.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "clk_ctrl",
      "period_ns": 17.0212,
      "target_ns": 17.0212
    },
    {
      "port": "clk_adc",
      "period_ns": 28.3061,
      "target_ns": 28.3061
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unukalhai_tb",
    "files": [
      "tb/sample_source.sv",
      "tb/transmit_source.sv",
      "tb/tone_checker.sv",
      "tb/axi_lite_master.sv",
      "tb/unukalhai_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=backpressure",
      "+test=tx_faults",
      "+test=windows",
      "+test=training",
      "+test=offsets",
      "+test=framing",
      "+test=reset_min +seed=2",
      "+test=backpressure +seed=3",
      "+test=long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
