# Grant scheduler partition
kind = "block"
kit = "asap7"
cells = 44000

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

# Outline at the specified 50% utilization: 66.8 x 181.6 um at RTL freeze, and room at 50% for a
# revocation record of each of the 512 senders (5,120 flops and their comparators, about
# 4,500 um2 of cells), 1% kept in hand. The utilization itself stays at 50% +/- 2 points.
[[goal]]
figure = "die_area_um2"
max = 21600
