# Mashamo-MET sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Twice the first estimate of 31,000 cells; first synthesis counted 63,343 at one channel
cells = 62000

# Setup closes at slow, hold at fast as well
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.405
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_rec*"]
modes = ["func"]
period_ns = 14.81
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 22.216
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz; a divided clock takes its own entry
[[timing.clock]]
name = ["clk_rec*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Sample bus, against the forwarded sample clock at its pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [1.5, 8.0]
driver = "sg13g2_buf_4"
against = "pin"

# Record bus and epoch interrupt, against the forwarded record clock
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [-2.0, 5.5]
load_ff = 10000
against = "pin"

# SPI
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Scan data on shared pads, tester timing at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Clock pads, reset and any other port: board driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[limits]
ir_drop_pct = 3.0

# Signals route on Metal1 to Metal5. The routing check's top layer counts ports as well, and this
# chip's ports are its bond pads on TopMetal2, so the signal layers are held by the project's own
# check of the routed wires rather than by a routing.top_layer entry.

[decks]
density = true

# Fit throughput, from the workload run
[[goal]]
figure = "bench_fit_cycles"
max = 5500

# Epoch latency, every epoch of the workload run
[[goal]]
figure = "bench_epoch_latency_min"
min = 24000

[[goal]]
figure = "bench_epoch_latency_max"
max = 24000

# Crossbar latency, at most five cycles and the same for every bank
[[goal]]
figure = "bench_xbar_latency_max"
max = 5

[[goal]]
figure = "xbar_latency_spread"
value = "bench_xbar_latency_max - bench_xbar_latency_min"
max = 0

# Sustained workload length
[[goal]]
figure = "bench_epochs"
min = 3

# Outline at RTL freeze: 53% starting utilization gives a 2,475 x 2,475 um die
[[goal]]
figure = "die_area_um2"
max = 6125625
