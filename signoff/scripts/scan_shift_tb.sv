// Scan shift through every chain of the top netlist, with one clock into both clock ports

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  logic        scan_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         hdr_ready;
  wire         grant_valid;
  wire  [63:0] grant_data;
  wire         hqm_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  occ_top dut (
    .clk(scan_clock),
    .rst_n(rst_n),
    .reg_clk(scan_clock),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) scan_clock = ~scan_clock;

  // One pseudo-random stream a chain, each from its own seed
  logic [31:0] stream [8];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    for (int chain = 0; chain < 8; chain++) begin
      stream[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    // scan_in changes at each falling edge and scan_out is sampled 1 ns
    // before the next rising edge, so a chain of L flops shows the bit
    // driven in one cycle exactly L samples later.
    @(negedge scan_clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = stream[chain][0];
        stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};
      end
      #(HALF_PERIOD - 1.0);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      @(negedge scan_clock);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
