// Sorted list of the bank's shortest grantable messages.
// Every entry holds a whole message, kept in order of remaining bytes, and the
// first four entries drive the heads. At each apply edge the grant, lift,
// revoke and close updates change entries in place, and then at most one
// structural change (a removal, an insertion or a move) shifts the entries
// through a four-way mux per bit.
module occ_bank_list
  import occ_pkg::*;
#(
  parameter int DEPTH = SORT_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // operation applying at this edge
  input  logic                      op_valid,
  input  logic                      op_refill,
  input  logic [LSLOT_W-1:0]        op_slot,
  input  logic                      op_gen,
  input  logic [SENDER_W-1:0]       op_sender,
  input  logic [BYTES_W-1:0]        op_remaining,
  input  logic [BYTES_W-1:0]        op_received,
  input  logic [BYTES_W-1:0]        op_granted,
  input  logic                      op_complete,
  input  logic                      op_current,
  input  logic                      op_revoked,
  input  logic                      op_unpending,

  // operation applying at the next edge
  input  logic [LSLOT_W-1:0]        next_slot,
  input  logic                      next_gen,

  // in-place updates
  input  logic                      grant_valid,
  input  logic [LSLOT_W-1:0]        grant_slot,
  input  logic                      grant_gen,
  input  logic [BYTES_W-1:0]        grant_offset,
  input  logic                      lift_valid,
  input  logic [SENDER_W-1:0]       lift_sender,
  input  logic                      revoke_valid,
  input  logic [SENDER_W-1:0]       revoke_sender,
  input  logic                      close_valid,
  input  logic [LSLOT_W-1:0]        close_slot,

  // host words not yet applied to the list (older one first)
  input  logic                      host_far_valid,
  input  logic                      host_far_open,
  input  logic [LSLOT_W-1:0]        host_far_slot,
  input  logic                      host_near_valid,
  input  logic                      host_near_open,
  input  logic [LSLOT_W-1:0]        host_near_slot,

  // pending bit changes
  output logic                      op_cleared,
  output logic                      op_missed,
  output logic                      evict_mark,
  output logic [LSLOT_W-1:0]        evict_slot,
  output logic                      displace_mark,
  output logic [LSLOT_W-1:0]        displace_slot,

  // heads
  output logic [3:0]                head_valid,
  output logic [4*LSLOT_W-1:0]      head_slot,
  output logic [3:0]                head_gen,
  output logic [4*SENDER_W-1:0]     head_sender,
  output logic [4*BYTES_W-1:0]      head_remaining,
  output logic [4*BYTES_W-1:0]      head_received,
  output logic [4*BYTES_W-1:0]      head_granted
);

  typedef struct packed {
    logic                used;
    logic                closed;
    logic                revoked;
    logic [LSLOT_W-1:0]  slot;
    logic                gen;
    logic [SENDER_W-1:0] sender;
    logic [BYTES_W-1:0]  remaining;
    logic [BYTES_W-1:0]  received;
    logic [BYTES_W-1:0]  granted;
  } entry_t;

  entry_t entry [DEPTH];
  entry_t updated [DEPTH+1];
  entry_t inserted;
  entry_t entry_next [DEPTH];

  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] op_match;
  logic [DEPTH:0]   next_match;
  logic [DEPTH-1:0] next_match_shifted;
  logic [DEPTH-1:0] current;
  logic [DEPTH-1:0] closed_now;
  logic [DEPTH-1:0] revoked_now;
  logic [DEPTH-1:0] dead;
  logic [DEPTH-1:0] longer;
  logic [DEPTH-1:0] behind_hit;
  logic [DEPTH-1:0] dead_so_far;
  logic [DEPTH-1:0] first_dead;
  logic [DEPTH-1:0] ahead;
  logic [DEPTH-1:0] up_to_hit;
  logic [DEPTH-1:0] shift_keep;
  logic [DEPTH-1:0] shift_insert;
  logic [DEPTH-1:0] shift_previous;
  logic [DEPTH-1:0] shift_next;
  logic [DEPTH-1:0] select_keep;
  logic [DEPTH-1:0] select_insert;
  logic [DEPTH-1:0] select_previous;
  logic [DEPTH-1:0] select_next;
  logic [3:0]       head_live_next;

  logic op_header;
  logic hit_any;
  logic hit_revoked;
  logic unfinished_miss;
  logic op_inserted;
  logic op_finished;
  logic candidate;
  logic candidate_fits;
  logic hit_remove;
  logic any_dead;
  logic any_dead_before;
  logic shift_change;
  logic do_evict;
  logic evict_live;
  logic list_enable;
  logic list_clk;

  // The slot bits after the two host words that the list has not seen yet,
  // for a message that held its slot before them: open, with no net change
  // of the generation.
  function automatic logic still_holds(input logic [LSLOT_W-1:0] slot, input logic open_before);
    logic far_hit;
    logic near_hit;
    logic open_after;

    far_hit = host_far_valid & host_far_slot == slot;
    near_hit = host_near_valid & host_near_slot == slot;
    open_after = near_hit ? host_near_open : (far_hit ? host_far_open : open_before);
    return open_after & ~((far_hit & host_far_open) ^ (near_hit & host_near_open));
  endfunction

  assign op_header = op_valid & ~op_refill;

  // In-place updates: grant, lift then revoke, close. A hit never meets an
  // entry closed at this edge, because the header saw that host word at
  // stage 1, so the hit takes the stored flag and stays off the close
  // compare. The slot and generation compare of the hit was made a cycle
  // ahead and moved along with the entries.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      closed_now[i] = entry[i].closed | (close_valid & entry[i].used & entry[i].slot == close_slot);
      revoked_now[i] = (revoke_valid & entry[i].used & entry[i].sender == revoke_sender)
                     | (entry[i].revoked & ~(lift_valid & entry[i].sender == lift_sender));
      dead[i] = entry[i].used & (closed_now[i] | revoked_now[i]);
      hit[i] = op_header & entry[i].used & ~entry[i].closed & op_match[i];
      current[i] = still_holds(entry[i].slot, 1'b1);
      longer[i] = ~entry[i].used | entry[i].remaining > op_remaining;

      updated[i] = entry[i];
      updated[i].closed = closed_now[i];
      updated[i].revoked = revoked_now[i];
      if (grant_valid & ~entry[i].closed & entry[i].slot == grant_slot & entry[i].gen == grant_gen) begin
        updated[i].granted = grant_offset;
      end
    end

    updated[DEPTH] = '0;
  end

  // positions relative to the hit and to the first dead entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind_hit[i] = 1'b0;
      dead_so_far[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i) begin
          behind_hit[i] = behind_hit[i] | hit[j];
        end else begin
          dead_so_far[i] = dead_so_far[i] | dead[j];
        end
      end
    end

    first_dead[0] = dead[0];
    for (int i = 1; i < DEPTH; i++) begin
      first_dead[i] = dead[i] & ~dead_so_far[i-1];
    end
  end

  assign hit_any = |hit;
  assign hit_revoked = |(hit & revoked_now);
  assign hit_remove = hit_any & op_complete;
  assign any_dead = dead_so_far[DEPTH-1];

  // candidate insertion, displacing the last entry when the list is full
  assign unfinished_miss = op_valid & ~hit_any & op_current & ~op_complete;
  assign candidate = unfinished_miss & ~op_revoked & ~op_unpending;
  assign candidate_fits = candidate & longer[DEPTH-1];

  // Shift pattern: the operation's own change. A hit leaves its place and
  // the entry goes in at the first place behind every entry that stays
  // ahead, which may be its own place, or a complete hit is removed. Every
  // hit counts as the structural change of its edge.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead[i] = ~longer[i] & (behind_hit[i] | ~hit_any);
      up_to_hit[i] = ~hit_any | behind_hit[i] | hit[i];
    end

    if (hit_remove) begin
      shift_keep = behind_hit;
      shift_insert = '0;
      shift_previous = '0;
      shift_next = ~behind_hit;
    end else begin
      shift_keep = ahead | ~up_to_hit;
      shift_insert = ~ahead & {ahead[DEPTH-2:0], 1'b1};
      shift_previous = ~{ahead[DEPTH-2:0], 1'b1} & up_to_hit;
      shift_next = '0;
    end
  end

  // One structural change: the header's, else the eviction of the first dead
  // entry, else the refill's. Only this choice waits for the compares, so it
  // enters last.
  assign shift_change = op_refill ? candidate_fits & ~any_dead : hit_any | candidate_fits;
  assign do_evict = ~shift_change & any_dead;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      select_keep[i] = shift_change ? shift_keep[i] : ~dead_so_far[i];
      select_insert[i] = shift_change & shift_insert[i];
      select_previous[i] = shift_change & shift_previous[i];
      select_next[i] = shift_change ? shift_next[i] : dead_so_far[i];
    end
  end

  // new or updated entry
  always_comb begin
    inserted.used = 1'b1;
    inserted.closed = 1'b0;
    inserted.revoked = hit_revoked;
    inserted.slot = op_slot;
    inserted.gen = op_gen;
    inserted.sender = op_sender;
    inserted.remaining = op_remaining;
    inserted.received = op_received;
    inserted.granted = op_granted;
  end

  // four-way mux per entry
  always_comb begin
    entry_next[0] = ({$bits(entry_t){select_keep[0]}} & updated[0])
                  | ({$bits(entry_t){select_insert[0]}} & inserted)
                  | ({$bits(entry_t){select_next[0]}} & updated[1]);
    for (int i = 1; i < DEPTH; i++) begin
      entry_next[i] = ({$bits(entry_t){select_keep[i]}} & updated[i])
                    | ({$bits(entry_t){select_insert[i]}} & inserted)
                    | ({$bits(entry_t){select_previous[i]}} & updated[i-1])
                    | ({$bits(entry_t){select_next[i]}} & updated[i+1]);
    end

    for (int h = 0; h < 4; h++) begin
      head_live_next[h] = entry_next[h].used & ~entry_next[h].closed & ~entry_next[h].revoked;
    end
  end

  // compare for the next operation, through the same mux
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_match[i] = entry[i].slot == next_slot & entry[i].gen == next_gen;
    end
    next_match[DEPTH] = 1'b0;

    next_match_shifted[0] = (select_keep[0] & next_match[0])
                          | (select_insert[0] & op_slot == next_slot & op_gen == next_gen)
                          | (select_next[0] & next_match[1]);
    for (int i = 1; i < DEPTH; i++) begin
      next_match_shifted[i] = (select_keep[i] & next_match[i])
                            | (select_insert[i] & op_slot == next_slot & op_gen == next_gen)
                            | (select_previous[i] & next_match[i-1])
                            | (select_next[i] & next_match[i+1]);
    end
  end

  always_ff @(posedge clk) begin
    op_match <= next_match_shifted;
  end

  // pending bit changes
  always_comb begin
    evict_slot = '0;
    evict_live = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      evict_slot = evict_slot | ({LSLOT_W{first_dead[i]}} & entry[i].slot);
      evict_live = evict_live | (first_dead[i] & ~closed_now[i] & current[i]);
    end
  end

  assign displace_slot = entry[DEPTH-1].slot;

  // An inserted candidate leaves the pending set, and so does a complete
  // one. A refill candidate is never complete, since the header that
  // completes a pending message clears its bit.
  assign op_inserted = candidate_fits & shift_change;
  assign op_finished = op_header & ~hit_any & op_current & op_complete;
  assign op_cleared = op_inserted | op_finished;
  assign op_missed = unfinished_miss & ~op_refill & ~op_inserted;
  assign evict_mark = do_evict & evict_live;
  assign displace_mark = op_inserted & entry[DEPTH-1].used & ~closed_now[DEPTH-1] & current[DEPTH-1];

  // The list clock runs only at edges that can change an entry.
  always_comb begin
    any_dead_before = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      any_dead_before = any_dead_before | (entry[i].used & (entry[i].closed | entry[i].revoked));
    end
  end

  assign list_enable = rst | op_valid | grant_valid | lift_valid | revoke_valid | close_valid | any_dead_before;

  occ_clock_gate u_list_gate (
    .clk(clk),
    .enable(list_enable),
    .scan_en(scan_en),
    .gclk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
    head_valid <= head_live_next;

    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i].used <= 1'b0;
        entry[i].closed <= 1'b0;
        entry[i].revoked <= 1'b0;
      end
      head_valid <= '0;
    end
  end

  // heads
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      head_slot[LSLOT_W*h +: LSLOT_W] = entry[h].slot;
      head_gen[h] = entry[h].gen;
      head_sender[SENDER_W*h +: SENDER_W] = entry[h].sender;
      head_remaining[BYTES_W*h +: BYTES_W] = entry[h].remaining;
      head_received[BYTES_W*h +: BYTES_W] = entry[h].received;
      head_granted[BYTES_W*h +: BYTES_W] = entry[h].granted;
    end
  end

endmodule
