// Header intake: registers each accepted header and forms its end for the banks
module occ_intake
  import occ_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hdr_valid,
  input  logic                hdr_ready,
  input  logic [95:0]         hdr_data,
  output logic                accepted,
  output logic [3:0]          bank_valid,
  output logic [LSLOT_W-1:0]  slot,
  output logic [SENDER_W-1:0] sender,
  output logic [BYTES_W-1:0]  end_offset,
  output logic [COUNT_W-1:0]  count,
  output logic [DEPTH_W-1:0]  depth
);

  localparam int HIGH_W = BYTES_W - COUNT_W;

  logic                accept;
  logic [SLOT_W-1:0]   header_slot;
  logic [BYTES_W-1:0]  header_offset;
  logic [COUNT_W:0]    low_sum;
  logic [HIGH_W-1:0]   high;
  logic [HIGH_W-1:0]   high_next;
  logic [HIGH_W-1:0]   high_sum;
  logic                saturate;

  // fields
  assign accept = hdr_valid && hdr_ready;

  assign header_slot = hdr_data[HDR_SLOT_LO +: SLOT_W];

  // End of packet, saturated, formed after the edge-0 register so that the
  // parser's input budget (576 ps after the pin-move revision) sees no adder.
  // The count only reaches the low bits, so the high bits of the offset are
  // incremented beside the low adder and picked by its carry.
  assign low_sum = (COUNT_W+1)'(header_offset[COUNT_W-1:0]) + (COUNT_W+1)'(count);

  assign high = header_offset[BYTES_W-1:COUNT_W];

  assign high_next = high + 1'b1;

  assign high_sum = low_sum[COUNT_W] ? high_next : high;

  assign saturate = low_sum[COUNT_W] && (&high);

  assign end_offset = saturate ? {BYTES_W{1'b1}} : {high_sum, low_sum[COUNT_W-1:0]};

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      bank_valid <= '0;
    end else begin
      accepted <= accept;
      for (int bank = 0; bank < 4; bank++) begin
        bank_valid[bank] <= accept && (header_slot[SLOT_W-1:LSLOT_W] == 2'(bank));
      end
    end
  end

  // header fields, read only under the valid bits
  always_ff @(posedge clk) begin
    slot <= header_slot[LSLOT_W-1:0];
    sender <= hdr_data[HDR_SENDER_LO +: SENDER_W];
    header_offset <= hdr_data[HDR_OFFSET_LO +: BYTES_W];
    count <= hdr_data[HDR_COUNT_LO +: COUNT_W];
    depth <= hdr_data[HDR_DEPTH_LO +: DEPTH_W];
  end

endmodule
