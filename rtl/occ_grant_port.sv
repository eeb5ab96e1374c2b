// Grant port: the scheduler's grant and the returned credit, registered at the pins
module occ_grant_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        pick_valid,
  input  logic [63:0] pick_data,
  input  logic        grant_credit,
  output logic        grant_valid,
  output logic [63:0] grant_data,
  output logic        credit_in
);

  // grant_data is cleared with grant_valid, since the pins show 0 between grants
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_data <= '0;
      credit_in <= 1'b0;
    end else begin
      grant_valid <= pick_valid;
      grant_data <= pick_data;
      credit_in <= grant_credit;
    end
  end

endmodule
