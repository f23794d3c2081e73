include = "signoff/smr_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/smr_chip.v"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# the hardened core partition, with the views that its layout writes
[[macro]]
name = "smr_core"
lef = "build/smr_core/views/smr_core.lef"
gds = "build/smr_core/smr_core.gds"
lib = { slow = "build/smr_core/views/smr_core_slow.lib", typical = "build/smr_core/views/smr_core_typical.lib", fast = "build/smr_core/views/smr_core_fast.lib" }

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
