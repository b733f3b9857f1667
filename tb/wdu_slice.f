rtl/wdu_pkg.sv
rtl/wdu_clock_gate.sv
rtl/wdu_sram_256x128.sv
rtl/wdu_sram_32x46.sv
rtl/wdu_parity.sv
rtl/wdu_ring_write_buffer.sv
rtl/wdu_write_packer.sv
rtl/wdu_ring_request_copy.sv
rtl/wdu_ring_skid.sv
rtl/wdu_bank_scheduler.sv
rtl/wdu_window_issue.sv
rtl/wdu_window_cache.sv
rtl/wdu_window_assembler.sv
rtl/wdu_raw_ring.sv
rtl/wdu_mesh_store.sv
rtl/wdu_mesh_interp.sv
rtl/wdu_demosaic_site.sv
rtl/wdu_demosaic.sv
rtl/wdu_blend.sv
rtl/wdu_pixel_output.sv
rtl/wdu_slice_control.sv
rtl/wdu_slice.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_32x46.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/wdu_model_pkg.sv
tb/wdu_slice_tb.sv
