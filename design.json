{
  "top": "beigel_flp",
  "files": [
    "rtl/test_mux.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_magnitude.sv",
    "rtl/fermat_lane.sv",
    "rtl/law_convert.sv",
    "rtl/leg_unit.sv",
    "rtl/search_control.sv",
    "rtl/fermat_search.sv",
    "rtl/frame_control.sv",
    "rtl/capture_writer.sv",
    "rtl/echo_capture.sv",
    "rtl/seq_divider.sv",
    "rtl/seq_multiplier.sv",
    "rtl/echo_extractor.sv",
    "rtl/echo_fifo.sv",
    "rtl/isqrt.sv",
    "rtl/surface_fit.sv",
    "rtl/frame_front.sv",
    "rtl/law_readout.sv",
    "rtl/mbist.sv",
    "rtl/revision_code.sv",
    "rtl/register_file.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_macro.sv",
    "rtl/sram_bank.sv",
    "rtl/flp_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/beigel_flp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "echo_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beigel_flp_tb",
    "files": [
      "tb/beigel_flp_tb_pkg.sv",
      "tb/echo_source.sv",
      "tb/law_monitor.sv",
      "tb/spi_host.sv",
      "tb/beigel_flp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=spi_reset",
      "+test=resets",
      "+test=fast_triggers",
      "+test=abort_capture",
      "+test=bist",
      "+test=curved",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "frame_time_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
