// Reset synchronizers, test bypass and reset fan-out of both clock domains
module occ_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic [3:0] rst_bank,
  output logic       rst_sched,
  output logic       rst_top,
  output logic       hdr_ready,
  output logic       hqm_ready,
  output logic       reg_rst
);

  logic rst_n_sync;
  logic reg_rst_n_sync;
  logic clk_reset;
  logic fanout_busy;

  // clk domain
  occ_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  occ_reset_bypass u_clk_bypass (
    .test_mode(test_mode),
    .pin_reset_n(rst_n),
    .sync_reset_n(rst_n_sync),
    .reset(clk_reset)
  );

  always_ff @(posedge clk) begin
    rst_bank <= {4{clk_reset}};
    rst_sched <= clk_reset;
    rst_top <= clk_reset;
  end

  // The ready registers also look at the synchronized level, so they fall
  // one edge before the fan-out registers clear the logic behind the ports.
  assign fanout_busy = clk_reset || rst_top || rst_sched || (|rst_bank);

  always_ff @(posedge clk) begin
    hdr_ready <= !fanout_busy;
    hqm_ready <= !fanout_busy;
  end

  // reg_clk domain
  occ_sync u_reg_rst_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_rst_n_sync)
  );

  occ_reset_bypass u_reg_bypass (
    .test_mode(test_mode),
    .pin_reset_n(reg_rst_n),
    .sync_reset_n(reg_rst_n_sync),
    .reset(reg_rst)
  );

endmodule
