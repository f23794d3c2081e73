rtl/smr_pkg.sv
rtl/smr_sync.sv
rtl/smr_spi_frame.sv
rtl/smr_spi_bus.sv
rtl/smr_spi_slave.sv
rtl/smr_regs.sv
tb/unit/spi_regs_tb.sv
