# Die with pad ring, scan shift mode, flat timing only

# With spi_cs_n high the MISO pad's enable is held at 0, so the pad does not
# drive, and the head of scan chain 2, which the core's own pin shows, never
# reaches the spi_miso pin. The core's timing views leave this path out, so
# only the flat timing of both netlists needs the arc cut.
# Backed by the miso_enable proof.
set_disable_timing -from c2p -to pad [get_cells u_pad_spi_miso]
