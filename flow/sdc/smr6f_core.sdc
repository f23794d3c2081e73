# Fast grade (release 1.4): the six-channel part's functional constraints with
# clk_core at 7.636 ns, eight periods of the sample clock. Every bound of one
# core period follows it; nothing else differs from smr_core.sdc.

# Core partition, functional mode

# clk_core
create_clock -name clk_core -period 7.636 [get_ports clk_core]

# smp_clk
create_clock -name smp_clk -period 61.09 [get_ports smp_clk]

# spi_sck
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Model the spi_cs_n fall as a clock, because it clocks the flop that arms
# the frame logic. The host drops spi_cs_n 10 ns before the first SCK rise,
# so it falls at 40 ns in the SCK period.
create_clock -name spi_cs -period 50.0 -waveform {0.0 40.0} [get_ports spi_cs_n]

# margins on every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the clock multiplexers and reset bypasses on the functional path.
set_case_analysis 0 [get_ports test_mode]

# Cut the clk_core input of the three clock multiplexers too. The timer's
# check for registers with several clocks looks past case analysis, and would
# count clk_core at every sample and SCK register.
# Follows from the case analysis on test_mode, the only select.
set_disable_timing -from A1 -to X [get_cells {u_clock_reset.u_sample_clock_mux.u_cell u_clock_reset.u_sck_mux.u_cell u_clock_reset.u_frame_clock_mux.u_cell}]

# Hold the scan flip-flops in capture.
set_case_analysis 0 [get_ports scan_en]

# electrical limits
set_max_fanout 8 [current_design]

# Drive the inputs as the input pads do. The partition's timing views are
# written with timing_view set, because a view must not carry a driver.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.1 [all_outputs]

# sample interface
set sample_data [get_ports {smp_l1_i* smp_l1_q* smp_l2_i* smp_l2_q* smp_l5_i* smp_l5_q*}]
set_input_delay -clock smp_clk -max 41.9 $sample_data
set_input_delay -clock smp_clk -min 3.9 $sample_data

# host interface
set_input_delay -clock spi_sck -max 40.8 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 4.9 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 10.8 [get_ports {spi_miso spi_miso_oe}]
set_output_delay -clock spi_sck -min 0.0 [get_ports {spi_miso spi_miso_oe}]

# Allow spi_cs_n two SCK periods to reach MISO through the output enable and
# the frame reset. The host samples no MISO bit before the 24th SCK rise of a
# frame, and none after spi_cs_n rises.
# Backed by the MISO sampling assertion and the miso_quiet and miso_enable proofs.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports {spi_miso spi_miso_oe}]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports {spi_miso spi_miso_oe}]

# Check the frame reset's release at the MISO register against the SCK fall
# after the first rise. In mode 0 SCK stays low while spi_cs_n is high, so no
# fall comes between spi_cs_n falling and the first rise.
# Backed by the frame start assertion and the miso_quiet proof.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]

# Refer pps, test_spare and scan_in to clk_core, so that the registers they
# reach count as constrained. The bound below replaces the clock's own check.
set_input_delay -clock clk_core 0.0 [get_ports {pps test_spare scan_in*}]

set async_inputs [get_ports {rst_n pps test_spare scan_in*}]

# Bound the asynchronous inputs by one core period. Each feeds a
# synchronizer, but for scan_in, which only shifts.
# Judged by the sign-off crossing check, and by the frame_hold proof for rst_n.
set_max_delay 7.636 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

set async_outputs [get_ports {irq bist_done bist_fail scan_out*}]

# Bound the asynchronous outputs by one core period, as no clock of the
# board samples them. scan_out only shifts, which this mode does not time.
# Needs no proof, as no clock captures these pins.
set_max_delay 7.636 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# Bound the crossings between clk_core and smp_clk by one core period, so
# that the Gray pointers change one bit at a time and the FIFO words settle
# before the pointers that qualify them pass the synchronizers.
# Judged by the sign-off crossing check.
set_max_delay 7.636 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay 7.636 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

# Bound the crossings between clk_core and spi_sck by one core period, so
# that the hold register and the read word settle before their toggles pass
# the synchronizers.
# Judged by the sign-off crossing check.
set_max_delay 7.636 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay 7.636 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# Bound every path from spi_cs into registers, and every path into spi_cs,
# by one core period. The arming flop meets clk_core and smp_clk only on its
# scan chain, and the bound is also shorter than the 10 ns in which the frame
# reset must be released before the first SCK rise. Only the path from the
# arming flop to its own lock-up latch keeps its hold check.
# Backed by the frame start assertion on the host's spi_cs_n timing.
set_max_delay 7.636 -ignore_clock_latency -from [get_clocks spi_cs] -to [all_registers]
set_max_delay 7.636 -ignore_clock_latency -to [get_clocks spi_cs]
set_false_path -hold -from [get_clocks spi_cs] -to [get_clocks {clk_core smp_clk spi_sck}]
set_false_path -hold -from [get_clocks {clk_core smp_clk spi_sck}] -to [get_clocks spi_cs]
