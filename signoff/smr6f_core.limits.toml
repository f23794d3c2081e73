# Jamnagar-SMR six-channel core partition, fast grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells at six channels; ceiling at twice that, since synthesis settings alone move the count by half
cells = 62000

[limits]
# static drop share of the partition; the top's share is 1%, within 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline: a 1,978 um square core at 53% starting utilization at six channels,
# with 2% allowed for the spare cells and the rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 3990000
