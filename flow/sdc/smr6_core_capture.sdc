# Six-channel core, scan capture mode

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
# the reset synchronizers, so that every register is timed on the one clock,
# the crossings of the functional mode included.
# Backed by the test-mode structural check, which traces every clock pin to
# clk_core and every reset pin to rst_n with test_mode at 1.
set_case_analysis 1 [get_ports test_mode]

# electrical limits
set_max_fanout 8 [current_design]

# Drive the inputs as the input pads do, except when views are written.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.1 [all_outputs]

# Time rst_n as a tester input. The tester holds it high, but case analysis
# on it would leave recovery and removal at every reset pin untimed.
# Time scan_en as a tester input too, not as a constant. The tester lowers
# it after the last shift edge and raises it after the capture edge, so its
# tree is checked at every scan enable and clock-gate test enable. Each of
# these paths takes one clk_core period, or half of one into the
# falling-edge MISO register, and needs no exception.
set tester_inputs [get_ports {rst_n scan_en smp_l* spi_cs_n spi_mosi pps test_spare scan_in*}]
set_input_delay -clock clk_core -max 10.8 $tester_inputs
set_input_delay -clock clk_core -min 1.9 $tester_inputs

# tester outputs
set tester_outputs [get_ports {spi_miso spi_miso_oe irq scan_out* bist_done bist_fail}]
set_output_delay -clock clk_core -max 15.8 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
