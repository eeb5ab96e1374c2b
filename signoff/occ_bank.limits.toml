# Message bank partition, four instances
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Outline at the specified 54% utilization (115.2 x 84.8 um at RTL freeze), 1% kept in hand.
[[goal]]
figure = "die_area_um2"
max = 9870
