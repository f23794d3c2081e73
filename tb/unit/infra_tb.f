rtl/smr_pkg.sv
rtl/smr_sync.sv
rtl/smr_clock_gate.sv
rtl/smr_clock_mux.sv
rtl/smr_reset_sync.sv
rtl/smr_clock_reset.sv
rtl/smr_sample_fifo.sv
rtl/smr_mbist.sv
rtl/smr_mbist_collar.sv
rtl/smr_sram_512x32.sv
rtl/smr_sram_256x64.sv
rtl/smr_sram_64x64.sv
tb/cells/sg13g2_mux2_1.sv
tb/cells/sg13g2_slgcp_1.sv
tb/unit/infra_tb.sv
