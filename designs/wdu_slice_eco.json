{
  "top": "wdu_slice",
  "files": [
    "build/eco/src/rtl/wdu_pkg.sv",
    "build/eco/src/rtl/wdu_clock_gate.sv",
    "build/eco/src/rtl/wdu_sram_256x128.sv",
    "build/eco/src/rtl/wdu_sram_32x46.sv",
    "build/eco/src/rtl/wdu_parity.sv",
    "build/eco/src/rtl/wdu_ring_write_buffer.sv",
    "build/eco/src/rtl/wdu_write_packer.sv",
    "build/eco/src/rtl/wdu_ring_request_copy.sv",
    "build/eco/src/rtl/wdu_ring_skid.sv",
    "build/eco/src/rtl/wdu_bank_scheduler.sv",
    "build/eco/src/rtl/wdu_window_issue.sv",
    "build/eco/src/rtl/wdu_window_cache.sv",
    "build/eco/src/rtl/wdu_window_assembler.sv",
    "build/eco/src/rtl/wdu_raw_ring.sv",
    "build/eco/src/rtl/wdu_mesh_store.sv",
    "build/eco/src/rtl/wdu_mesh_interp.sv",
    "build/eco/src/rtl/wdu_demosaic_site.sv",
    "build/eco/src/rtl/wdu_demosaic.sv",
    "build/eco/src/rtl/wdu_blend.sv",
    "build/eco/src/rtl/wdu_pixel_output.sv",
    "build/eco/src/rtl/wdu_slice_control.sv",
    "build/eco/src/rtl/wdu_slice.sv"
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
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/fakeram_32x46.sv",
      "build/eco/src/tb/wdu_model_pkg.sv",
      "build/eco/src/tb/wdu_slice_tb.sv"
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
      "+test=parity +strip=2 +ram_flip_write=1 +ram_read_alias=u_ring_bank1_even:01,u_ring_bank2_odd:40",
      "+test=reset +strip=1",
      "+test=stalls +strip=2",
      "+test=stalls +strip=0 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/wdu_model_pkg.sv",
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
