# Fast grade (release 1.4): the six-channel part's functional constraints with
# clk_core at 7.636 ns, eight periods of the sample clock. Every bound of one
# core period follows it, the outputs' bound keeps the pad's 6.49 ns above
# it, and nothing else differs from smr_chip.sdc.

# Die with pad ring, functional mode

# clk_core
create_clock -name clk_core -period 7.636 [get_ports clk_core]

# smp_clk
create_clock -name smp_clk -period 61.09 [get_ports smp_clk]

# spi_sck
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Model the spi_cs_n fall as a clock, because it clocks the flop that arms
# the frame logic in the core. The host drops spi_cs_n 10 ns before the first
# SCK rise, so it falls at 40 ns in the SCK period.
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

# Hold the scan flip-flops in capture.
set_case_analysis 0 [get_ports scan_en]

# electrical limits
set_max_fanout 8 [current_design]

# board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# sample interface, valid from 20 ns before to 4 ns after the smp_clk rise
set sample_data [get_ports {smp_l1_i* smp_l1_q* smp_l2_i* smp_l2_q* smp_l5_i* smp_l5_q*}]
set_input_delay -clock smp_clk -max 41.1 $sample_data
set_input_delay -clock smp_clk -min 4.0 $sample_data

# host interface, inputs set up 10 ns and held 5 ns around the SCK rise
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 5.0 [get_ports {spi_mosi spi_cs_n}]

# MISO valid within 20 ns of the SCK fall, 5 ns before the rise that samples it
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Allow spi_cs_n two SCK periods to reach MISO through the output enable and
# the frame reset. The host samples no MISO bit before the 24th SCK rise of a
# frame, and none after spi_cs_n rises.
# Backed by the MISO sampling assertion and the miso_quiet and miso_enable proofs.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Refer pps, test_spare and scan_in to clk_core, so that the registers they
# reach in the core count as constrained. The bound below replaces the
# clock's own check.
set_input_delay -clock clk_core 0.0 [get_ports {pps test_spare scan_in*}]

set async_inputs [get_ports {rst_n pps test_spare scan_in*}]

# Bound the asynchronous inputs by one core period. Each feeds a
# synchronizer, but for scan_in, which only shifts.
# Judged by the sign-off crossing check, and by the frame_hold proof for rst_n.
set_max_delay 7.636 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

set async_outputs [get_ports {irq bist_done bist_fail scan_out*}]

# Bound the asynchronous outputs by the core's 7.636 ns plus an output pad
# into the board's 10 pF, as no clock of the board samples them. scan_out
# only shifts, which this mode does not time.
# Needs no proof, as no clock captures these pins.
set_max_delay 14.1 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
