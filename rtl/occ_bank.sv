// Message bank: 256 message slots and the sorted list of the shortest ones.
// Headers and host words enter stage 1, where a header to an open slot that
// needs grants claims the read port, else the refill reads a pending slot.
// The read data meets every write made since (forwarding), so stage 3 holds
// the message as it stands at the apply edge, where the list and the heads
// change and the events are registered.
module occ_bank #(
  parameter int SORT_DEPTH = occ_pkg::SORT_DEPTH
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [3:0]                       scan_in,
  output logic [3:0]                       scan_out,

  input  logic [occ_pkg::BYTES_W-1:0]      cfg_window,

  input  logic                             hdr_valid,
  input  logic [occ_pkg::LSLOT_W-1:0]      hdr_slot,
  input  logic [occ_pkg::SENDER_W-1:0]     hdr_sender,
  input  logic [occ_pkg::BYTES_W-1:0]      hdr_end,

  input  logic                             hqm_valid,
  input  logic                             hqm_open,
  input  logic [occ_pkg::LSLOT_W-1:0]      hqm_slot,
  input  logic [occ_pkg::SENDER_W-1:0]     hqm_sender,
  input  logic [occ_pkg::BYTES_W-1:0]      hqm_length,

  input  logic                             gu_valid,
  input  logic [occ_pkg::LSLOT_W-1:0]      gu_slot,
  input  logic                             gu_gen,
  input  logic [occ_pkg::BYTES_W-1:0]      gu_offset,

  input  logic                             rv_valid,
  input  logic [occ_pkg::SENDER_W-1:0]     rv_sender,
  input  logic                             lift_valid,
  input  logic [occ_pkg::SENDER_W-1:0]     lift_sender,

  output logic [3:0]                       head_valid,
  output logic [4*occ_pkg::LSLOT_W-1:0]    head_slot,
  output logic [3:0]                       head_gen,
  output logic [4*occ_pkg::SENDER_W-1:0]   head_sender,
  output logic [4*occ_pkg::BYTES_W-1:0]    head_remaining,
  output logic [4*occ_pkg::BYTES_W-1:0]    head_received,
  output logic [4*occ_pkg::BYTES_W-1:0]    head_granted,

  output logic                             arr_valid,
  output logic [occ_pkg::LSLOT_W-1:0]      arr_slot,
  output logic [occ_pkg::SENDER_W-1:0]     arr_sender,
  output logic [occ_pkg::BYTES_W-1:0]      arr_end,
  output logic                             cls_valid,
  output logic [occ_pkg::LSLOT_W-1:0]      cls_slot,
  output logic                             drop_valid
);

  import occ_pkg::*;

  localparam int SLOTS = 1 << LSLOT_W;
  localparam int ROW_W = 1 << (LSLOT_W / 2);
  localparam int SENDERS = 1 << SENDER_W;
  localparam int WORD_W = 64;
  localparam int HALF_W = 32;

  // stage 1: inputs registered
  logic [BYTES_W-1:0]  window;
  logic                s1_hdr_valid;
  logic [LSLOT_W-1:0]  s1_hdr_slot;
  logic [SENDER_W-1:0] s1_hdr_sender;
  logic [BYTES_W-1:0]  s1_hdr_end;
  logic                s1_hqm_valid;
  logic                s1_hqm_open;
  logic [LSLOT_W-1:0]  s1_hqm_slot;
  logic [SENDER_W-1:0] s1_hqm_sender;
  logic [BYTES_W-1:0]  s1_hqm_length;
  logic                s1_gu_valid;
  logic [LSLOT_W-1:0]  s1_gu_slot;
  logic                s1_gu_gen;
  logic [BYTES_W-1:0]  s1_gu_offset;
  logic                s1_rv_valid;
  logic [SENDER_W-1:0] s1_rv_sender;
  logic                s1_lift_valid;
  logic [SENDER_W-1:0] s1_lift_sender;

  // stage 2: macro read data
  logic                s2_hdr_valid;
  logic                s2_hdr_open;
  logic [LSLOT_W-1:0]  s2_hdr_slot;
  logic [SENDER_W-1:0] s2_hdr_sender;
  logic [BYTES_W-1:0]  s2_hdr_end;
  logic                s2_read_valid;
  logic                s2_refill;
  logic [LSLOT_W-1:0]  s2_read_slot;
  logic [ROW_W-1:0]    s2_read_upper;
  logic [ROW_W-1:0]    s2_read_lower;
  logic                s2_hqm_valid;
  logic                s2_hqm_open;
  logic                s2_hqm_close;
  logic [LSLOT_W-1:0]  s2_hqm_slot;
  logic [SENDER_W-1:0] s2_hqm_sender;
  logic [BYTES_W-1:0]  s2_hqm_length;
  logic [BYTES_W-1:0]  s2_hqm_granted;

  // stage 3: the message as it stands at the apply edge
  logic                s3_hdr_valid;
  logic                s3_hdr_open;
  logic [LSLOT_W-1:0]  s3_hdr_slot;
  logic [SENDER_W-1:0] s3_hdr_sender;
  logic [BYTES_W-1:0]  s3_hdr_end;
  logic                s3_read_valid;
  logic                s3_refill;
  logic [LSLOT_W-1:0]  s3_slot;
  logic [ROW_W-1:0]    s3_upper;
  logic [ROW_W-1:0]    s3_lower;
  logic                s3_gen;
  logic [SENDER_W-1:0] s3_sender;
  logic [BYTES_W-1:0]  s3_received;
  logic [BYTES_W-1:0]  s3_remaining;
  logic [BYTES_W-1:0]  s3_granted;
  logic                s3_complete;
  logic                s3_revoked;
  logic                s3_hqm_close;
  logic [LSLOT_W-1:0]  s3_hqm_slot;

  // flops beside the memories
  logic [SLOTS-1:0]    slot_open;
  logic [SLOTS-1:0]    slot_gen;
  logic [SLOTS-1:0]    slot_no_grant;
  logic [SLOTS-1:0]    fresh_received;
  logic [SLOTS-1:0]    fresh_granted;
  logic [SLOTS-1:0]    pending;
  logic [SENDERS-1:0]  revoked_set;
  logic [SLOTS-1:0]    slot_open_next;
  logic [SLOTS-1:0]    slot_gen_next;
  logic [SLOTS-1:0]    slot_no_grant_next;
  logic [SLOTS-1:0]    fresh_received_next;
  logic [SLOTS-1:0]    fresh_granted_next;
  logic [SLOTS-1:0]    pending_next;
  logic [SENDERS-1:0]  revoked_set_next;

  // memory writes of the last edge, for forwarding
  logic                last_received_valid;
  logic [LSLOT_W-1:0]  last_received_slot;
  logic [BYTES_W-1:0]  last_received_data;
  logic [BYTES_W-1:0]  last_remaining_data;
  logic                last_complete;
  logic                last_granted_valid;
  logic [LSLOT_W-1:0]  last_granted_slot;
  logic [BYTES_W-1:0]  last_granted_data;

  // stage 1 decisions
  logic                host_hits_header;
  logic                host_no_grant;
  logic [BYTES_W-1:0]  host_granted;
  logic                header_open;
  logic                header_no_grant;
  logic                header_reads;
  logic                host_close;
  logic                refill_found;
  logic [LSLOT_W-1:0]  refill_slot;
  logic                refill_take;
  logic                read_valid;
  logic [LSLOT_W-1:0]  read_slot;

  // stage 2 merge
  logic [WORD_W-1:0]   length_word;
  logic [WORD_W-1:0]   sender_word;
  logic [WORD_W-1:0]   received_word;
  logic [WORD_W-1:0]   granted_word;
  logic [BYTES_W-1:0]  stored_length;
  logic [SENDER_W-1:0] stored_sender;
  logic [BYTES_W-1:0]  stored_received;
  logic [BYTES_W-1:0]  stored_granted;
  logic                host_opened_read;
  logic [BYTES_W-1:0]  message_length;
  logic [SENDER_W-1:0] message_sender;
  logic                read_gen;
  logic                header_ahead;
  logic                received_fresh;
  logic                received_written;
  logic [BYTES_W-1:0]  received_before;
  logic [BYTES_W-1:0]  remaining_before;
  logic                full_before;
  logic                reaches_end;
  logic [BYTES_W-1:0]  granted_stored;
  logic [BYTES_W-1:0]  granted_window;
  logic [BYTES_W-1:0]  stored_window;
  logic [BYTES_W-1:0]  granted_now;
  logic                grant_ahead;
  logic [BYTES_W-1:0]  granted_before;
  logic                keep_received;
  logic                end_reaches_length;
  logic [BYTES_W-1:0]  received_new;
  logic [BYTES_W-1:0]  remaining_new;
  logic                complete_new;
  logic                sender_revoked;

  // apply
  logic                host_hits_grant;
  logic                grant_open;
  logic                grant_slot_gen;
  logic                grant_apply;
  logic                far_hit;
  logic                near_hit;
  logic                op_open;
  logic                op_current;
  logic                pending_now;
  logic                revoked_now;
  logic                op_unpending;
  logic [BYTES_W-1:0]  op_granted;
  logic                received_write;
  logic                op_cleared;
  logic                op_missed;
  logic                evict_mark;
  logic [LSLOT_W-1:0]  evict_slot;
  logic                displace_mark;
  logic [LSLOT_W-1:0]  displace_slot;
  logic                revoked_clk;

  function automatic logic [WORD_W-1:0] half_mask(input logic upper);
    return upper ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}};
  endfunction


  // Slot numbers that select a slot bit a cycle later are also kept as two
  // one-hot halves, which makes that read a short AND-OR.
  function automatic logic [ROW_W-1:0] one_hot(input logic [LSLOT_W/2-1:0] half);
    return ROW_W'(1) << half;
  endfunction

  function automatic logic slot_bit(
    input logic [SLOTS-1:0] bits,
    input logic [ROW_W-1:0] upper,
    input logic [ROW_W-1:0] lower
  );
    logic [ROW_W-1:0] row;

    row = '0;
    for (int r = 0; r < ROW_W; r++) begin
      row = row | ({ROW_W{upper[r]}} & bits[ROW_W*r +: ROW_W]);
    end
    return |(row & lower);
  endfunction

  assign scan_out = '0;

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_hdr_valid <= 1'b0;
      s1_hqm_valid <= 1'b0;
      s1_gu_valid <= 1'b0;
      s1_rv_valid <= 1'b0;
      s1_lift_valid <= 1'b0;
    end else begin
      s1_hdr_valid <= hdr_valid;
      s1_hqm_valid <= hqm_valid;
      s1_gu_valid <= gu_valid;
      s1_rv_valid <= rv_valid;
      s1_lift_valid <= lift_valid;
    end
  end

  // The window register at the top can change at any edge, so it is taken
  // as an ordinary input and registered before use.
  always_ff @(posedge clk) begin
    window <= cfg_window;
    s1_hdr_slot <= hdr_slot;
    s1_hdr_sender <= hdr_sender;
    s1_hdr_end <= hdr_end;
    s1_hqm_open <= hqm_open;
    s1_hqm_slot <= hqm_slot;
    s1_hqm_sender <= hqm_sender;
    s1_hqm_length <= hqm_length;
    s1_gu_slot <= gu_slot;
    s1_gu_gen <= gu_gen;
    s1_gu_offset <= gu_offset;
    s1_rv_sender <= rv_sender;
    s1_lift_sender <= lift_sender;
  end

  // stage 1: the header sees host words up to its own
  assign host_hits_header = s1_hqm_valid & s1_hqm_slot == s1_hdr_slot;
  assign host_no_grant = s1_hqm_length <= window;
  assign host_granted = host_no_grant ? s1_hqm_length : window;
  assign header_open = host_hits_header ? s1_hqm_open : slot_open[s1_hdr_slot];
  assign header_no_grant = host_hits_header ? host_no_grant : slot_no_grant[s1_hdr_slot];
  assign header_reads = s1_hdr_valid & header_open & ~header_no_grant;

  // A close, or an open that ends a message, sends a close event.
  assign host_close = s1_hqm_valid & (~s1_hqm_open | slot_open[s1_hqm_slot]);

  // read port: header first, else refill
  occ_bank_refill u_refill (
    .clk(clk),
    .rst(rst),
    .pending(pending),
    .take(refill_take),
    .found(refill_found),
    .slot(refill_slot)
  );

  assign refill_take = refill_found & ~header_reads;
  assign read_valid = header_reads | refill_found;
  assign read_slot = header_reads ? s1_hdr_slot : refill_slot;

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_hdr_valid <= 1'b0;
      s2_read_valid <= 1'b0;
      s2_hqm_valid <= 1'b0;
      s2_hqm_close <= 1'b0;
    end else begin
      s2_hdr_valid <= s1_hdr_valid;
      s2_read_valid <= read_valid;
      s2_hqm_valid <= s1_hqm_valid;
      s2_hqm_close <= host_close;
    end
  end

  always_ff @(posedge clk) begin
    s2_hdr_open <= header_open;
    s2_hdr_slot <= s1_hdr_slot;
    s2_hdr_sender <= s1_hdr_sender;
    s2_hdr_end <= s1_hdr_end;
    s2_refill <= ~header_reads;
    s2_read_slot <= read_slot;
    s2_read_upper <= one_hot(read_slot[LSLOT_W-1:LSLOT_W/2]);
    s2_read_lower <= one_hot(read_slot[LSLOT_W/2-1:0]);
    s2_hqm_open <= s1_hqm_open;
    s2_hqm_slot <= s1_hqm_slot;
    s2_hqm_sender <= s1_hqm_sender;
    s2_hqm_length <= s1_hqm_length;
    s2_hqm_granted <= host_granted;
  end

  // memories, two slots to a word
  // The open's granted bytes ride in the spare bits of the length and
  // sender words, so a later WINDOW write leaves the message's window alone.
  occ_sram_128x64 u_length_mem (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_slot[LSLOT_W-1:1]),
    .read_data(length_word),
    .write_en(s1_hqm_valid & s1_hqm_open),
    .write_addr(s1_hqm_slot[LSLOT_W-1:1]),
    .write_data({2{host_granted[BYTES_W-1 -: HALF_W-BYTES_W], s1_hqm_length}}),
    .write_mask(half_mask(s1_hqm_slot[0]))
  );

  occ_sram_128x64 u_sender_mem (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_slot[LSLOT_W-1:1]),
    .read_data(sender_word),
    .write_en(s1_hqm_valid & s1_hqm_open),
    .write_addr(s1_hqm_slot[LSLOT_W-1:1]),
    .write_data({2{{(2*HALF_W-2*BYTES_W-SENDER_W){1'b0}}, host_granted[0 +: 2*BYTES_W-HALF_W], s1_hqm_sender}}),
    .write_mask(half_mask(s1_hqm_slot[0]))
  );

  occ_sram_128x64 u_received_mem (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_slot[LSLOT_W-1:1]),
    .read_data(received_word),
    .write_en(received_write),
    .write_addr(s3_slot[LSLOT_W-1:1]),
    .write_data({2{{(HALF_W-BYTES_W){1'b0}}, s3_received}}),
    .write_mask(half_mask(s3_slot[0]))
  );

  occ_sram_128x64 u_granted_mem (
    .clk(clk),
    .read_en(read_valid),
    .read_addr(read_slot[LSLOT_W-1:1]),
    .read_data(granted_word),
    .write_en(grant_apply),
    .write_addr(s1_gu_slot[LSLOT_W-1:1]),
    .write_data({2{{(HALF_W-BYTES_W){1'b0}}, s1_gu_offset}}),
    .write_mask(half_mask(s1_gu_slot[0]))
  );

  // stage 2: length and sender, with the host word written at this edge
  assign stored_length = s2_read_slot[0] ? length_word[HALF_W +: BYTES_W] : length_word[0 +: BYTES_W];
  assign stored_sender = s2_read_slot[0] ? sender_word[HALF_W +: SENDER_W] : sender_word[0 +: SENDER_W];
  assign stored_window = s2_read_slot[0]
                       ? {length_word[HALF_W+BYTES_W +: HALF_W-BYTES_W], sender_word[HALF_W+SENDER_W +: 2*BYTES_W-HALF_W]}
                       : {length_word[BYTES_W +: HALF_W-BYTES_W], sender_word[SENDER_W +: 2*BYTES_W-HALF_W]};
  assign stored_received = s2_read_slot[0] ? received_word[HALF_W +: BYTES_W] : received_word[0 +: BYTES_W];
  assign stored_granted = s2_read_slot[0] ? granted_word[HALF_W +: BYTES_W] : granted_word[0 +: BYTES_W];

  assign host_opened_read = s2_hqm_valid & s2_hqm_open & s2_hqm_slot == s2_read_slot;
  assign message_length = host_opened_read ? s2_hqm_length : stored_length;
  assign message_sender = host_opened_read ? s2_hqm_sender : stored_sender;
  assign read_gen = slot_bit(slot_gen, s2_read_upper, s2_read_lower);

  // Received bytes: the write at this edge, then the header applying at the
  // next edge. That header is forwarded by slot and generation even when its
  // own write is suppressed, so a listed message reads as its entry does.
  // Its generation differs only if the host word of this edge opened the
  // slot, which saves the lookup of the generation here. Forwarded sources
  // bring their remaining bytes along, so only the memory word needs a
  // subtractor behind the read.
  assign header_ahead = s3_read_valid & ~s3_refill & s3_slot == s2_read_slot & ~host_opened_read;
  assign received_fresh = slot_bit(fresh_received, s2_read_upper, s2_read_lower);
  assign received_written = last_received_valid & last_received_slot == s2_read_slot;

  always_comb begin
    if (header_ahead) begin
      received_before = s3_received;
      remaining_before = s3_remaining;
      full_before = s3_complete;
      reaches_end = s3_received >= s2_hdr_end;
    end else if (received_fresh) begin
      received_before = '0;
      remaining_before = message_length;
      full_before = message_length == '0;
      reaches_end = s2_hdr_end == '0;
    end else if (received_written) begin
      received_before = last_received_data;
      remaining_before = last_remaining_data;
      full_before = last_complete;
      reaches_end = last_received_data >= s2_hdr_end;
    end else begin
      received_before = stored_received;
      remaining_before = message_length - stored_received;
      full_before = stored_received == message_length;
      reaches_end = stored_received >= s2_hdr_end;
    end
  end

  // granted bytes: the write at this edge, then the grant at the next edge
  assign granted_stored = (last_granted_valid & last_granted_slot == s2_read_slot)
                        ? last_granted_data : stored_granted;
  assign granted_window = host_opened_read ? s2_hqm_granted : stored_window;
  assign granted_now = slot_bit(fresh_granted, s2_read_upper, s2_read_lower) ? granted_window : granted_stored;
  assign grant_ahead = s1_gu_valid & s1_gu_slot == s2_read_slot & s1_gu_gen == read_gen;
  assign granted_before = grant_ahead ? s1_gu_offset : granted_now;

  // header update: min(max(received, end), length)
  assign keep_received = s2_refill | reaches_end;
  assign end_reaches_length = s2_hdr_end >= message_length;

  always_comb begin
    if (keep_received) begin
      received_new = received_before;
      remaining_new = remaining_before;
      complete_new = full_before;
    end else if (end_reaches_length) begin
      received_new = message_length;
      remaining_new = '0;
      complete_new = 1'b1;
    end else begin
      received_new = s2_hdr_end;
      remaining_new = message_length - s2_hdr_end;
      complete_new = 1'b0;
    end
  end

  // the bank's copy after the lift and revoke of the next edge
  assign sender_revoked = (s1_rv_valid & s1_rv_sender == message_sender)
                        | (revoked_set[message_sender] & ~(s1_lift_valid & s1_lift_sender == message_sender));

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_hdr_valid <= 1'b0;
      s3_read_valid <= 1'b0;
      s3_hqm_close <= 1'b0;
    end else begin
      s3_hdr_valid <= s2_hdr_valid;
      s3_read_valid <= s2_read_valid;
      s3_hqm_close <= s2_hqm_close;
    end
  end

  always_ff @(posedge clk) begin
    s3_hdr_open <= s2_hdr_open;
    s3_hdr_slot <= s2_hdr_slot;
    s3_hdr_sender <= s2_hdr_sender;
    s3_hdr_end <= s2_hdr_end;
    s3_refill <= s2_refill;
    s3_slot <= s2_read_slot;
    s3_upper <= s2_read_upper;
    s3_lower <= s2_read_lower;
    s3_gen <= read_gen;
    s3_sender <= message_sender;
    s3_received <= received_new;
    s3_remaining <= remaining_new;
    s3_granted <= granted_before;
    s3_complete <= complete_new;
    s3_revoked <= sender_revoked;
    s3_hqm_slot <= s2_hqm_slot;
  end

  // apply: the grant update checks the bits after host words up to E - 2
  // before it writes the memory. The list entry, and a header's operation
  // that forms it at this edge or the next, take every update of its own
  // generation, because the in-flight table has already let go of the offset
  // and a stale head would be granted the same bytes again.
  assign host_hits_grant = s1_hqm_valid & s1_hqm_slot == s1_gu_slot;
  assign grant_open = host_hits_grant ? s1_hqm_open : slot_open[s1_gu_slot];
  assign grant_slot_gen = slot_gen[s1_gu_slot] ^ (host_hits_grant & s1_hqm_open);
  assign grant_apply = s1_gu_valid & grant_open & grant_slot_gen == s1_gu_gen;

  // The slot bits after host words up to E - 2, from the operation's own
  // view at stage 1 and the two host words since. For the refill, a close
  // at its own stage 1 has cleared the pending bit, which stops it anyway.
  assign far_hit = s2_hqm_valid & s2_hqm_slot == s3_slot;
  assign near_hit = s1_hqm_valid & s1_hqm_slot == s3_slot;
  assign op_open = near_hit ? s1_hqm_open : (far_hit ? s2_hqm_open : 1'b1);
  assign op_current = op_open & ~((far_hit & s2_hqm_open) ^ (near_hit & s1_hqm_open));

  assign pending_now = slot_bit(pending, s3_upper, s3_lower);
  assign revoked_now = (s1_rv_valid & s1_rv_sender == s3_sender)
                     | (s3_revoked & ~(s1_lift_valid & s1_lift_sender == s3_sender));
  assign op_unpending = s3_refill & ~pending_now;
  assign op_granted = (s1_gu_valid & s1_gu_slot == s3_slot & s1_gu_gen == s3_gen) ? s1_gu_offset : s3_granted;
  assign received_write = s3_read_valid & ~s3_refill & op_current;

  occ_bank_list #(
    .DEPTH(SORT_DEPTH)
  ) u_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(s3_read_valid),
    .op_refill(s3_refill),
    .op_slot(s3_slot),
    .op_gen(s3_gen),
    .op_sender(s3_sender),
    .op_remaining(s3_remaining),
    .op_received(s3_received),
    .op_granted(op_granted),
    .op_complete(s3_complete),
    .op_current(op_current),
    .op_revoked(revoked_now),
    .op_unpending(op_unpending),
    .next_slot(s2_read_slot),
    .next_gen(read_gen),
    .grant_valid(s1_gu_valid),
    .grant_slot(s1_gu_slot),
    .grant_gen(s1_gu_gen),
    .grant_offset(s1_gu_offset),
    .lift_valid(s1_lift_valid),
    .lift_sender(s1_lift_sender),
    .revoke_valid(s1_rv_valid),
    .revoke_sender(s1_rv_sender),
    .close_valid(s3_hqm_close),
    .close_slot(s3_hqm_slot),
    .host_far_valid(s2_hqm_valid),
    .host_far_open(s2_hqm_open),
    .host_far_slot(s2_hqm_slot),
    .host_near_valid(s1_hqm_valid),
    .host_near_open(s1_hqm_open),
    .host_near_slot(s1_hqm_slot),
    .op_cleared(op_cleared),
    .op_missed(op_missed),
    .evict_mark(evict_mark),
    .evict_slot(evict_slot),
    .displace_mark(displace_mark),
    .displace_slot(displace_slot),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_gen(head_gen),
    .head_sender(head_sender),
    .head_remaining(head_remaining),
    .head_received(head_received),
    .head_granted(head_granted)
  );

  // slot bits: host word first, then the apply edge's own changes
  always_comb begin
    slot_open_next = slot_open;
    slot_gen_next = slot_gen;
    slot_no_grant_next = slot_no_grant;
    fresh_received_next = fresh_received;
    fresh_granted_next = fresh_granted;
    pending_next = pending;

    if (received_write) begin
      fresh_received_next[s3_slot] = 1'b0;
    end

    if (grant_apply) begin
      fresh_granted_next[s1_gu_slot] = 1'b0;
    end

    if (s1_hqm_valid) begin
      slot_open_next[s1_hqm_slot] = s1_hqm_open;
      pending_next[s1_hqm_slot] = 1'b0;
    end

    // An open beats a write of its fresh fields at the same edge.
    if (s1_hqm_valid & s1_hqm_open) begin
      slot_gen_next[s1_hqm_slot] = ~slot_gen[s1_hqm_slot];
      slot_no_grant_next[s1_hqm_slot] = host_no_grant;
      fresh_received_next[s1_hqm_slot] = 1'b1;
      fresh_granted_next[s1_hqm_slot] = 1'b1;
    end

    if (op_cleared) begin
      pending_next[s3_slot] = 1'b0;
    end

    if (op_missed) begin
      pending_next[s3_slot] = 1'b1;
    end

    if (evict_mark) begin
      pending_next[evict_slot] = 1'b1;
    end

    if (displace_mark) begin
      pending_next[displace_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= '0;
      slot_gen <= '0;
      slot_no_grant <= '0;
      fresh_received <= '0;
      fresh_granted <= '0;
      pending <= '0;
    end else begin
      slot_open <= slot_open_next;
      slot_gen <= slot_gen_next;
      slot_no_grant <= slot_no_grant_next;
      fresh_received <= fresh_received_next;
      fresh_granted <= fresh_granted_next;
      pending <= pending_next;
    end
  end

  // write records for stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      last_received_valid <= 1'b0;
      last_granted_valid <= 1'b0;
    end else begin
      last_received_valid <= received_write;
      last_granted_valid <= grant_apply;
    end
  end

  always_ff @(posedge clk) begin
    last_received_slot <= s3_slot;
    last_received_data <= s3_received;
    last_remaining_data <= s3_remaining;
    last_complete <= s3_complete;
    last_granted_slot <= s1_gu_slot;
    last_granted_data <= s1_gu_offset;
  end

  // revoked senders: lift, then revoke
  always_comb begin
    revoked_set_next = revoked_set;
    if (s1_lift_valid) begin
      revoked_set_next[s1_lift_sender] = 1'b0;
    end
    if (s1_rv_valid) begin
      revoked_set_next[s1_rv_sender] = 1'b1;
    end
  end

  occ_clock_gate u_revoked_gate (
    .clk(clk),
    .enable(rst | s1_rv_valid | s1_lift_valid),
    .scan_en(scan_en),
    .gclk(revoked_clk)
  );

  always_ff @(posedge revoked_clk) begin
    if (rst) begin
      revoked_set <= '0;
    end else begin
      revoked_set <= revoked_set_next;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid <= 1'b0;
      drop_valid <= 1'b0;
      cls_valid <= 1'b0;
    end else begin
      arr_valid <= s3_hdr_valid & s3_hdr_open;
      drop_valid <= s3_hdr_valid & ~s3_hdr_open;
      cls_valid <= s3_hqm_close;
    end
  end

  always_ff @(posedge clk) begin
    arr_slot <= s3_hdr_slot;
    arr_sender <= s3_hdr_sender;
    arr_end <= s3_hdr_end;
    cls_slot <= s3_hqm_slot;
  end

endmodule
