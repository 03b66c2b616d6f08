{
  "top": "hebe",
  "files": [
    "rtl/hebe_coeff_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/bin_update.sv",
    "rtl/booth_encoder.sv",
    "rtl/capture.sv",
    "rtl/carry_save_tree.sv",
    "rtl/carry_select_adder.sv",
    "rtl/channelizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/deskew.sv",
    "rtl/fft64.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fit.sv",
    "rtl/hebe.sv",
    "rtl/lane_rx.sv",
    "rtl/multiplier.sv",
    "rtl/multiply_add.sv",
    "rtl/polyphase.sv",
    "rtl/reciprocal.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_rom.sv",
    "rtl/unpack.sv",
    "rtl/word_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "axi_clk",
      "period_ns": 24.39,
      "target_ns": 24.39
    },
    {
      "port": "lane_clk0",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hebe_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/lane_transmitter.sv",
      "tb/hebe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=1",
      "+test=skew4 +seed=1",
      "+test=skew5",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=1",
      "+test=reset_lane +seed=1",
      "+test=reset_lane +seed=2",
      "+test=marker_error +seed=1",
      "+test=axi",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hebe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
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
