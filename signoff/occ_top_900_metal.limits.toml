# Top level of the 900 MHz grade's metal-only revision: the grade's limits, unchanged. The main
# clock's period is 1.111 ns. The neighbours' budgets keep their share
# of the period: parser input 48% (576 of 1,200 ps), hdr_ready 40%, grant output 50% (600 of
# 1,200 ps), grant_credit 40%, host queue manager 45%. The register port keeps its own clock.
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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
input_pct = [0.0, 48.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "hqm_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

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

# The same outline as occ_top: 1.6 to 1 with the scheduler at its goal, 1% kept in hand.
[[goal]]
figure = "die_area_um2"
max = 87800
