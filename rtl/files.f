// =====================================================================
// files.f   RTL of natural_prd in compile order
// =====================================================================

rtl/prd_sync.sv
rtl/prd_reset_sync.sv
rtl/prd_clock_gate.sv
rtl/prd_sram_256x128.sv
rtl/prd_zc_rom.sv
rtl/prd_twiddle_rom.sv
rtl/prd_kernel_rom.sv
rtl/prd_recip_rom.sv
rtl/prd_root_setup.sv
rtl/prd_zc_gen.sv
rtl/prd_correlator.sv
rtl/prd_fft.sv
rtl/prd_divider.sv
rtl/prd_cancel_lane.sv
rtl/prd_peak_search.sv
rtl/prd_fit.sv
rtl/prd_decision.sv
rtl/prd_cancel.sv
rtl/prd_axis_in.sv
rtl/prd_axis_out.sv
rtl/prd_ahb_regs.sv
rtl/prd_config_cdc.sv
rtl/prd_sequencer.sv
rtl/natural_prd.sv
