# Jamnagar-SMR six-channel chip with pad ring, fast grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# pads and the core instance only; the core's own cells count at its level
cells = 120

[limits]
# static drop share of the top, from the pads to the core's pins; the core's share is 2%
ir_drop_pct = 1.0

# The chip's ports are the kit's bond pads on TopMetal2, so the signal layer
# bound stands at the core, where every signal wire of the logic runs.
[routing]
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# core clock, scan shift and capture at 25 MHz on the same pad
[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core clock at 130.944 MHz, eight periods of the sample clock, functional and at-speed MBIST
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.636
uncertainty_ns = [0.05, 0.25]

# forwarded sample clock, 16.368 MHz
[[timing.clock]]
name = "smp_clk"
modes = ["func", "bist"]
period_ns = 61.09
uncertainty_ns = [0.05, 0.25]

# SPI clock, 20 MHz at most
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# every other clock, generated clocks included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# sample data valid from 20 ns before to 4 ns after the smp_clk rising edge
[[timing.port]]
name = "smp_l*"
modes = ["func", "bist"]
input_ns = [4.0, 41.1]
against = "pin"

# SPI inputs set up 10 ns and held 5 ns around SCK rise
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [5.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [5.0, 40.0]
against = "pin"

# MISO valid within 20 ns of SCK fall, that is 5 ns before the next rise
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
against = "pin"

# tester timing in scan shift and capture, on every port that these modes time
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board driver and load on every pad, 10 pF as on MISO
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput: an engine applies each sample to its six channels in six of the 8.00 core cycles
[[goal]]
figure = "bench_engine_cycles_per_sample"
max = 6.0

# fade switch: dump to updated carrier word, aiding included
[[goal]]
figure = "bench_fade_switch_cycles"
max = 27

# March C- on all seven macros in parallel
[[goal]]
figure = "bench_mbist_cycles"
max = 6000

# outline: the 1,978 um core at 53% starting utilization, with core ring,
# I/O cells, bond pads and seal ring gap, is a 2,738 um square die; the
# core's 2% allowance gives a 2,758 um die at most
[[goal]]
figure = "die_area_um2"
max = 7605000
