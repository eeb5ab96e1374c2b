include = "signoff/occ_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/occ_top/synth.v"
def = "build/flow/occ_top/final.def"
gds = "build/flow/occ_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/occ_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_top.shift.sdc"]

# The bench takes twelve runs at most, so the runs of the RTL mends (a grant update beside a
# close, revocation records, the window of the open, a lift through a record) and the runs of
# four, five and seven revoked senders stand as a bench of their own on the same top. make bench
# and CI also run them.
[[extra_bench]]
top = "occ_tb"
files = [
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

# partitions, from their own routed runs
[[macro]]
name = "occ_bank"
lef = "build/flow/occ_bank/occ_bank.lef"
gds = "build/flow/occ_bank/final.gds"
report = "build/signoff_runs/occ_bank/report.json"
lib = { slow = "build/flow/occ_bank/occ_bank_slow.lib", typical = "build/flow/occ_bank/occ_bank_typical.lib", fast = "build/flow/occ_bank/occ_bank_fast.lib" }

[[macro]]
name = "occ_sched"
lef = "build/flow/occ_sched/occ_sched.lef"
gds = "build/flow/occ_sched/final.gds"
report = "build/signoff_runs/occ_sched/report.json"
lib = { slow = "build/flow/occ_sched/occ_sched_slow.lib", typical = "build/flow/occ_sched/occ_sched_typical.lib", fast = "build/flow/occ_sched/occ_sched_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at its pin at any time and released through its own two-flop occ_sync; test_mode, which bypasses them, is held low in this mode"

# register port, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the request is a level that stays high until the acknowledge returns, and u_reg_file.u_request_sync takes it into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the held access is loaded before the request rises and does not change until the acknowledge has fallen; clk reads it only once the synchronized request is seen"

# register port, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
reason = "the acknowledge is a level that stays high until the request falls, and u_reg_port.u_acknowledge_sync takes it into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst_top"]
reason = "the clk domain's reset is a level, taken into reg_clk by u_reg_port.u_clk_reset_sync so that a waiting access ends with the error response"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "the read data is loaded before the acknowledge rises and held by a register that no reset clears; reg_clk captures it only once the synchronized acknowledge is seen"

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester holds both for a whole test and both are tied low in functional use, so neither changes while the clocks run"

[[inserted]]
hold = { scan_en = 0, "u_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so only the layout has them; the stitching also rewires the partitions' scan inputs, which reach only shift paths while scan_en is 0"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one partition or clock to the next; they are transparent only while the clock is low and carry nothing in functional use"

[[allow]]
what = "unread_input"
names = [
  "hdr_data[57]", "hdr_data[58]", "hdr_data[59]", "hdr_data[60]", "hdr_data[61]", "hdr_data[62]",
  "hdr_data[63]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]",
  "hdr_data[69]", "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]",
  "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]",
  "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hqm_data[44]", "hqm_data[45]", "hqm_data[46]",
  "hqm_data[47]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "reserved header and host word bits, the header's own length field (the block takes the length from the open), and write data above bit 23, which no register holds"

# scan outputs in functional mode
[[crossing]]
scheme = "other"
from = ["u_reg_port.reg_rdata[28]"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain 4 ends on a reg_clk flop (bit 28 of the register port's held read data), which drives its scan output directly; a scan output carries nothing in functional use, and the tester reads it only in shift mode, where both clock ports carry the one scan clock"

# supply bumps
# The NIC's bump map is not given yet, so bumps are assumed on a 50 um pitch for each rail: along
# each row VDD and VSS alternate every 25 um, and the pattern turns over from row to row. Each bump
# is a pad-sized area fed at three points, 6 um apart, on the centre line of the M9 strap of its
# net beneath it. The top grid lays 2 um straps, three pairs every 25 um, so VSS is centred at
# x = 5 + 25 k and VDD at x = 8.6 + 25 k under every bump, and the points must move if that grid
# moves.
[power]
sources.VDD = [
  # row at y = 22
  ["M9", 33.6, 16], ["M9", 33.6, 22], ["M9", 33.6, 28],
  ["M9", 83.6, 16], ["M9", 83.6, 22], ["M9", 83.6, 28],
  ["M9", 133.6, 16], ["M9", 133.6, 22], ["M9", 133.6, 28],
  ["M9", 183.6, 16], ["M9", 183.6, 22], ["M9", 183.6, 28],
  ["M9", 233.6, 16], ["M9", 233.6, 22], ["M9", 233.6, 28],
  ["M9", 283.6, 16], ["M9", 283.6, 22], ["M9", 283.6, 28],
  ["M9", 333.6, 16], ["M9", 333.6, 22], ["M9", 333.6, 28],
  # row at y = 72
  ["M9", 58.6, 66], ["M9", 58.6, 72], ["M9", 58.6, 78],
  ["M9", 108.6, 66], ["M9", 108.6, 72], ["M9", 108.6, 78],
  ["M9", 158.6, 66], ["M9", 158.6, 72], ["M9", 158.6, 78],
  ["M9", 208.6, 66], ["M9", 208.6, 72], ["M9", 208.6, 78],
  ["M9", 258.6, 66], ["M9", 258.6, 72], ["M9", 258.6, 78],
  ["M9", 308.6, 66], ["M9", 308.6, 72], ["M9", 308.6, 78],
  ["M9", 358.6, 66], ["M9", 358.6, 72], ["M9", 358.6, 78],
  # row at y = 122
  ["M9", 33.6, 116], ["M9", 33.6, 122], ["M9", 33.6, 128],
  ["M9", 83.6, 116], ["M9", 83.6, 122], ["M9", 83.6, 128],
  ["M9", 133.6, 116], ["M9", 133.6, 122], ["M9", 133.6, 128],
  ["M9", 183.6, 116], ["M9", 183.6, 122], ["M9", 183.6, 128],
  ["M9", 233.6, 116], ["M9", 233.6, 122], ["M9", 233.6, 128],
  ["M9", 283.6, 116], ["M9", 283.6, 122], ["M9", 283.6, 128],
  ["M9", 333.6, 116], ["M9", 333.6, 122], ["M9", 333.6, 128],
  # row at y = 172
  ["M9", 58.6, 166], ["M9", 58.6, 172], ["M9", 58.6, 178],
  ["M9", 108.6, 166], ["M9", 108.6, 172], ["M9", 108.6, 178],
  ["M9", 158.6, 166], ["M9", 158.6, 172], ["M9", 158.6, 178],
  ["M9", 208.6, 166], ["M9", 208.6, 172], ["M9", 208.6, 178],
  ["M9", 258.6, 166], ["M9", 258.6, 172], ["M9", 258.6, 178],
  ["M9", 308.6, 166], ["M9", 308.6, 172], ["M9", 308.6, 178],
  ["M9", 358.6, 166], ["M9", 358.6, 172], ["M9", 358.6, 178],
  # row at y = 216
  ["M9", 33.6, 210], ["M9", 33.6, 216], ["M9", 33.6, 222],
  ["M9", 83.6, 210], ["M9", 83.6, 216], ["M9", 83.6, 222],
  ["M9", 133.6, 210], ["M9", 133.6, 216], ["M9", 133.6, 222],
  ["M9", 183.6, 210], ["M9", 183.6, 216], ["M9", 183.6, 222],
  ["M9", 233.6, 210], ["M9", 233.6, 216], ["M9", 233.6, 222],
  ["M9", 283.6, 210], ["M9", 283.6, 216], ["M9", 283.6, 222],
  ["M9", 333.6, 210], ["M9", 333.6, 216], ["M9", 333.6, 222],
]
sources.VSS = [
  # row at y = 22
  ["M9", 55.0, 16], ["M9", 55.0, 22], ["M9", 55.0, 28],
  ["M9", 105.0, 16], ["M9", 105.0, 22], ["M9", 105.0, 28],
  ["M9", 155.0, 16], ["M9", 155.0, 22], ["M9", 155.0, 28],
  ["M9", 205.0, 16], ["M9", 205.0, 22], ["M9", 205.0, 28],
  ["M9", 255.0, 16], ["M9", 255.0, 22], ["M9", 255.0, 28],
  ["M9", 305.0, 16], ["M9", 305.0, 22], ["M9", 305.0, 28],
  ["M9", 355.0, 16], ["M9", 355.0, 22], ["M9", 355.0, 28],
  # row at y = 72
  ["M9", 30.0, 66], ["M9", 30.0, 72], ["M9", 30.0, 78],
  ["M9", 80.0, 66], ["M9", 80.0, 72], ["M9", 80.0, 78],
  ["M9", 130.0, 66], ["M9", 130.0, 72], ["M9", 130.0, 78],
  ["M9", 180.0, 66], ["M9", 180.0, 72], ["M9", 180.0, 78],
  ["M9", 230.0, 66], ["M9", 230.0, 72], ["M9", 230.0, 78],
  ["M9", 280.0, 66], ["M9", 280.0, 72], ["M9", 280.0, 78],
  ["M9", 330.0, 66], ["M9", 330.0, 72], ["M9", 330.0, 78],
  # row at y = 122
  ["M9", 55.0, 116], ["M9", 55.0, 122], ["M9", 55.0, 128],
  ["M9", 105.0, 116], ["M9", 105.0, 122], ["M9", 105.0, 128],
  ["M9", 155.0, 116], ["M9", 155.0, 122], ["M9", 155.0, 128],
  ["M9", 205.0, 116], ["M9", 205.0, 122], ["M9", 205.0, 128],
  ["M9", 255.0, 116], ["M9", 255.0, 122], ["M9", 255.0, 128],
  ["M9", 305.0, 116], ["M9", 305.0, 122], ["M9", 305.0, 128],
  ["M9", 355.0, 116], ["M9", 355.0, 122], ["M9", 355.0, 128],
  # row at y = 172
  ["M9", 30.0, 166], ["M9", 30.0, 172], ["M9", 30.0, 178],
  ["M9", 80.0, 166], ["M9", 80.0, 172], ["M9", 80.0, 178],
  ["M9", 130.0, 166], ["M9", 130.0, 172], ["M9", 130.0, 178],
  ["M9", 180.0, 166], ["M9", 180.0, 172], ["M9", 180.0, 178],
  ["M9", 230.0, 166], ["M9", 230.0, 172], ["M9", 230.0, 178],
  ["M9", 280.0, 166], ["M9", 280.0, 172], ["M9", 280.0, 178],
  ["M9", 330.0, 166], ["M9", 330.0, 172], ["M9", 330.0, 178],
  # row at y = 216
  ["M9", 55.0, 210], ["M9", 55.0, 216], ["M9", 55.0, 222],
  ["M9", 105.0, 210], ["M9", 105.0, 216], ["M9", 105.0, 222],
  ["M9", 155.0, 210], ["M9", 155.0, 216], ["M9", 155.0, 222],
  ["M9", 205.0, 210], ["M9", 205.0, 216], ["M9", 205.0, 222],
  ["M9", 255.0, 210], ["M9", 255.0, 216], ["M9", 255.0, 222],
  ["M9", 305.0, 210], ["M9", 305.0, 216], ["M9", 305.0, 222],
  ["M9", 355.0, 210], ["M9", 355.0, 216], ["M9", 355.0, 222],
]
