rtl/smr_host_writer.sv
tb/unit/host_writer_tb.sv
