{
  "top": "iex_top",
  "files": [
    "rtl/iex_sync.sv",
    "rtl/iex_reset_sync.sv",
    "rtl/iex_clock_gate.sv",
    "rtl/iex_clock_mux.sv",
    "rtl/iex_sram_512x32.sv",
    "rtl/iex_sram_256x32.sv",
    "rtl/iex_ddr_out.sv",
    "rtl/iex_clock_forward.sv",
    "rtl/iex_rx.sv",
    "rtl/iex_sample_fifo.sv",
    "rtl/iex_core_seq.sv",
    "rtl/iex_pfb_coefficients.sv",
    "rtl/iex_multiply_add.sv",
    "rtl/iex_fft_twiddles.sv",
    "rtl/iex_sine_table.sv",
    "rtl/iex_polyphase.sv",
    "rtl/iex_fft.sv",
    "rtl/iex_cp_detector.sv",
    "rtl/iex_timing_loop.sv",
    "rtl/iex_excision.sv",
    "rtl/iex_tx.sv",
    "rtl/iex_regs.sv",
    "rtl/iex_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iex_tb",
    "files": [
      "tb/iex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart +seed=1",
      "+test=core_reset +seed=2",
      "+test=reg_reset +seed=3",
      "+test=transfer +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=sweep_reset +seed=7",
      "+test=cases +case=threshold,threshold_idle,sweeps,wideband,fullscale",
      "+test=restart +case=workload,silence +seed=8",
      "+test=shift +seed=9",
      "+test=status_reset +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/iex_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iex_flow.sdc"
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
