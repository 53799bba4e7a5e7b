# PIPIRIMA-IQC top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the top's own logic
cells = 36000

# static drop share of the 3% a rail
[limits]
ir_drop_pct = 2.5

# signals to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0

# compute clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# resampler samples, west edge
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# equalizer output, east edge
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# TX sample bus, in at the east edge
[[timing.port]]
name = ["tx_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

# TX sample bus, out at the west edge
[[timing.port]]
name = ["tx_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

# loop latency bound
[[goal]]
figure = "bench_loop_latency_cycles"
max = 18.0
