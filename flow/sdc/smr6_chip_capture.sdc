# Six-channel die with pad ring, scan capture mode

# clk_core from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Switch the sample, SCK and frame-arming registers onto clk_core and bypass
# the reset synchronizers, so that every register is timed on the one clock.
# Backed by the test-mode structural check, which traces every clock pin to
# clk_core and every reset pin to rst_n with test_mode at 1.
set_case_analysis 1 [get_ports test_mode]

# Hold the sample and SCK clock pads low and spi_cs_n high, as the scan
# procedure does. The clock multiplexers behind these core pins then take
# every register onto clk_core, which the core's timing view cannot see, so
# it would take those registers for unclocked ones.
set_case_analysis 0 [get_ports {smp_clk spi_sck}]
set_case_analysis 1 [get_ports spi_cs_n]

# electrical limits
set_max_fanout 8 [current_design]

# board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Time rst_n as a tester input, 2 to 10 ns after the clock edge. The tester
# holds it high, but case analysis on it would leave recovery and removal at
# every reset pin untimed.
# Time scan_en as a tester input too, not as a constant. The tester lowers
# it after the last shift edge and raises it after the capture edge, so its
# pad and tree are checked at every scan enable and clock-gate test enable.
set tester_inputs [get_ports {rst_n scan_en smp_l* spi_mosi pps test_spare scan_in*}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 2.0 $tester_inputs

# tester outputs, valid 10 ns before the next edge
set tester_outputs [get_ports {spi_miso irq scan_out* bist_done bist_fail}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
