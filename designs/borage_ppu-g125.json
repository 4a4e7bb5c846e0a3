{
  "top": "borage_ppu",
  "files": [
    "rtl/ppu_adc_capture.sv",
    "rtl/ppu_clock_gate.sv",
    "rtl/ppu_baseline.sv",
    "rtl/ppu_clock_mux.sv",
    "rtl/ppu_event_out.sv",
    "rtl/ppu_fit_accumulate.sv",
    "rtl/ppu_fit_column.sv",
    "rtl/ppu_fit_feed.sv",
    "rtl/ppu_fit_normalize.sv",
    "rtl/ppu_fit_subtract.sv",
    "rtl/ppu_fit.sv",
    "rtl/ppu_sram_history.sv",
    "rtl/ppu_history.sv",
    "rtl/ppu_lockup_latch.sv",
    "rtl/ppu_onset_divider.sv",
    "rtl/ppu_onset_queue.sv",
    "rtl/ppu_onset.sv",
    "rtl/ppu_sync.sv",
    "rtl/ppu_sample_fifo.sv",
    "rtl/ppu_sram_template.sv",
    "rtl/ppu_template.sv",
    "rtl/ppu_lane.sv",
    "rtl/ppu_revision.sv",
    "rtl/ppu_apb_core.sv",
    "rtl/ppu_apb.sv",
    "rtl/ppu_counters.sv",
    "rtl/ppu_sram_event.sv",
    "rtl/ppu_event_buffer.sv",
    "rtl/ppu_lane_link.sv",
    "rtl/ppu_merge.sv",
    "rtl/ppu_reset_stretch.sv",
    "rtl/ppu_reset_sync.sv",
    "rtl/ppu_reset.sv",
    "rtl/ppu_stream_out.sv",
    "rtl/ppu_strobes.sv",
    "rtl/ppu_ts_mark.sv",
    "rtl/borage_ppu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ro_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "borage_ppu_tb",
    "files": [
      "tb/ppu_tb_pkg.sv",
      "tb/ppu_tb_apb.sv",
      "tb/ppu_tb_adc.sv",
      "tb/ppu_tb_stream.sv",
      "tb/borage_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/single_phases",
      "tests/cases/random_four",
      "tests/cases/pileup_pairs",
      "tests/cases/rate_four",
      "tests/cases/ties",
      "tests/cases/mark_load",
      "tests/cases/baseline_rates",
      "tests/cases/amplitude_clip"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=pileup",
      "+test=resets_core",
      "+test=resets_port",
      "+test=order",
      "+test=backpressure",
      "+test=registers",
      "+test=control",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ppu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/borage_ppu.func.sdc",
      "constraints/borage_ppu.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_rate_kps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
