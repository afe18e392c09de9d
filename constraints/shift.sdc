# scan clock
# The test clock muxes put clk_core on every clock root in this mode, so one clock reaches every register.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]

# margins
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tester holds test_mode high, which selects the test clock muxes, the reset bypass and the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [get_ports {out_data* out_valid out_frame out_clk out_irq}]
set_load 8.0 [get_ports spi_io*]

# tester budgets, counted from the clock's edge at the clk_core pad
# scan_en is timed here rather than held, because capture runs at the same 25 MHz as the shift.
set tester_inputs [get_ports {adc_data* adc_clk out_hold spi_sclk spi_cs_n spi_io* rst_n scan_en}]
set_input_delay -clock clk_scan -max 10.0 $tester_inputs
set_input_delay -clock clk_scan -min 0.0 $tester_inputs
set_output_delay -clock clk_scan -max 10.0 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
