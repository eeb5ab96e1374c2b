# 900 MHz grade of the silence-timer revision's scheduler: the patched RTL from the copy that make
# builds (make timer-src), laid out again from synthesis at 1,111 ps in the scheduler's outline.
# Its design description and bench runs are the copy's at the grade's period (make grade-designs).
include = "signoff/occ_sched_900.limits.toml"
design = "build/timer/grade_900/occ_sched.json"
# The SDC audit of a scheduler runs on one thread and took 57 to 60 minutes,
# against a time-out of 60: twice the time-out lets it finish.
patience = 2

[vars]
grade = "build/flow_900/occ_sched"
released = "build/flow/occ_sched_timer"

[files]
synth = "$grade/synth.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_sched_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_sched.shift.sdc"]


# The bench takes twelve runs at most, so the revision's new run, a sender that resends what was
# received at one header per cycle, stands as a bench of its own on the same top. make timer-bench
# and CI also run it beside the other twelve.
[[extra_bench]]
top = "occ_tb"
files = [
  "build/timer/src/rtl/occ_sync.sv",
  "build/timer/src/rtl/occ_bank_refill.sv",
  "build/timer/src/rtl/occ_bank_list.sv",
  "build/timer/src/rtl/occ_bank.sv",
  "build/timer/src/rtl/occ_reset_bypass.sv",
  "build/timer/src/rtl/occ_reset.sv",
  "build/timer/src/rtl/occ_intake.sv",
  "build/timer/src/rtl/occ_host_port.sv",
  "build/timer/src/rtl/occ_overcommit.sv",
  "build/timer/src/rtl/occ_grant_port.sv",
  "build/timer/src/rtl/occ_reg_port.sv",
  "build/timer/src/rtl/occ_reg_file.sv",
  "build/timer/src/rtl/occ_top.sv",
  "build/timer/src/tb/occ_tb.sv",
]
plusargs = ["+test=resend +cases=build/timer/src/tests/cases +period_ns=1.111"]

# More runs on the same bench: reads that park grant updates in the merge buffer of the granted
# totals, picks of outstanding messages at every head of every bank, and the three runs of the
# RTL mends.
[[extra_bench]]
top = "occ_tb"
files = [
  "build/timer/src/rtl/occ_sync.sv",
  "build/timer/src/rtl/occ_bank_refill.sv",
  "build/timer/src/rtl/occ_bank_list.sv",
  "build/timer/src/rtl/occ_bank.sv",
  "build/timer/src/rtl/occ_reset_bypass.sv",
  "build/timer/src/rtl/occ_reset.sv",
  "build/timer/src/rtl/occ_intake.sv",
  "build/timer/src/rtl/occ_host_port.sv",
  "build/timer/src/rtl/occ_overcommit.sv",
  "build/timer/src/rtl/occ_grant_port.sv",
  "build/timer/src/rtl/occ_reg_port.sv",
  "build/timer/src/rtl/occ_reg_file.sv",
  "build/timer/src/rtl/occ_top.sv",
  "build/timer/src/tb/occ_tb.sv",
]
plusargs = [
  "+test=parked +cases=build/timer/src/tests/cases +period_ns=1.111",
  "+test=pick_heads +cases=build/timer/src/tests/cases +period_ns=1.111",
  "+test=grant_close +cases=build/timer/src/tests/cases +period_ns=1.111",
  "+test=revoke_leave +cases=build/timer/src/tests/cases +period_ns=1.111",
  "+test=window_open +cases=build/timer/src/tests/cases +period_ns=1.111",
]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# port budgets (Basella-OCC constraints, Partition budgets); named entries stand ahead of the catch-alls
[[timing.port]]
name = ["bank*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so only the layout has them"

[[allow]]
what = "constant_output"
names = ["grant_data[43]", "grant_data[44]", "grant_data[45]", "grant_data[46]", "grant_data[47]", "grant_data[48]", "grant_data[49]", "grant_data[50]", "grant_data[51]", "grant_data[52]", "grant_data[53]", "grant_data[54]", "grant_data[55]", "grant_data[56]", "grant_data[57]", "grant_data[58]", "grant_data[59]", "grant_data[60]", "grant_data[61]", "grant_data[62]", "grant_data[63]"]
reason = "bits 63 to 43 of the grant word are reserved and always 0, and the top registers them at the pins with the rest"

# The grade keeps the released scheduler's outline, so that it drops into the same top.
[frozen]
start = "$released/final.def"
keep = ["outline"]
reason = "the grade is laid out again inside the outline of the released scheduler, since the top's outline and its 12 um channels leave no room to grow"
