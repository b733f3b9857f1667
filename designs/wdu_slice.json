{
  "top": "wdu_slice",
  "files": [
    "rtl/wdu_pkg.sv",
    "rtl/wdu_clock_gate.sv",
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
    "rtl/wdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdu_slice_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/wdu_model_pkg.sv",
      "tb/wdu_slice_tb.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload +strip=1",
      "+test=identity +strip=0",
      "+test=late_mesh +strip=3",
      "+test=bounds +strip=2",
      "+test=frames +strip=1",
      "+test=span12 +strip=2",
      "+test=parity +strip=0 +ram_flip_write=10",
      "+test=parity +strip=3 +ram_flip_write=51",
      "+test=parity +strip=2 +ram_flip_write=1",
      "+test=reset +strip=1",
      "+test=stalls +strip=2",
      "+test=stalls +strip=0 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wdu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdu_slice/config.mk",
    "sdc": [
      "constraints/wdu_slice_func.sdc"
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
