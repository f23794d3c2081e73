# smr6_core layout settings of release 1.7

# the six-channel part's floorplan, then the settings of the mended parts
source flow/smr6/core.tcl
source flow/smr_mend/core.tcl
