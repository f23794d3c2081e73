rtl/smr_pkg.sv
rtl/smr_clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/smr_code_gen_l1.sv
rtl/smr_code_gen_l2.sv
rtl/smr_code_gen_l5.sv
rtl/smr_corr_wipeoff.sv
rtl/smr_corr_channel.sv
rtl/smr_corr_engine.sv
tb/unit/corr_engine_tb.sv
