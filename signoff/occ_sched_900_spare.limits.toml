# Grant scheduler partition: the 900 MHz grade's spare-cell revision, with the grade's limits.
# As occ_sched, but for the main clock's period.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each macro's 4 mW at 833 MHz, scaled to the grade's clock rate (4.0 x 1.200 / 1.111).
[power]
macro_mw.fakeregfile_128x64 = 4.32

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# The same outline as occ_sched: 50% utilization with room for a revocation record of each
# sender, 1% kept in hand.
[[goal]]
figure = "die_area_um2"
max = 21600
