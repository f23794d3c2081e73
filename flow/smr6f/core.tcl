# smr6f_core layout settings: the fast grade of the six-channel part, with
# clk_core at 7.636 ns. The six-channel part's settings are read first and
# those below take their place where they differ.
source flow/smr6/core.tcl

# Placement repair. At 7.636 ns every path of 1.3 under 0.874 ns of slack
# fails, and 1.2's worst path ran through nets of 125 to 171 fF driven by
# the smallest buffers and inverters, at 0.75 to 1.31 ns of slew. A slew of
# 1 ns at a scan flip-flop's D raises its setup time from 0.37 to 0.6 ns,
# and every such edge costs its load 0.2 to 0.5 ns over a sharp one, so
# repair holds every net to 0.75 ns, a tenth of the period, in place of the
# kit's 2.5 ns. The trial layout of run smr6f-trial-1 had 3,296 pins over
# 0.75 ns and 877 over 1 ns.
set placement(max_slew_ns) 0.75

# Driver sizing. Repair may not use the size-1 buffer and inverter, which
# took 40 to 100 fF of routed wire on 1.2's worst path and on trial 1's
# (rebuffer8411, 0.8 ns). The tree builder and the spare cells name their
# cells themselves.
set placement(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_buf_1 sg13g2_inv_1}

# The capacitance margins stay as in the six-channel part: the load limit
# of 0.3 pF a pin already lies beyond where the slew limit above binds for
# every size-2 driver, so it rarely decides. The fanout limit stays at the
# Liberty's 8, which the clock tree also keeps; a lower one would add a
# buffer level, about 0.15 ns, to every wide enable tree, where the slew
# limit already splits the long ones.

# Parasitics: the wire capacitance of each corner as the sign-off's SPEF
# files declare it (1.12 pF a unit at slow, 0.88 at fast), and the technology
# LEF's via resistance in extraction, where the platform's estimate file
# would leave 2 ohms a cut on Via1 to Via4 against the LEF's 20. On 1.2's
# routed core the flow then read slow setup 40 ps under the sign-off's and
# fast hold 2 ps over it, against 575 and 12 ps before (run correlation-1).
set corner(cap_scale) {slow 1.12 typical 1.0 fast 0.88}
set route(via_resistance) lef

# Routing repair margins. The six-channel part's 20% of slew and 25% of
# load covered the sign-off's 12% heavier slow wires as well as detailed
# routes that run longer than their global routes. The scaling above
# now puts the 12% into every figure, so the margins keep only the part for
# the detailed routes.
set route(slew_margin_pct) 10
set route(cap_margin_pct) 15

# ECO hold repair. Trial 3's routed core came out with 11 ps of fast hold on
# scan data paths (u_index_engine.sums_words[2][63] SCD) after global
# routing had left 70 ps. The ECO stage repairs hold again on the extracted,
# scaled wires, to 50 ps, which also covers the 4 to 6 ps that a block's
# hold can lose in flat timing at the top.
set route(eco_hold_margin_ns) 0.05

# ECO clock leaves. Trials 2 and 3 put the leaf buffer of u_host_buffer1's
# read registers above u_index_sums, 290 um and two macros away from its
# sinks, and its 1.7 mm route gave them 219 to 242 ps of clock slew at the
# typical corner, over the 150 ps that the specification allows. The ECO
# stage splits off every sink over 150 ps at the slow corner, where slews
# run about a fifth higher than at typical, behind a buffer at the sinks.
set route(eco_leaf_slew_ns) 0.15
set route(eco_leaf_buffer) sg13g2_buf_8

# SRAM clock lead range of the own skew check. The clock tree stage still
# aims every lead at 0.8 to 1.5 ns on estimated wires, and routing added
# 0.10 to 0.14 ns, so u_host_buffer0 reached 1.615 ns at slow on trial 3.
# The upper end guards the capture registers' hold from DOUT at fast and
# the macros' input setup at slow. At 1.615 ns those kept 1.577 and 4.75 ns,
# and the least DOUT hold of any macro was 1.158 ns, so a lead of up to 1.8 ns
# leaves over 0.8 ns on both at 7.636 ns. The floor stays at 0.8 ns, where
# the 512x32 macro's input hold of about 0.93 ns at slow binds.
set skew(sram_lead_window_ns) {0.8 1.8}

# Metal2 and Metal3 fill. With the engine mends the core's cells start at
# 57.8% of its area, and the fill of the six-channel part's boxes reached
# 34.1% and 34.3% of global density on these layers, under the kit's 35%.
# More box shapes, of 1 to 5 um as before, fill the narrow room between the
# wires: 36.1% and 36.9% on the same routed core (run engine-mends-1).
set finish(fill_Metal2) {10 0.42 {2.0 5.0 0.42} {1.0 5.0 0.42} {5.0 2.0 0.42} {5.0 1.0 0.42} {2.0 2.0 0.42} {1.0 3.0 0.42} {3.0 1.0 0.42} {1.0 2.0 0.42} {2.0 1.0 0.42} {1.0 1.5 0.42} {1.5 1.0 0.42} {1.0 1.0 0.42}}
set finish(fill_Metal3) {30 0.42 {5.0 2.0 0.42} {2.0 5.0 0.42} {5.0 1.0 0.42} {1.0 5.0 0.42} {2.0 2.0 0.42} {3.0 1.0 0.42} {1.0 3.0 0.42} {2.0 1.0 0.42} {1.0 2.0 0.42} {1.5 1.0 0.42} {1.0 1.5 0.42} {1.0 1.0 0.42}}

# ECO limit tolerance. The ECO's own detailed routes left release 1.8's
# core with one or two pins at 0.76 ns against the 0.75 ns slew target above,
# at slew margins of 10% and 15% alike, and a second round of repair would
# start from a database that extraction has stripped of the router's
# patches. Slews up to 2% over this target pass the stage and are listed.
# The sign-off holds the kit's own limits.
set eco(slew_tolerance_pct) 2

# ECO slew margin. The nets that the ECO's own repair splits are estimated,
# not extracted, and in run enable-records-1 a buffer it placed on a
# 0.23 pF net of u_host_buffer1's read data came out of detailed routing at
# 0.79 ns against the 0.75 ns target, 17% over what the 10% margin allowed.
# The ECO repairs to 20% under the target.
set eco(slew_margin_pct) 20

# ECO leaf split groups. In run signoff-release-9 a leaf's two far sinks
# lay on both sides of u_index_sums, the split buffer between them was moved
# 57 um to the south side, and the north sink's 934 um route round the macro
# gave it 235 ps of clock slew at typical against 150 ps. Far sinks over
# 50 um apart now get a buffer each.
set route(eco_leaf_group_um) 50
