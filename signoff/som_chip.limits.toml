# Spectral occupancy monitor chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 standard cells, since synthesis settings alone move the count by half;
# the planned size itself is held by the project's own cell count
cells = 66000

[limits]
# 2% per rail at 1.25 times full-load power, restated at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_half"]
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_out"]
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets in functional and memory-test modes

[[timing.port]]
name = ["adc_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
both_edges = true

[[timing.port]]
name = ["spi_io*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

# board load of the SPI lines in every mode, within the two-way pads' tables (10 pF with the pad's own)
[[timing.port]]
name = ["spi_io*"]
load_ff = 8000.0

# tester budgets in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000.0

# throughput: core cycles from one spectrum to the next with the input never empty
[[goal]]
figure = "bench_max_spectrum_cycles"
max = 1024

# outline at RTL freeze: the near-square core that 53% starting utilization gives, inside the pad ring
# (core 2,053 x 2,053 um, die 2,764 x 2,764 um)
[[goal]]
figure = "die_area_um2"
max = 7640000
