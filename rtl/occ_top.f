rtl/occ_pkg.sv
rtl/occ_sync.sv
rtl/occ_clock_gate.sv
rtl/occ_reset_bypass.sv
rtl/occ_sram_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/occ_bank_refill.sv
rtl/occ_bank_list.sv
rtl/occ_bank.sv
rtl/occ_sched_totals.sv
rtl/occ_sched_table.sv
rtl/occ_sched_slots.sv
rtl/occ_sched_pick.sv
rtl/occ_sched.sv
rtl/occ_reset.sv
rtl/occ_intake.sv
rtl/occ_host_port.sv
rtl/occ_overcommit.sv
rtl/occ_grant_port.sv
rtl/occ_reg_port.sv
rtl/occ_reg_file.sv
rtl/occ_top.sv
