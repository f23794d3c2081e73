rtl/smr_pkg.sv
rtl/smr_cordic_atan.sv
rtl/smr_loop_multiplier.sv
rtl/smr_loop_divider.sv
rtl/smr_loop_engine.sv
tb/unit/loop_engine_tb.sv
