rtl/occ_pkg.sv
rtl/macros/fakeregfile_128x64.sv
rtl/occ_sram_128x64.sv
rtl/occ_clock_gate.sv
rtl/occ_bank_refill.sv
rtl/occ_bank_list.sv
rtl/occ_bank.sv
