// Refill pick: first pending slot after the last one taken, wrapping at 255
module occ_bank_refill
  import occ_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [(1 << LSLOT_W)-1:0] pending,
  input  logic                      take,
  output logic                      found,
  output logic [LSLOT_W-1:0]        slot
);

  localparam int SLOTS = 1 << LSLOT_W;

  localparam int LEAVES = 2 * SLOTS;

  logic [LSLOT_W-1:0]  last_taken;
  logic [SLOTS-1:0]    after_last;
  logic [LEAVES-1:0]   search;
  logic [2*LEAVES-1:1] node_found;
  logic [LSLOT_W:0]    node_index [1:2*LEAVES-1];

  // The rotation pointer is kept as the slot before it (the last slot
  // taken), which saves an incrementer on the loop through the pick.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      after_last[i] = LSLOT_W'(i) > last_taken;
    end
  end

  // The upper copy stands for the wrap to slot 0, so the lowest set leaf
  // is the pick.
  assign search = {pending, pending & after_last};

  // lowest set leaf, balanced tree
  always_comb begin
    for (int n = LEAVES; n < 2 * LEAVES; n++) begin
      node_found[n] = search[n - LEAVES];
      node_index[n] = (LSLOT_W + 1)'(n - LEAVES);
    end

    for (int n = LEAVES - 1; n >= 1; n--) begin
      node_found[n] = node_found[2 * n] | node_found[2 * n + 1];
      node_index[n] = node_found[2 * n] ? node_index[2 * n] : node_index[2 * n + 1];
    end
  end

  assign found = node_found[1];
  assign slot = node_index[1][LSLOT_W-1:0];

  // A start at slot 255 makes the first search begin at slot 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken <= '1;
    end else if (take) begin
      last_taken <= slot;
    end
  end

endmodule
