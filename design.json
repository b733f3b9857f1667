{
  "top": "wdu_top",
  "files": [
    "rtl/wdu_pkg.sv",
    "rtl/wdu_clock_gate.sv",
    "rtl/wdu_sync.sv",
    "rtl/wdu_reset_sync.sv",
    "rtl/wdu_sram_256x128.sv",
    "rtl/wdu_sram_32x46.sv",
    "rtl/wdu_parity.sv",
    "rtl/wdu_ring_write_buffer.sv",
    "rtl/wdu_write_packer.sv",
    "rtl/wdu_ring_request_copy.sv",
    "rtl/wdu_ring_skid.sv",
    "rtl/wdu_bank_scheduler.sv",
    "rtl/wdu_window_issue.sv",
    "rtl/wdu_window_cache.sv",
    "rtl/wdu_window_assembler.sv",
    "rtl/wdu_raw_ring.sv",
    "rtl/wdu_mesh_store.sv",
    "rtl/wdu_mesh_interp.sv",
    "rtl/wdu_demosaic_site.sv",
    "rtl/wdu_demosaic.sv",
    "rtl/wdu_blend.sv",
    "rtl/wdu_pixel_output.sv",
    "rtl/wdu_slice_control.sv",
    "rtl/wdu_slice.sv",
    "rtl/wdu_raw_distributor.sv",
    "rtl/wdu_mesh_distributor.sv",
    "rtl/wdu_frame_sequencer.sv",
    "rtl/wdu_register_port.sv",
    "rtl/wdu_register_file.sv",
    "rtl/wdu_pixel_stage.sv",
    "rtl/wdu_top_elastic.sv",
    "rtl/wdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdu_top_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/wdu_model_pkg.sv",
      "tb/wdu_top_tb.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload",
      "+test=frames +ram_flip_write=0 +frames=4",
      "+test=lead",
      "+test=camstop +variant=stop,drop,pause,skip,next,bothskip +skipped=2",
      "+test=camstop +variant=skip +skips=2 +rows=96",
      "+test=registers,resets,lock",
      "+test=latemesh",
      "+test=camstop +variant=ahead +first_eye=1",
      "+test=blanking",
      "+test=linkstall,lastband",
      "+test=camstop +variant=ahead +first_eye=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wdu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "wdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdu_top/config.mk",
    "sdc": [
      "constraints/wdu_top_func.sdc"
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
