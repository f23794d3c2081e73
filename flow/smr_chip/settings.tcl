# smr_chip layout settings

# Each line is one setting of one stage, so that the make rules can tell
# which stage a change touches.

# kit
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(corner) slow_1p08V_125C
set kit(io_corner) slow_1p08V_3p0V_125C
set kit(site) CoreSite
set kit(threads) 4

# chip
set chip(ring_um) 60
set chip(pad_length_um) 180
set chip(bondpad_um) 70
set chip(seal_ring_um) 70
set chip(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# pads
set pads(corner) sg13g2_Corner
set pads(fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pads(bondpad) bondpad_70x70
set pads(bondpad_offset) {5.0 -70.0}

# ring
set ring(layers) {TopMetal1 TopMetal2}
set ring(width_um) 20
set ring(spacing_um) 5
set ring(pad_offset_um) 5

# placement
set placement(density) 0.60
