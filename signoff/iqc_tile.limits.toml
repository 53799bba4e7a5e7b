# PIPIRIMA-IQC lane tile: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 27,000 cells
cells = 54000

# static drop share of the 3% a rail
[limits]
ir_drop_pct = 0.5

# tiles route to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# compute clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
