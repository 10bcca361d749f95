rtl/ptw_pkg.sv
rtl/ptw_clock_gate.sv
rtl/ptw_sram_256x64.sv
rtl/ptw_sram_256x256.sv
rtl/ptw_sram_2p_128x64.sv
rtl/ptw_regs.sv
rtl/ptw_counters.sv
rtl/ptw_frame.sv
rtl/ptw_setup.sv
rtl/ptw_eval.sv
rtl/ptw_refine.sv
rtl/ptw_depth_loader.sv
rtl/ptw_cache_tags.sv
rtl/ptw_axi_read.sv
rtl/ptw_lead_fifo.sv
rtl/ptw_filter.sv
rtl/ptw_cache.sv
rtl/ptw.sv
