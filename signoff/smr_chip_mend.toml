include = "signoff/smr_chip.limits.toml"
design = "designs/smr_chip_mend.json"
name = "smr_chip-mend"

# the 2.6 mm die with the kit's extra design rules runs past the default time-outs
patience = 3

# the mended core partition of release 1.6
[vars]
core = "build/smr_mend_core"

[files]
synth = "build/smr_mend/synth/smr_chip.v"
odb = "build/smr_mend_chip/smr_chip.odb"
gds = "build/smr_mend_chip/smr_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Asynchronous pins into the hardened core. Their synchronizers lie inside
# smr_core, which the top sees as a black box; the core's own crossing
# check judges them.
[[crossing]]
scheme = "other"
from = ["pps", "test_spare"]
to = ["u_core.pps", "u_core.test_spare"]
reason = "asynchronous pins from the board, each into its own two-flop synchronizer inside smr_core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "chip reset, asserted at once and released by each domain's synchronizer inside smr_core"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_core.scan_in"]
reason = "scan data, which the scan flip-flops inside smr_core take only in the shift mode, where it is timed against clk_core"

# The board's 10 pF lies above the output pads' Liberty limits, though
# inside the range of their tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_scan_out_*/pad"]
reason = "output pads into the board's 10 pF, beyond their Liberty limits of 2.1 to 6.5 pF and 1.2 ns, within their tables"

# the spi_cs_n fall, which arms the SPI frame logic; the host's SCK period
[[timing.clock]]
name = "spi_cs"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# one constraint file for each mode; func is the main mode
[[mode]]
name = "func"
sdc = ["flow/sdc/smr_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/smr_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/smr_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/smr_chip_capture.sdc"]

# the hardened core partition, with the views that its layout writes
[[macro]]
name = "smr_core"
lef = "$core/views/smr_core.lef"
gds = "$core/smr_core.gds"
lib = { slow = "$core/views/smr_core_slow.lib", typical = "$core/views/smr_core_typical.lib", fast = "$core/views/smr_core_fast.lib" }
report = "build/signoff/smr_core-mend/report.json"

# the kit's corners, with the I/O cells' Liberty of the matching corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
