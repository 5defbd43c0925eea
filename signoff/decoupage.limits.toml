# Decoupage-IRC, chip level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is a ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[timing]
max_delay_ns = 8.0

# core clock, functional and MBIST
[[timing.clock]]
name = ["CLK_CORE"]
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

# pixel clock and the forwarded panel clock
[[timing.clock]]
name = ["VIN_CLK", "VOUT_CLK"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift, CLK_CORE clocks every register
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# video in, against VIN_CLK at its pad
[[timing.port]]
name = ["VIN_D", "VIN_DE", "VIN_HS", "VIN_VS"]
modes = ["func", "mbist"]
input_ns = [1.5, 5.6]
against = "pin"

# panel out, against VOUT_CLK at its pad
[[timing.port]]
name = ["VOUT_D", "VOUT_DE", "VOUT_LS", "VOUT_FS", "VOUT_CLK"]
modes = ["func", "mbist"]
output_ns = [-1.0, 5.0]
load_ff = 10000.0
against = "pin"

# scan in and out, against CLK_CORE at its pad
[[timing.port]]
name = ["VIN_D[0]", "VIN_D[1]", "VIN_D[2]", "VIN_D[3]"]
modes = ["shift"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["VOUT_D[0]", "VOUT_D[1]", "VOUT_D[2]", "VOUT_D[3]"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10000.0
against = "pin"

# every other port and mode: board driver and load, a fifth of the period
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# XGA at 90 Hz is 768 x 90 = 69,120 rows a second
[[goal]]
figure = "bench_line_rate_khz"
min = 69.12

# 20 core cycles at 118 MHz plus 8 pixel clocks at 80 MHz
[[goal]]
figure = "bench_latency_ns"
max = 269.4

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# outline at RTL freeze: 52% core utilization of the frozen netlist, 5,563.0 x 1,273.86 um with bond pads and seal ring
[[goal]]
figure = "die_area_um2"
max = 7090000
