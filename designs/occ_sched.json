{
  "top": "occ_sched",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_sram_128x64.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sched_totals.sv",
    "rtl/occ_sched_table.sv",
    "rtl/occ_sched_slots.sv",
    "rtl/occ_sched_pick.sv",
    "rtl/occ_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "occ_tb",
    "files": [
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
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=revoke",
      "+test=degree",
      "+test=credit",
      "+test=slots",
      "+test=refill",
      "+test=regs",
      "+test=collide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/occ_model.c",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/occ_sched.toml",
    "sdc": [
      "constraints/occ_sched.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
