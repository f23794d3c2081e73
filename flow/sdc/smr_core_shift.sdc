# Core partition, scan shift mode

# clk_core from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Switch the sample and SCK domains onto clk_core and bypass the reset
# synchronizers, so that smp_clk and spi_sck reach no register.
set_case_analysis 1 [get_ports test_mode]

# Shift every chain.
set_case_analysis 1 [get_ports scan_en]

# Skip the functional setup and hold checks of the scan flip-flops. The kit
# gives them no scan-enable condition, and with scan_en high the D pin is
# never sampled, so the checks would only ask for hold buffers on paths that
# do not shift.
# Backed by the scan shift check through every chain.
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}]

# electrical limits
set_max_fanout 8 [current_design]

# Drive the inputs as the input pads do, except when views are written.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.1 [all_outputs]

# tester inputs
set tester_inputs [get_ports {rst_n smp_l* spi_cs_n spi_mosi pps test_spare scan_in*}]
set_input_delay -clock clk_core -max 10.8 $tester_inputs
set_input_delay -clock clk_core -min 1.9 $tester_inputs

# tester outputs
set tester_outputs [get_ports {spi_miso spi_miso_oe irq scan_out* bist_done bist_fail}]
set_output_delay -clock clk_core -max 15.8 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
