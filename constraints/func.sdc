# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]

# The half-rate clock is created on the test clock mux after the divider register, because a generated clock on
# the register's own output stops the tree builder. Its latency runs through the divider register, which is where
# its edges come from.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins u_core.u_half_mux.u_cell/X]

# forwarded to the host with the output bytes
create_generated_clock -name clk_out -source [get_pins u_core.u_half_mux.u_cell/X] -divide_by 1 [get_ports out_clk]

# adc and spi clocks, asynchronous to clk_core
create_clock -name clk_adc -period 20.0 [get_ports adc_clk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The test clock muxes pass the functional clocks and every reset comes from its synchronizer in this mode.
set_case_analysis 0 [get_ports test_mode]

# The scan enable is low outside shift, which leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [get_ports {out_data* out_valid out_frame out_clk out_irq}]
set_load 8.0 [get_ports spi_io*]

# adc bus, sampled on both edges of adc_clk
# Every port budget counts from the clock's edge at its pad pin, as the board sees it, so the input and output
# delays name the clock alone and the tree's latency is timed inside the chip.
set_input_delay -clock clk_adc -max 4.5 [get_ports adc_data*]
set_input_delay -clock clk_adc -min 0.0 [get_ports adc_data*]
set_input_delay -clock clk_adc -clock_fall -max 4.5 -add_delay [get_ports adc_data*]
set_input_delay -clock clk_adc -clock_fall -min 0.0 -add_delay [get_ports adc_data*]

# quad spi, launched and sampled on rising edges of spi_sclk
set_input_delay -clock clk_spi -max 16.0 [get_ports {spi_io* spi_cs_n}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_io* spi_cs_n}]
set_output_delay -clock clk_spi -max 16.0 [get_ports spi_io*]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_io*]

# output port, captured by the host on the next rising edge of out_clk
set_output_delay -clock clk_out -max 8.0 [get_ports {out_data* out_valid out_frame}]
set_output_delay -clock clk_out -min 0.0 [get_ports {out_data* out_valid out_frame}]

# A core reset starts only at a rising edge of clk_half, because a CTRL write that would set it in the other phase
# sets it one cycle later. Its clear of the boundary registers therefore leaves the port's launch edge and must
# reach the pads by the next rising edge of out_clk, two core periods on, while the host holds the byte taken at the
# launch edge. The bench checks at each core reset and memory test start that the port changes only at rising edges
# of out_clk. Of the other launches through the core reset, the synchronizer's last stage is cleared only with it
# and the memory test's busy flag rises only after it, so neither changes the port. The path runs through clear
# pins, so only a timer with preset and clear arcs turned on sees it. The pair names the reset's pin rather than the
# CTRL register, whose instance the scan swap replaces.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] \
  -through [get_pins u_core.u_core_reset_sync.u_test_bypass.u_cell/X] -to [get_ports {out_data* out_valid out_frame}]
# hold against that launch edge itself
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] \
  -through [get_pins u_core.u_core_reset_sync.u_test_bypass.u_cell/X] -to [get_ports {out_data* out_valid out_frame}]

# clk_adc and clk_core
# The Gray pointers of the sample FIFO, the words they guard and the ADC reset request cross here. Each path is held
# to one core period, so that the pointer bits arrive within one sampling edge of each other, and is left out of
# hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# clk_spi and clk_core
# The request and acknowledge toggles cross through synchronizers, and the words they carry are held until
# acknowledged. The SPI reset is released only while spi_sclk is stopped. The chip reset is released at any time,
# also during a transfer, while the SPI reset keeps the held-word gate closed and the acknowledge synchronizer's
# input is at its reset value. Each path is held to one core period and left out of hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# spi_cs_n also reaches a synchronizer in clk_core. Its arrival counts from the sclk edge of its port delay, so the
# bound is the 16 ns port budget plus one core period.
set_max_delay 24.695 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# host hold and chip reset
# Both pins are asynchronous. out_hold passes a synchronizer, and rst_n clears the reset synchronizers at once and
# is released through them. The bound keeps the reset's assertion within one core period of the pad across the die.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {out_hold rst_n}]
set_false_path -hold -from [get_ports {out_hold rst_n}]

# The interrupt is a level that the host samples at will, so it is bounded rather than timed to out_clk.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports out_irq]
