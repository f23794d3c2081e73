include = "signoff/smr6f_core.limits.toml"
design = "designs/smr6f_core.json"

# the host drops spi_cs_n a fixed time before the first SCK rise, so the two keep their phase
related_clocks = [["spi_cs", "spi_sck"]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The layout is given as DEF, because the sign-off tools cannot read the
# router's own database.
[files]
synth = "build/smr6f/synth/smr6f_core.v"
def = "build/smr6f_core/5_2_eco.def"
gds = "build/smr6f_core/smr6f_core.gds"

# Leave out the kit's extra rules, as a release does for a block of over
# 10,000 cells. They run flat on one core, for hours at this size.
[decks]
extra_rules = false

# one constraint file for each mode; func is the main mode
[[mode]]
name = "func"
sdc = ["flow/sdc/smr6f_core.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/smr6f_core_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/smr_core_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/smr6_core_capture.sdc"]

# partition budgets: the chip's pin budgets with the pads taken off (runs/port_budgets.rst)
[[timing.port]]
name = "smp_l*"
modes = ["func", "bist"]
input_ns = [3.9, 41.9]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [4.9, 40.8]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [4.9, 40.8]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 10.8]
against = "pin"

[[timing.port]]
name = "spi_miso_oe"
modes = ["func", "bist"]
output_ns = [0.0, 10.8]
against = "pin"

# tester timing in scan shift and capture, with the pads taken off
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [1.9, 10.8]
output_ns = [0.0, 15.8]
against = "pin"

# the input pads drive the partition, and its outputs see a pad input and its wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 100

# the spi_cs_n fall, which arms the SPI frame logic; the host's SCK period
[[timing.clock]]
name = "spi_cs"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# outside pins, each into its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["pps", "test_spare"]
reason = "asynchronous pins from the board"

[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_fifo.write_gray", "g_band[*].u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_band[*].u_fifo.dropped"]
reason = "sticky FIFO overflow flag, held until the next sample reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_slave.u_frame.req_toggle", "u_spi_slave.u_frame.late_toggle", "u_spi_slave.u_bus.ack_toggle"]
reason = "request, late and acknowledge toggles of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["g_band[*].u_fifo.store"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.u_frame.hold_write", "u_spi_slave.u_frame.hold_addr", "u_spi_slave.u_frame.hold_wdata"]
reason = "hold register, loaded with the request toggle and read after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata"]
reason = "read word, held with the acknowledge toggle and loaded after its synchronizer"

# the sample hold asserts the sample reset, which its own synchronizer releases
[[crossing]]
scheme = "reset"
from = ["u_regs.ctrl", "u_mbist.busy"]
reason = "receiver and sample resets into the sample reset synchronizer"

# the chip reset into the reset synchronizers and the SCK-side acknowledge synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.u_sync.*", "u_clock_reset.u_sample_reset.u_sync.*", "u_spi_slave.u_frame.u_ack_sync.*"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released by each domain's synchronizer"

# the chip reset straight into the SCK registers that a frame reset must not clear
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clock_reset.frame_armed", "u_spi_slave.u_frame.hold_write", "u_spi_slave.u_frame.hold_addr", "u_spi_slave.u_frame.hold_wdata", "u_spi_slave.u_frame.req_toggle", "u_spi_slave.u_frame.late_toggle"]
modes = ["func", "bist"]
reason = "SCK runs only in frames, and after a chip reset the frame logic stays held until spi_cs_n has been high once, so none of these registers loads near the release; frame_armed loads a constant 1"

# scan chains, stitched by the layout after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the four chains from scan_in to scan_out, where the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock net to another, transparent while the launching clock is low"

# the kit's corners, with the I/O cells' Liberty, which the bench needs for the pad ring around the core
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
