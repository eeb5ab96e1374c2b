# Silence-timer revision of the scheduler: release 1.0's routed scheduler, which the pin-move
# revision keeps, with the timer and lift rules on the banks' raise flags laid in by an ECO, and
# the patched RTL from the copy that make builds (make timer-src).
include = "signoff/occ_sched.limits.toml"
design = "build/timer/src/designs/occ_sched.json"
# The SDC audit of a scheduler runs on one thread and took 57 to 60 minutes,
# against a time-out of 60: twice the time-out lets it finish.
patience = 2

[vars]
base = "build/flow/occ_sched"
eco = "build/flow/occ_sched_timer"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_sched.func.sdc"]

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
plusargs = ["+test=resend +cases=build/timer/src/tests/cases"]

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
  "+test=parked +cases=build/timer/src/tests/cases",
  "+test=pick_heads +cases=build/timer/src/tests/cases",
  "+test=grant_close +cases=build/timer/src/tests/cases",
  "+test=revoke_leave +cases=build/timer/src/tests/cases",
  "+test=window_open +cases=build/timer/src/tests/cases",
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
output_ns = [0.0, 0.964]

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

# The ECO adds the fix's cells in free sites and sweeps the gates that the fix left dead, so the
# base's other cells keep their places, and its clock tree and its pins stay as they were.
[frozen]
start = "$base/final.def"
keep = ["clock_tree", "placement", "outline", "pins", "pin_order"]
# Each bank's raise flag comes in on a new pin beside that bank's arrival pins, so the pin on its
# other side gets a new neighbour while every old pin keeps its place.
except = ["bank0_arr_raise", "bank1_arr_raise", "bank2_arr_raise", "bank3_arr_raise",
          "bank0_arr_end[0]", "bank1_arr_end[0]", "bank2_cls_valid", "bank3_cls_valid"]
reason = "the fix joins the stepping after the pin-move revision as an ECO on the scheduler that release 1.0 routed, which the pin-move revision keeps; only the four flag pins and their gates are new"
