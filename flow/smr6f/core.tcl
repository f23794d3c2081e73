# smr6f_core layout settings: the fast grade of the six-channel part, with
# clk_core at 7.636 ns. The six-channel part's settings are read first and
# those below take their place where they differ.
source flow/smr6/core.tcl
