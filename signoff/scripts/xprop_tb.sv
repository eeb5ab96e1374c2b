// Reset of the top netlist from an unknown state, with the control outputs printed every clk cycle

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF = 0.6;
  localparam real REG_CLK_HALF = 2.0;
  localparam int RESET_CYCLES = 32;
  localparam int CYCLES_AFTER = 64;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  wire         hdr_ready;
  wire         grant_valid;
  wire  [63:0] grant_data;
  wire         hqm_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  occ_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(96'b0),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_credit(1'b0),
    .hqm_valid(1'b0),
    .hqm_ready(hqm_ready),
    .hqm_data(48'b0),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(10'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // Both resets are held for 32 clk cycles (more than 8 reg_clk cycles),
  // then released together at a falling edge of clk.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + CYCLES_AFTER; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
      $display("XPROP %0d %b %b %b %b %b", cycle, rst_n, hdr_ready, hqm_ready, grant_valid, reg_ack);
    end
    $display("XPROP DONE");
    $finish;
  end

endmodule
