include = "signoff/occ_bank.limits.toml"
design = "designs/occ_bank.json"

[files]
synth = "build/flow/occ_bank/synth.v"
def = "build/flow/occ_bank/final.def"
gds = "build/flow/occ_bank/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_bank.shift.sdc"]

# The bench takes twelve runs at most, so the runs of the RTL mends (a grant update beside a
# close, revocation records, the window of the open, a lift through a record) and the runs of
# four, five and seven revoked senders stand as a bench of their own on the same top. make bench
# and CI also run them.
[[extra_bench]]
top = "occ_tb"
files = [
  "rtl/occ_sync.sv",
  "rtl/occ_sched_totals.sv",
  "rtl/occ_sched_table.sv",
  "rtl/occ_sched_slots.sv",
  "rtl/occ_sched_pick.sv",
  "rtl/occ_sched.sv",
  "rtl/occ_reset_bypass.sv",
  "rtl/occ_reset.sv",
  "rtl/occ_intake.sv",
  "rtl/occ_host_port.sv",
  "rtl/occ_overcommit.sv",
  "rtl/occ_grant_port.sv",
  "rtl/occ_reg_port.sv",
  "rtl/occ_reg_file.sv",
  "rtl/occ_top.sv",
  "tb/occ_tb.sv",
]
plusargs = [
  "+test=grant_close",
  "+test=revoke_leave",
  "+test=window_open",
  "+test=record_lift",
  "+test=silent_four",
  "+test=silent_five",
  "+test=revoke_many",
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
