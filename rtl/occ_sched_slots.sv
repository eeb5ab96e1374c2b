// Grant slots, loaded from the heads and ranked at every edge
//
// Slot j holds head j mod 4 of bank j / 4. The load raises each slot's granted
// bytes to the offsets of the two picks that its bank has not applied yet and
// registers them with the slot's limit, candidacy and two partial counts of
// the candidates ahead of it. The pick compares limit and granted bytes
// itself, next to the forwarded offset.
module occ_sched_slots
  import occ_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [BYTES_W-1:0]                cfg_window,
  input  logic [15:0]                       head_valid,
  input  logic [15:0][LSLOT_W-1:0]          head_slot,
  input  logic [15:0]                       head_gen,
  input  logic [15:0][SENDER_W-1:0]         head_sender,
  input  logic [15:0][BYTES_W-1:0]          head_remaining,
  input  logic [15:0][BYTES_W-1:0]          head_received,
  input  logic [15:0][BYTES_W-1:0]          head_granted,
  input  logic                              pick_valid,
  input  logic [SLOT_W-1:0]                 pick_slot,
  input  logic                              pick_gen,
  input  logic [BYTES_W-1:0]                pick_offset,
  input  logic [2:0]                        revoke_take,
  input  logic [2:0][SENDER_W-1:0]          due_sender,
  input  logic                              revoke_valid,
  input  logic [SENDER_W-1:0]               revoke_sender,
  input  logic                              lift_now,
  input  logic [SENDER_W-1:0]               lift_now_sender,
  input  logic                              lift_valid,
  input  logic [SENDER_W-1:0]               lift_sender,
  output logic [15:0]                       slot_candidate,
  output logic [15:0][2:0]                  slot_ahead_near,
  output logic [15:0][3:0]                  slot_ahead_far,
  output logic [15:0]                       slot_no_window,
  output logic [15:0][LSLOT_W-1:0]          slot_local,
  output logic [15:0]                       slot_gen,
  output logic [15:0][SENDER_W-1:0]         slot_sender,
  output logic [15:0][BYTES_W-1:0]          slot_granted,
  output logic [15:0][BYTES_W-1:0]          slot_limit,
  output logic [15:0][15:0]                 slot_ahead,
  output logic [BYTES_W-1:0]                older_offset
);

  // pick and revoke of two edges back
  logic                 older_valid;
  logic [SLOT_W-1:0]    older_slot;
  logic                 older_gen;
  logic                 revoke_old_valid;
  logic [SENDER_W-1:0]  revoke_old_sender;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_valid <= 1'b0;
      revoke_old_valid <= 1'b0;
    end
    else begin
      older_valid <= pick_valid;
      revoke_old_valid <= revoke_valid;
    end
  end

  always_ff @(posedge clk) begin
    older_slot <= pick_slot;
    older_gen <= pick_gen;
    older_offset <= pick_offset;
    revoke_old_sender <= revoke_sender;
  end

  // The table's lift of this edge, by a header or by a record, takes back
  // a revoke of the last two edges, and so does its lift of the edge before.
  logic lift_after_newer;
  logic lift_after_older;

  assign lift_after_newer = lift_now & (lift_now_sender == revoke_sender);

  assign lift_after_older = (lift_now & (lift_now_sender == revoke_old_sender))
                          | (lift_valid & (lift_sender == revoke_old_sender));

  // per slot load
  logic [15:0]               candidate;
  logic [15:0]               no_window;
  logic [15:0][BYTES_W-1:0]  limit;
  logic [15:0][BYTES_W-1:0]  granted;

  for (genvar j = 0; j < 16; j++) begin : g_load
    logic [SLOT_W-1:0]  slot;
    logic               newer_hit;
    logic               older_hit;
    logic               newer_wins;
    logic               older_wins;
    logic [BYTES_W-1:0] limit_window;
    logic [BYTES_W-1:0] limit_length;
    logic [2:0]         due_match;
    logic               recent_revoke;

    assign slot = {2'(j / 4), head_slot[j]};

    // granted bytes with the picks in flight
    assign newer_hit = pick_valid & (pick_slot == slot) & (pick_gen == head_gen[j]);

    assign older_hit = older_valid & (older_slot == slot) & (older_gen == head_gen[j]);

    // Offsets of one message only rise, so the newer pick covers the older.
    assign newer_wins = newer_hit & (pick_offset > head_granted[j]);

    assign older_wins = ~newer_hit & older_hit & (older_offset > head_granted[j]);

    always_comb begin
      if (newer_wins) begin
        granted[j] = pick_offset;
      end
      else if (older_wins) begin
        granted[j] = older_offset;
      end
      else begin
        granted[j] = head_granted[j];
      end
    end

    // limit
    assign limit_window = head_received[j] + cfg_window;

    assign limit_length = head_received[j] + head_remaining[j];

    assign limit[j] = (cfg_window < head_remaining[j]) ? limit_window : limit_length;

    assign no_window[j] = (cfg_window == '0) | (head_remaining[j] == '0);

    // The bank stops offering a revoked sender two edges after the revoke
    // is made, so only the revoke of this edge and the two before, less the
    // lifts that followed them, are checked here.
    for (genvar k = 0; k < 3; k++) begin : g_due
      assign due_match[k] = due_sender[k] == head_sender[j];
    end

    assign recent_revoke = |(revoke_take & due_match)
                         | (revoke_valid & (revoke_sender == head_sender[j]) & ~lift_after_newer)
                         | (revoke_old_valid & (revoke_old_sender == head_sender[j]) & ~lift_after_older);

    assign candidate[j] = head_valid[j] & ~recent_revoke;
  end

  // slot i ahead of slot j
  // A bank's heads arrive in list order, so within a bank the lower slot is
  // ahead. Across banks the slot with fewer remaining bytes is ahead, and a
  // tie goes to the lower slot.
  logic [15:0][15:0] ahead_now;

  for (genvar j = 0; j < 16; j++) begin : g_row
    for (genvar i = 0; i < 16; i++) begin : g_col
      if (i / 4 == j / 4) begin : g_same
        assign ahead_now[j][i] = (i < j);
      end
      else if (i < j) begin : g_lower
        assign ahead_now[j][i] = head_remaining[i] <= head_remaining[j];
      end
      else begin : g_higher
        assign ahead_now[j][i] = ~ahead_now[i][j];
      end
    end
  end

  // Candidates ahead of each slot, counted in two halves: banks 0 and 1, and
  // banks 2 and 3. The half with the slot's own bank has at most seven. The
  // pick adds the two.
  logic [15:0][2:0] ahead_near;
  logic [15:0][3:0] ahead_far;

  for (genvar j = 0; j < 16; j++) begin : g_position
    always_comb begin
      ahead_near[j] = '0;
      ahead_far[j] = '0;
      for (int i = 0; i < 16; i++) begin
        if (i / 8 == j / 8) begin
          ahead_near[j] = ahead_near[j] + 3'(candidate[i] & ahead_now[j][i]);
        end
        else begin
          ahead_far[j] = ahead_far[j] + 4'(candidate[i] & ahead_now[j][i]);
        end
      end
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_candidate <= '0;
      slot_ahead_near <= '0;
      slot_ahead_far <= '0;
      slot_no_window <= '0;
    end
    else begin
      slot_candidate <= candidate;
      slot_ahead_near <= ahead_near;
      slot_ahead_far <= ahead_far;
      slot_no_window <= no_window;
    end
  end

  always_ff @(posedge clk) begin
    slot_local <= head_slot;
    slot_gen <= head_gen;
    slot_sender <= head_sender;
    slot_granted <= granted;
    slot_limit <= limit;
  end

  // order across banks, one register per pair
  for (genvar j = 0; j < 16; j++) begin : g_order
    for (genvar i = 0; i < 16; i++) begin : g_pair
      if (i / 4 == j / 4) begin : g_same
        assign slot_ahead[j][i] = (i < j);
      end
      else if (i < j) begin : g_lower
        logic ahead_q;
        always_ff @(posedge clk) begin
          ahead_q <= ahead_now[j][i];
        end
        assign slot_ahead[j][i] = ahead_q;
      end
      else begin : g_higher
        assign slot_ahead[j][i] = ~slot_ahead[i][j];
      end
    end
  end

endmodule
