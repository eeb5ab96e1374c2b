include = "signoff/occ_sched.limits.toml"
design = "designs/occ_sched.json"
# The SDC audit of a scheduler runs on one thread and took 57 to 60 minutes,
# against a time-out of 60: twice the time-out lets it finish.
patience = 2

[files]
synth = "build/flow/occ_sched/synth.v"
def = "build/flow/occ_sched/final.def"
gds = "build/flow/occ_sched/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_sched.shift.sdc"]

# The bench takes twelve runs at most, so the runs of the RTL mends (a grant update beside a
# close, revocation records, the window of the open, a lift through a record) and the runs of
# four, five and seven revoked senders stand as a bench of their own on the same top. make bench
# and CI also run them.
[[extra_bench]]
top = "occ_tb"
files = [
  "rtl/occ_sync.sv",
  "rtl/occ_bank_refill.sv",
  "rtl/occ_bank_list.sv",
  "rtl/occ_bank.sv",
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
