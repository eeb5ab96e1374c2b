# Top level of Basella-OCC
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "hqm_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_intake_per_kcycle"
min = 1000

[[goal]]
figure = "bench_grant_latency_cycles"
max = 9

# Outline from the partitions at their utilization, channels of at most 12 um and the
# north and south strips, at 1.6 to 1 (322.16 x 201.6 um at RTL freeze), with the scheduler
# grown to its goal at the same height (about 51 um wider, 372.9 x 233.0 um), 1% kept in hand.
[[goal]]
figure = "die_area_um2"
max = 87800
