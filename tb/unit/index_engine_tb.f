rtl/smr_pkg.sv
rtl/smr_sync.sv
rtl/smr_index_divider.sv
rtl/smr_index_chain.sv
rtl/smr_index_result.sv
rtl/smr_index_engine.sv
tb/unit/index_engine_tb.sv
