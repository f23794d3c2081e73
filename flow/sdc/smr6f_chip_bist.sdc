# Die with pad ring, MBIST mode

# Take the functional constraints whole. MBIST runs at speed on clk_core with
# test_mode and scan_en low, and no pin tells the two modes apart.
source flow/sdc/smr6f_chip.sdc
