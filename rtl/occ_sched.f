rtl/occ_pkg.sv
rtl/macros/fakeregfile_128x64.sv
rtl/occ_sram_128x64.sv
rtl/occ_clock_gate.sv
rtl/occ_sched_totals.sv
rtl/occ_sched_table.sv
rtl/occ_sched_slots.sv
rtl/occ_sched_pick.sv
rtl/occ_sched.sv
