# Silence-timer revision of the bank: release 1.0's routed bank, which the pin-move revision
# keeps, with the raise flag laid in by an ECO, and the patched RTL from the copy that make
# builds (make timer-src).
include = "signoff/occ_bank.limits.toml"
design = "build/timer/src/designs/occ_bank.json"

[vars]
base = "build/flow/occ_bank"
eco = "build/flow/occ_bank_timer"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_bank.shift.sdc"]

# The bench takes twelve runs at most, so the run that resends received bytes at one header per
# cycle stands as a bench of its own on the same top. make timer-bench and CI also run it.
[[extra_bench]]
top = "occ_tb"
files = [
  "build/timer/src/rtl/occ_sync.sv",
  "build/timer/src/rtl/occ_sched_totals.sv",
  "build/timer/src/rtl/occ_sched_table.sv",
  "build/timer/src/rtl/occ_sched_slots.sv",
  "build/timer/src/rtl/occ_sched_pick.sv",
  "build/timer/src/rtl/occ_sched.sv",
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
  "build/timer/src/rtl/occ_sched_totals.sv",
  "build/timer/src/rtl/occ_sched_table.sv",
  "build/timer/src/rtl/occ_sched_slots.sv",
  "build/timer/src/rtl/occ_sched_pick.sv",
  "build/timer/src/rtl/occ_sched.sv",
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
name = "rst"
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

# Only the raise flag's two flops, its gates, its output pin and their nets are new. Every other
# cell keeps its place, and the clock tree, the outline and the other pins stay as they were.
[frozen]
start = "$base/final.def"
keep = ["clock_tree", "placement", "outline", "pins", "pin_order"]
# The flag's two flops join existing clock leaves as new sinks, and its pin stands between
# cls_valid and arr_end[0], so arr_end[0] gets a new neighbour while every old pin keeps its place.
except = ["s3_raise$_SDFF_PP0_", "arr_raise$_DFF_P_", "arr_raise", "arr_end[0]"]
reason = "the fix joins the stepping after the pin-move revision as an ECO on the bank that release 1.0 routed, which the pin-move revision keeps; only the raise flag's flops and pin are new"
