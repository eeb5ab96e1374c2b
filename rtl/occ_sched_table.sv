// Outstanding table and revoked set
//
// Up to eight granted messages are held with their slot, sender, granted bytes
// and silence timer. At each edge the pick enters or updates its message, and
// arrivals, closes, completion and timers follow in that order. An entry only
// stays while its received bytes are below its granted bytes, so completion is
// an arrival whose end reaches them, and received bytes are not stored. Each
// revoked sender keeps a record of its silent message, so that a close of that
// message or a header to it lifts the sender too.
module occ_sched_table
  import occ_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [BYTES_W-1:0]                cfg_timeout,
  input  logic                              arrival_valid,
  input  logic [SLOT_W-1:0]                 arrival_slot,
  input  logic [SENDER_W-1:0]               arrival_sender,
  input  logic [BYTES_W-1:0]                arrival_end,
  input  logic                              close_valid,
  input  logic [SLOT_W-1:0]                 close_slot,
  input  logic [3:0]                        arrival_bank,
  input  logic [3:0][LSLOT_W-1:0]           arrival_local,
  input  logic [3:0]                        close_bank,
  input  logic [3:0][LSLOT_W-1:0]           close_local,
  input  logic [15:0][LSLOT_W-1:0]          slot_local,
  output logic [15:0]                       slot_outstanding,
  output logic [3:0]                        outstanding_count,
  input  logic                              pick_now,
  input  logic [15:0]                       pick_win,
  input  logic                              pick_outstanding,
  input  logic [SLOT_W-1:0]                 pick_slot,
  input  logic [SENDER_W-1:0]               pick_sender,
  input  logic [BYTES_W-1:0]                pick_offset,
  input  logic                              pick_reached,
  input  logic                              pick_leaves,
  output logic [2:0]                        revoke_take,
  output logic [2:0][SENDER_W-1:0]          due_sender,
  output logic                              revoke_valid,
  output logic [SENDER_W-1:0]               revoke_sender,
  output logic                              lift_now,
  output logic [SENDER_W-1:0]               lift_now_sender,
  output logic                              lift_valid,
  output logic [SENDER_W-1:0]               lift_sender,
  output logic                              pin_revoke_valid,
  output logic [SENDER_W-1:0]               pin_revoke_sender,
  output logic                              pin_lift_valid,
  output logic [SENDER_W-1:0]               pin_lift_sender,
  output logic                              st_revoke,
  output logic [3:0]                        st_outstanding
);

  localparam int ENTRIES = 8;

  // Whether value + 1 equals target, without a carry chain: bit 0 must
  // differ, and each higher bit must differ exactly where the bit below
  // goes from one in value to zero in target.
  function automatic logic follows(input logic [BYTES_W-1:0] value, input logic [BYTES_W-1:0] target);
    logic same;
    same = value[0] != target[0];
    for (int i = 1; i < BYTES_W; i++) begin
      same = same & ((value[i] ^ target[i]) == (value[i-1] & ~target[i-1]));
    end
    return same;
  endfunction

  // entries
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][SLOT_W-1:0]     entry_slot;
  logic [ENTRIES-1:0][SENDER_W-1:0]   entry_sender;
  logic [ENTRIES-1:0][BYTES_W-1:0]    entry_granted;
  logic [ENTRIES-1:0][BYTES_W-1:0]    entry_timer;
  logic [ENTRIES-1:0]                 entry_expiring;

  // revoked senders
  logic [511:0] revoked;

  // slots against entries
  logic [15:0][ENTRIES-1:0] slot_match;

  for (genvar j = 0; j < 16; j++) begin : g_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign slot_match[j][e] = entry_valid[e] & (entry_slot[e] == {2'(j / 4), slot_local[j]});
    end
    assign slot_outstanding[j] = |slot_match[j];
  end

  always_comb begin
    outstanding_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      outstanding_count = outstanding_count + 4'(entry_valid[e]);
    end
  end

  // events against entries
  logic [ENTRIES-1:0] arrival_hit;
  logic [ENTRIES-1:0] close_hit;
  logic [ENTRIES-1:0] reached;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_event
    assign arrival_hit[e] = arrival_valid & (entry_slot[e] == arrival_slot);
    assign close_hit[e] = close_valid & (entry_slot[e] == close_slot);
    assign reached[e] = arrival_end >= entry_granted[e];
  end

  // Entries whose timer is at TIMEOUT expire at this edge unless an arrival
  // or a close meets them. At most two can be met, so the revoke is the
  // first of the three registered due entries that no event meets. The
  // events are taken per bank here, ahead of the merge, to save time.
  logic                          revoke_now;
  logic [SENDER_W-1:0]           revoke_now_sender;
  logic [2:0]                    due_valid;
  logic [2:0][SLOT_W-1:0]        due_slot;
  logic [2:0]                    due_met;
  logic [ENTRIES-1:0]            revoke_hit;

  for (genvar k = 0; k < 3; k++) begin : g_due
    logic [1:0] bank;
    assign bank = due_slot[k][9:8];
    assign due_met[k] = (arrival_bank[bank] & (arrival_local[bank] == due_slot[k][7:0]))
                      | (close_bank[bank] & (close_local[bank] == due_slot[k][7:0]));
  end

  logic [2:0] due_open;

  assign due_open = due_valid & ~due_met;

  assign revoke_take[0] = due_open[0];

  assign revoke_take[1] = due_open[1] & ~due_open[0];

  assign revoke_take[2] = due_open[2] & ~due_open[0] & ~due_open[1];

  assign revoke_now = |revoke_take;

  assign revoke_now_sender = ({SENDER_W{revoke_take[0]}} & due_sender[0])
                           | ({SENDER_W{revoke_take[1]}} & due_sender[1])
                           | ({SENDER_W{revoke_take[2]}} & due_sender[2]);

  logic [SLOT_W-1:0] revoke_now_slot;

  assign revoke_now_slot = ({SLOT_W{revoke_take[0]}} & due_slot[0])
                         | ({SLOT_W{revoke_take[1]}} & due_slot[1])
                         | ({SLOT_W{revoke_take[2]}} & due_slot[2]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_revoke
    logic [2:0] same;
    for (genvar k = 0; k < 3; k++) begin : g_same
      assign same[k] = entry_sender[e] == due_sender[k];
    end
    assign revoke_hit[e] = |(revoke_take & same);
  end

  // pick into the table
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] update;
  logic [ENTRIES-1:0] insert;

  always_comb begin
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (~entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
    logic [15:0] column;
    for (genvar j = 0; j < 16; j++) begin : g_column
      assign column[j] = slot_match[j][e];
    end
    assign update[e] = pick_now & |(pick_win & column);
    assign insert[e] = pick_now & ~pick_outstanding & first_free[e];
  end

  // timers
  logic                            timeout_on;
  logic [ENTRIES-1:0][BYTES_W-1:0] timer_next;
  logic [ENTRIES-1:0]              timer_hit;

  assign timeout_on = |cfg_timeout;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_timer
    assign timer_next[e] = entry_timer[e] + 1'b1;
    assign timer_hit[e] = timeout_on & follows(entry_timer[e], cfg_timeout);
  end

  // entries due at the next edge, the first three by position
  logic [ENTRIES-1:0]       due_next;
  logic [2:0][ENTRIES-1:0]  due_pick;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_due_next
    assign due_next[e] = entry_valid[e] & ~close_hit[e] & ~arrival_hit[e] & ~revoke_hit[e]
                       & (entry_expiring[e] | timer_hit[e]);
  end

  always_comb begin
    logic [1:0] found;
    found = '0;
    due_pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (due_next[e] & (found != 2'd3)) begin
        due_pick[found][e] = 1'b1;
        found = found + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid <= '0;
    end
    else begin
      for (int k = 0; k < 3; k++) begin
        due_valid[k] <= |due_pick[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      due_slot[k] <= '0;
      due_sender[k] <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (due_pick[k][e]) begin
          due_slot[k] <= entry_slot[e];
          due_sender[k] <= entry_sender[e];
        end
      end
    end
  end

  // valid bits: closes, completion and revocation take entries out
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_expiring <= '0;
      entry_timer <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert[e]) begin
          entry_valid[e] <= ~pick_leaves;
          entry_expiring[e] <= 1'b0;
          entry_timer[e] <= '0;
        end
        else if (entry_valid[e]) begin
          if (close_hit[e] | revoke_hit[e]) begin
            entry_valid[e] <= 1'b0;
          end
          else if (arrival_hit[e] & (update[e] ? pick_reached : reached[e])) begin
            entry_valid[e] <= 1'b0;
          end

          if (arrival_hit[e]) begin
            entry_expiring[e] <= 1'b0;
            entry_timer[e] <= '0;
          end
          else if (~entry_expiring[e]) begin
            entry_expiring[e] <= timer_hit[e];
            entry_timer[e] <= timer_next[e];
          end
        end
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert[e]) begin
        entry_slot[e] <= pick_slot;
        entry_sender[e] <= pick_sender;
        entry_granted[e] <= pick_offset;
      end
      else if (update[e]) begin
        entry_granted[e] <= pick_offset;
      end
    end
  end

  // Revocation records, one per sender: the slot of the message whose
  // silence revoked it and a released mark. A sender's record is held while
  // the sender is revoked, so a record is always free for a due message.
  localparam int SENDERS = 1 << SENDER_W;

  logic [SENDERS-1:0]             record_released;
  logic [SENDERS-1:0][SLOT_W-1:0] record_slot;
  logic [SENDERS-1:0]             record_hit;
  logic [SENDERS-1:0]             record_freed;
  logic [SENDERS-1:0]             record_alloc;

  // lift on a header from a revoked sender, else on the lowest released record
  logic                    arrival_lift;
  logic                    record_lift;
  logic [SENDER_W-1:0]     record_lift_sender;

  assign arrival_lift = arrival_valid & revoked[arrival_sender];

  // The lowest released record, by a tree of pairs: each node keeps whether
  // its half holds a released record and the lowest such index in it.
  logic [2*SENDERS-2:0]               tree_any;
  logic [2*SENDERS-2:0][SENDER_W-1:0] tree_index;

  for (genvar s = 0; s < SENDERS; s++) begin : g_tree_leaf
    assign tree_any[SENDERS - 1 + s] = record_released[s];
    assign tree_index[SENDERS - 1 + s] = '0;
  end

  for (genvar n = SENDERS - 2; n >= 0; n--) begin : g_tree_node
    localparam int DEPTH = $clog2(n + 2) - 1;
    localparam int BIT = SENDER_W - 1 - DEPTH;
    assign tree_any[n] = tree_any[2 * n + 1] | tree_any[2 * n + 2];
    assign tree_index[n] = tree_any[2 * n + 1] ? tree_index[2 * n + 1]
                                               : tree_index[2 * n + 2] | (SENDER_W'(1) << BIT);
  end

  assign record_lift_sender = tree_index[0];
  assign record_lift = ~arrival_lift & tree_any[0];
  assign lift_now = arrival_lift | record_lift;
  assign lift_now_sender = arrival_lift ? arrival_sender : record_lift_sender;

  // A lift frees its sender's record, and a record still held is released
  // by a close of its slot or an arrival to it. A released mark is only
  // ever set while its sender is revoked, so a revocation finds it clear.
  for (genvar s = 0; s < SENDERS; s++) begin : g_record
    logic record_match;
    assign record_match = (arrival_valid & (record_slot[s] == arrival_slot))
                        | (close_valid & (record_slot[s] == close_slot));
    assign record_freed[s] = lift_now & (lift_now_sender == SENDER_W'(s));
    assign record_alloc[s] = revoke_now & (revoke_now_sender == SENDER_W'(s));
    assign record_hit[s] = revoked[s] & record_match;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_released <= '0;
    end
    else begin
      for (int s = 0; s < SENDERS; s++) begin
        if (record_freed[s]) begin
          record_released[s] <= 1'b0;
        end
        else if (record_hit[s]) begin
          record_released[s] <= 1'b1;
        end
      end
    end
  end

  // Each record's slot is clocked only at its revocation, which spares a
  // hold multiplexer on each of its 5,120 flops.
  for (genvar s = 0; s < SENDERS; s++) begin : g_record_slot
    logic record_clk;

    occ_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_alloc[s]),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_slot[s] <= revoke_now_slot;
    end
  end

  // revoked senders: a revocation wins over a lift of the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      revoked <= '0;
    end
    else begin
      for (int s = 0; s < SENDERS; s++) begin
        if (record_alloc[s]) begin
          revoked[s] <= 1'b1;
        end
        else if (record_freed[s]) begin
          revoked[s] <= 1'b0;
        end
      end
    end
  end

  // events, for the slots and for the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      revoke_valid <= 1'b0;
      lift_valid <= 1'b0;
      pin_revoke_valid <= 1'b0;
      pin_lift_valid <= 1'b0;
      st_revoke <= 1'b0;
      st_outstanding <= '0;
    end
    else begin
      revoke_valid <= revoke_now;
      lift_valid <= lift_now;
      pin_revoke_valid <= revoke_now;
      pin_lift_valid <= lift_now;
      st_revoke <= revoke_now;
      st_outstanding <= outstanding_count;
    end
  end

  always_ff @(posedge clk) begin
    revoke_sender <= revoke_now_sender;
    lift_sender <= lift_now_sender;
    pin_revoke_sender <= revoke_now_sender;
    pin_lift_sender <= lift_now_sender;
  end

endmodule
