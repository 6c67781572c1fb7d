rtl/pab_booth_pkg.sv
rtl/pab_sync.sv
rtl/pab_reset_sync.sv
rtl/pab_clock_gate.sv
rtl/pab_sram_256x64.sv
rtl/pab_sram_128x64.sv
rtl/pab_pass_through.sv
rtl/pab_capture.sv
rtl/pab_spectrum_store.sv
rtl/pab_pilot_ref.sv
rtl/pab_scheduler.sv
rtl/pab_derotate.sv
rtl/pab_ifft_stage.sv
rtl/pab_twiddle.sv
rtl/pab_magnitude.sv
rtl/pab_peak.sv
rtl/pab_divider.sv
rtl/pab_lane.sv
rtl/pab_engine.sv
rtl/pab_peak_log.sv
rtl/pab_fit.sv
rtl/pab_regs.sv
rtl/pab_apb_bridge.sv
rtl/pab.sv
