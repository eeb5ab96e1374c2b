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

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      grant_valid <= pick_valid;
      credit_in <= grant_credit;
    end
  end

  always_ff @(posedge clk) begin
    grant_data <= pick_data;
  end

endmodule
