{
  "top": "width_gap_checker",
  "files": [
    "rtl/wgc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/event_queue.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/contour_chainer.sv",
    "rtl/sync_2ff.sv",
    "rtl/defect_fifo.sv",
    "rtl/fraction_divider.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/edge_extractor.sv",
    "rtl/list_select.sv",
    "rtl/passthrough_pipe.sv",
    "rtl/pixel_input.sv",
    "rtl/report_output.sv",
    "rtl/reset_sync.sv",
    "rtl/rule_check.sv",
    "rtl/segment_store.sv",
    "rtl/sweep_list.sv",
    "rtl/sweep_output.sv",
    "rtl/sweep_engine.sv",
    "rtl/width_gap_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_rpt",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rpt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "width_gap_checker_tb",
    "files": [
      "tb/width_gap_checker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=geometry,review_edges,review_frames,swath_edge_steps",
      "+test=frames,frame_numbers",
      "+test=config,review_chamfer,review_chamfer_band,thin_features,thin_diagonals,noisy_slivers",
      "+test=dense,review_pads,review_conductors,short_line_burst",
      "+test=overflow,review_partial,review_diagonal_bus,continued_diagonal,full_horizontal_carry",
      "+test=burst,review_lingering,short_line_token,short_line_identity,short_line_frame_end",
      "+test=backpressure,diagonal_pairs_once,full_diagonal_carry",
      "+test=stall_frame,review_stall,short_line_backlog",
      "+test=resets_pixel",
      "+test=resets_report",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_line_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
