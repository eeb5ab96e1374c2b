// Register port on reg_clk: the four-phase handshake and the clk crossing.
// An access is captured from the pins and held while a request level goes to clk. The
// acknowledge level from clk loads the held read data, and a synchronized clk reset ends a
// waiting access with the error response instead. reg_ack stays high until reg_req falls.
module occ_reg_port
  import occ_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [BYTES_W-1:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        clk_reset
);

  logic acknowledge_seen;
  logic clk_reset_seen;
  logic start;
  logic answer;
  logic refuse;

  occ_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  occ_sync u_clk_reset_sync (
    .clk(reg_clk),
    .d(clk_reset),
    .q(clk_reset_seen)
  );

  // A new access waits until the acknowledge of the last one has fallen.
  assign start = reg_req && !request && !reg_ack && !acknowledge_seen;

  assign answer = request && acknowledge_seen;

  // A request is never raised while clk is seen in reset, so none can reach clk late.
  assign refuse = (start || request) && clk_reset_seen && !answer;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start && !clk_reset_seen) begin
        request <= 1'b1;
      end else if (answer || refuse) begin
        request <= 1'b0;
      end
      if (answer || refuse) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held access
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[BYTES_W-1:0];
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (answer) begin
      reg_rdata <= read_data;
    end else if (refuse) begin
      reg_rdata <= ERROR_RESPONSE;
    end
  end

endmodule
