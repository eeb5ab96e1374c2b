// Grant pick, credits and the grant registers
//
// Every cycle the eligible slot nearest the front of the ranking is granted up
// to its limit. The previous pick is forwarded against the slots, since the
// load that follows a pick cannot see it yet. The grant registers also give
// the next load its newest in-flight pick.
module occ_sched_pick
  import occ_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              cfg_grant_en,
  input  logic [3:0]                        degree,
  input  logic                              credit_in,
  input  logic [15:0]                       slot_candidate,
  input  logic [15:0][2:0]                  slot_ahead_near,
  input  logic [15:0][3:0]                  slot_ahead_far,
  input  logic [15:0]                       slot_no_window,
  input  logic [15:0][LSLOT_W-1:0]          slot_local,
  input  logic [15:0]                       slot_gen,
  input  logic [15:0][SENDER_W-1:0]         slot_sender,
  input  logic [15:0][BYTES_W-1:0]          slot_granted,
  input  logic [15:0][BYTES_W-1:0]          slot_limit,
  input  logic [15:0][15:0]                 slot_ahead,
  input  logic [BYTES_W-1:0]                previous_offset,
  input  logic [15:0]                       slot_outstanding,
  input  logic [3:0]                        outstanding_count,
  input  logic                              arrival_valid,
  input  logic [SLOT_W-1:0]                 arrival_slot,
  input  logic [BYTES_W-1:0]                arrival_end,
  input  logic                              close_valid,
  input  logic [SLOT_W-1:0]                 close_slot,
  input  logic [2:0]                        revoke_take,
  input  logic [2:0][SENDER_W-1:0]          due_sender,
  output logic                              pick_now,
  output logic [15:0]                       pick_win,
  output logic                              pick_outstanding,
  output logic [SLOT_W-1:0]                 pick_slot,
  output logic [SENDER_W-1:0]               pick_sender,
  output logic [BYTES_W-1:0]                pick_offset,
  output logic                              pick_reached,
  output logic                              pick_leaves,
  output logic                              grant_valid,
  output logic [SLOT_W-1:0]                 grant_slot,
  output logic                              grant_gen,
  output logic [BYTES_W-1:0]                grant_offset,
  output logic [3:0]                        grant_bank,
  output logic                              pin_grant_valid,
  output logic [GNT_OFFSET_LO+BYTES_W-1:0]  pin_grant_word,
  output logic                              pin_grant_gen,
  output logic                              increment_valid,
  output logic [SENDER_W-1:0]               increment_sender,
  output logic [BYTES_W-1:0]                increment,
  output logic [7:0]                        pin_credits
);

  // degree, credits and credit return
  logic [3:0] degree_q;
  logic [7:0] credits;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      degree_q <= 4'd8;
      credit_q <= 1'b0;
    end
    else begin
      degree_q <= degree;
      credit_q <= credit_in;
    end
  end

  // per slot flags
  logic [15:0] forward;
  logic [15:0] eligible;
  logic [15:0] arrival;
  logic [15:0] reached;
  logic [15:0] leaves;
  logic        room_new;
  logic        room_outstanding;
  logic        credit_ok;

  // No grant may leave more than degree messages outstanding.
  assign room_new = outstanding_count < degree_q;

  assign room_outstanding = outstanding_count <= degree_q;

  assign credit_ok = |credits;

  for (genvar j = 0; j < 16; j++) begin : g_slot
    logic [SLOT_W-1:0] slot;
    logic              headroom;
    logic              in_degree;
    logic              closed;
    logic [2:0]        due_match;
    logic              revoked;

    assign slot = {2'(j / 4), slot_local[j]};

    // previous pick of the same message
    assign forward[j] = grant_valid & (grant_slot == slot) & (grant_gen == slot_gen[j]);

    assign headroom = (slot_limit[j] > slot_granted[j]) & (~forward[j] | (slot_limit[j] > grant_offset));

    assign in_degree = (4'(slot_ahead_near[j]) + slot_ahead_far[j]) < degree_q;

    assign eligible[j] = cfg_grant_en & credit_ok & slot_candidate[j] & in_degree & headroom
                       & (slot_outstanding[j] ? room_outstanding : room_new);

    // events that meet the picked message at this edge
    assign arrival[j] = arrival_valid & (arrival_slot == slot);

    assign reached[j] = arrival[j] & (arrival_end >= slot_limit[j]);

    assign closed = close_valid & (close_slot == slot);

    for (genvar k = 0; k < 3; k++) begin : g_due
      assign due_match[k] = due_sender[k] == slot_sender[j];
    end

    assign revoked = |(revoke_take & due_match);

    assign leaves[j] = closed | reached[j] | slot_no_window[j] | revoked;
  end

  // find first by position
  for (genvar j = 0; j < 16; j++) begin : g_win
    assign pick_win[j] = eligible[j] & ~|(eligible & slot_ahead[j]);
  end

  assign pick_now = |eligible;

  // selected slot
  logic [1:0]                bank;
  logic [LSLOT_W-1:0]        local_slot;
  logic                      gen;
  logic [BYTES_W-1:0]        granted;
  logic                      forwarded;

  always_comb begin
    bank = '0;
    local_slot = '0;
    gen = 1'b0;
    pick_sender = '0;
    pick_offset = '0;
    granted = '0;
    forwarded = 1'b0;
    pick_outstanding = 1'b0;
    pick_reached = 1'b0;
    pick_leaves = 1'b0;
    for (int j = 0; j < 16; j++) begin
      bank = bank | ({2{pick_win[j]}} & 2'(j / 4));
      local_slot = local_slot | ({LSLOT_W{pick_win[j]}} & slot_local[j]);
      gen = gen | (pick_win[j] & slot_gen[j]);
      pick_sender = pick_sender | ({SENDER_W{pick_win[j]}} & slot_sender[j]);
      pick_offset = pick_offset | ({BYTES_W{pick_win[j]}} & slot_limit[j]);
      granted = granted | ({BYTES_W{pick_win[j]}} & slot_granted[j]);
      forwarded = forwarded | (pick_win[j] & forward[j]);
      pick_outstanding = pick_outstanding | (pick_win[j] & slot_outstanding[j]);
      pick_reached = pick_reached | (pick_win[j] & reached[j]);
      pick_leaves = pick_leaves | (pick_win[j] & leaves[j]);
    end
  end

  assign pick_slot = {bank, local_slot};

  // grant registers
  logic [SENDER_W-1:0] grant_sender;
  logic                grant_forwarded;
  logic [BYTES_W-1:0]  grant_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot <= pick_slot;
    grant_gen <= gen;
    grant_sender <= pick_sender;
    grant_offset <= pick_offset;
    grant_forwarded <= forwarded;
    grant_granted <= granted;
  end

  // The pins get registers of their own, since the grant registers above
  // fan out to every slot and the outputs have little time after the edge.
  // With no pick the word is all zeros.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_grant_valid <= 1'b0;
      pin_grant_word <= '0;
      pin_grant_gen <= 1'b0;
      grant_bank <= '0;
    end
    else begin
      pin_grant_valid <= pick_now;
      pin_grant_word <= {pick_offset, pick_sender, pick_slot};
      pin_grant_gen <= gen;
      for (int k = 0; k < 4; k++) begin
        grant_bank[k] <= |pick_win[4*k +: 4];
      end
    end
  end

  // The byte increment is taken a cycle after the pick, against the larger
  // of the slot's granted bytes and the forwarded offset, which the slots
  // hold by then as the older in-flight pick.
  logic [BYTES_W-1:0] base;

  assign base = (grant_forwarded & (previous_offset > grant_granted)) ? previous_offset : grant_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_valid <= 1'b0;
    end
    else begin
      increment_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    increment_sender <= grant_sender;
    increment <= grant_offset - base;
  end

  // credits
  logic [7:0] credits_next;

  always_comb begin
    if (pick_now & ~credit_q) begin
      credits_next = credits - 8'd1;
    end
    else if (credit_q & ~pick_now & ~&credits) begin
      credits_next = credits + 8'd1;
    end
    else begin
      credits_next = credits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 8'(CREDITS_INIT);
      pin_credits <= 8'(CREDITS_INIT);
    end
    else begin
      credits <= credits_next;
      pin_credits <= credits_next;
    end
  end

endmodule
