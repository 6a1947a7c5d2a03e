rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/fe_if.sv
rtl/ref_gen.sv
rtl/lane.sv
rtl/writeback.sv
rtl/image_sram.sv
rtl/image_slice.sv
rtl/peak_tracker.sv
rtl/gaussian_fit.sv
rtl/fsk_decoder.sv
rtl/solver.sv
rtl/report_queue.sv
rtl/apb_regs.sv
rtl/fretwork.sv
