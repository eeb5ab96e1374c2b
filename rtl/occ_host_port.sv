// Host queue manager port: registers each accepted open or close for its bank
module occ_host_port
  import occ_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hqm_valid,
  input  logic                hqm_ready,
  input  logic [47:0]         hqm_data,
  output logic [3:0]          bank_valid,
  output logic                open,
  output logic [LSLOT_W-1:0]  slot,
  output logic [SENDER_W-1:0] sender,
  output logic [BYTES_W-1:0]  length
);

  logic              accept;
  logic [SLOT_W-1:0] word_slot;

  assign accept = hqm_valid && hqm_ready;

  assign word_slot = hqm_data[HQM_SLOT_LO +: SLOT_W];

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_valid[bank] <= accept && (word_slot[SLOT_W-1:LSLOT_W] == 2'(bank));
      end
    end
  end

  // word fields, read only under the valid bits
  always_ff @(posedge clk) begin
    open <= hqm_data[HQM_OPEN_BIT];
    slot <= word_slot[LSLOT_W-1:0];
    sender <= hqm_data[HQM_SENDER_LO +: SENDER_W];
    length <= hqm_data[HQM_LENGTH_LO +: BYTES_W];
  end

endmodule
