{
  "top": "acq_engine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/event_counter.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/mbist_compare.sv",
    "rtl/carrier_nco.sv",
    "rtl/fft_sequencer.sv",
    "rtl/bank_crossbar.sv",
    "rtl/butterfly.sv",
    "rtl/twiddle_table.sv",
    "rtl/code_spectrum.sv",
    "rtl/grid_accumulator.sv",
    "rtl/peak_finder.sv",
    "rtl/interference_monitor.sv",
    "rtl/search_core.sv",
    "rtl/sample_fifo.sv",
    "rtl/capture_buffer.sv",
    "rtl/packet_rx.sv",
    "rtl/packet_tx.sv",
    "rtl/control.sv",
    "rtl/mbist.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 8.566,
      "target_ns": 8.566
    },
    {
      "port": "clk_fe",
      "period_ns": 61.035,
      "target_ns": 61.035
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=gps",
      "+test=beidou",
      "+test=glonass",
      "+test=cases",
      "+test=packets",
      "+test=contention",
      "+test=bist",
      "+test=overrun",
      "+test=reset_acq",
      "+test=reset_fe",
      "+test=reset_both",
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
