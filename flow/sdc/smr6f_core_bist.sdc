# Core partition, MBIST mode

# Take the functional constraints whole. MBIST runs at speed on clk_core with
# test_mode and scan_en low, and no pin tells the two modes apart, so the
# BIST ports of the macros and the functional ports are timed in both.
source flow/sdc/smr6f_core.sdc
