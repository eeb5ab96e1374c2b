// Grant scheduler partition
//
// The sixteen slots load the banks' heads at every edge and the pick grants
// one of them in the next cycle. The outstanding table and the revoked set
// follow the banks' arrival and close events, and two memory pairs keep the
// per-sender totals that the register port reads.
module occ_sched
  import occ_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic [23:0]             cfg_window,
  input  logic [23:0]             cfg_timeout,
  input  logic                    cfg_grant_en,
  input  logic [3:0]              degree,
  input  logic [3:0]              bank0_head_valid,
  input  logic [31:0]             bank0_head_slot,
  input  logic [3:0]              bank0_head_gen,
  input  logic [35:0]             bank0_head_sender,
  input  logic [95:0]             bank0_head_remaining,
  input  logic [95:0]             bank0_head_received,
  input  logic [95:0]             bank0_head_granted,
  input  logic                    bank0_arr_valid,
  input  logic [7:0]              bank0_arr_slot,
  input  logic [8:0]              bank0_arr_sender,
  input  logic [23:0]             bank0_arr_end,
  input  logic                    bank0_cls_valid,
  input  logic [7:0]              bank0_cls_slot,
  input  logic [3:0]              bank1_head_valid,
  input  logic [31:0]             bank1_head_slot,
  input  logic [3:0]              bank1_head_gen,
  input  logic [35:0]             bank1_head_sender,
  input  logic [95:0]             bank1_head_remaining,
  input  logic [95:0]             bank1_head_received,
  input  logic [95:0]             bank1_head_granted,
  input  logic                    bank1_arr_valid,
  input  logic [7:0]              bank1_arr_slot,
  input  logic [8:0]              bank1_arr_sender,
  input  logic [23:0]             bank1_arr_end,
  input  logic                    bank1_cls_valid,
  input  logic [7:0]              bank1_cls_slot,
  input  logic [3:0]              bank2_head_valid,
  input  logic [31:0]             bank2_head_slot,
  input  logic [3:0]              bank2_head_gen,
  input  logic [35:0]             bank2_head_sender,
  input  logic [95:0]             bank2_head_remaining,
  input  logic [95:0]             bank2_head_received,
  input  logic [95:0]             bank2_head_granted,
  input  logic                    bank2_arr_valid,
  input  logic [7:0]              bank2_arr_slot,
  input  logic [8:0]              bank2_arr_sender,
  input  logic [23:0]             bank2_arr_end,
  input  logic                    bank2_cls_valid,
  input  logic [7:0]              bank2_cls_slot,
  input  logic [3:0]              bank3_head_valid,
  input  logic [31:0]             bank3_head_slot,
  input  logic [3:0]              bank3_head_gen,
  input  logic [35:0]             bank3_head_sender,
  input  logic [95:0]             bank3_head_remaining,
  input  logic [95:0]             bank3_head_received,
  input  logic [95:0]             bank3_head_granted,
  input  logic                    bank3_arr_valid,
  input  logic [7:0]              bank3_arr_slot,
  input  logic [8:0]              bank3_arr_sender,
  input  logic [23:0]             bank3_arr_end,
  input  logic                    bank3_cls_valid,
  input  logic [7:0]              bank3_cls_slot,
  input  logic                    in_valid,
  input  logic [8:0]              in_sender,
  input  logic [13:0]             in_count,
  input  logic                    credit_in,
  output logic                    grant_valid,
  output logic [63:0]             grant_data,
  output logic [3:0]              gu_valid,
  output logic [7:0]              gu_slot,
  output logic                    gu_gen,
  output logic [23:0]             gu_offset,
  output logic                    rv_valid,
  output logic [8:0]              rv_sender,
  output logic                    lift_valid,
  output logic [8:0]              lift_sender,
  input  logic                    sr_req,
  input  logic [1:0]              sr_sel,
  input  logic [8:0]              sr_sender,
  output logic                    sr_ack,
  output logic [31:0]             sr_data,
  output logic [3:0]              st_outstanding,
  output logic [7:0]              st_credits,
  output logic                    st_revoke
);

  // chains are stitched in layout
  assign scan_out = '0;

  // The configuration arrives late in the cycle from the top, so it is
  // registered before use. A write only has to take effect a few cycles on.
  logic [BYTES_W-1:0] window;
  logic [BYTES_W-1:0] timeout;
  logic               grant_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= WINDOW_RESET;
      timeout <= TIMEOUT_RESET;
      grant_en <= 1'b1;
    end
    else begin
      window <= cfg_window;
      timeout <= cfg_timeout;
      grant_en <= cfg_grant_en;
    end
  end

  // heads of the four banks, slot j from bank j / 4
  logic [15:0]                       head_valid;
  logic [15:0][LSLOT_W-1:0]          head_slot;
  logic [15:0]                       head_gen;
  logic [15:0][SENDER_W-1:0]         head_sender;
  logic [15:0][BYTES_W-1:0]          head_remaining;
  logic [15:0][BYTES_W-1:0]          head_received;
  logic [15:0][BYTES_W-1:0]          head_granted;

  assign head_valid = {bank3_head_valid, bank2_head_valid, bank1_head_valid, bank0_head_valid};

  assign head_slot = {bank3_head_slot, bank2_head_slot, bank1_head_slot, bank0_head_slot};

  assign head_gen = {bank3_head_gen, bank2_head_gen, bank1_head_gen, bank0_head_gen};

  assign head_sender = {bank3_head_sender, bank2_head_sender, bank1_head_sender, bank0_head_sender};

  assign head_remaining = {bank3_head_remaining, bank2_head_remaining, bank1_head_remaining, bank0_head_remaining};

  assign head_received = {bank3_head_received, bank2_head_received, bank1_head_received, bank0_head_received};

  assign head_granted = {bank3_head_granted, bank2_head_granted, bank1_head_granted, bank0_head_granted};

  // One header and one host word are accepted per cycle, so at most one bank
  // has an arrival and at most one a close at any edge, and the events can
  // be merged by OR.
  logic [3:0]               arrival_bank;
  logic [3:0]               close_bank;
  logic                     arrival_valid;
  logic [SLOT_W-1:0]        arrival_slot;
  logic [SENDER_W-1:0]      arrival_sender;
  logic [BYTES_W-1:0]       arrival_end;
  logic                     close_valid;
  logic [SLOT_W-1:0]        close_slot;

  assign arrival_bank = {bank3_arr_valid, bank2_arr_valid, bank1_arr_valid, bank0_arr_valid};

  assign close_bank = {bank3_cls_valid, bank2_cls_valid, bank1_cls_valid, bank0_cls_valid};

  assign arrival_valid = |arrival_bank;

  assign arrival_slot[9:8] = {arrival_bank[3] | arrival_bank[2], arrival_bank[3] | arrival_bank[1]};

  assign arrival_slot[7:0] = ({8{bank0_arr_valid}} & bank0_arr_slot)
                           | ({8{bank1_arr_valid}} & bank1_arr_slot)
                           | ({8{bank2_arr_valid}} & bank2_arr_slot)
                           | ({8{bank3_arr_valid}} & bank3_arr_slot);

  assign arrival_sender = ({9{bank0_arr_valid}} & bank0_arr_sender)
                        | ({9{bank1_arr_valid}} & bank1_arr_sender)
                        | ({9{bank2_arr_valid}} & bank2_arr_sender)
                        | ({9{bank3_arr_valid}} & bank3_arr_sender);

  assign arrival_end = ({24{bank0_arr_valid}} & bank0_arr_end)
                     | ({24{bank1_arr_valid}} & bank1_arr_end)
                     | ({24{bank2_arr_valid}} & bank2_arr_end)
                     | ({24{bank3_arr_valid}} & bank3_arr_end);

  assign close_valid = |close_bank;

  assign close_slot[9:8] = {close_bank[3] | close_bank[2], close_bank[3] | close_bank[1]};

  assign close_slot[7:0] = ({8{bank0_cls_valid}} & bank0_cls_slot)
                         | ({8{bank1_cls_valid}} & bank1_cls_slot)
                         | ({8{bank2_cls_valid}} & bank2_cls_slot)
                         | ({8{bank3_cls_valid}} & bank3_cls_slot);

  // slots
  logic [15:0]                       slot_candidate;
  logic [15:0][2:0]                  slot_ahead_near;
  logic [15:0][3:0]                  slot_ahead_far;
  logic [15:0]                       slot_no_window;
  logic [15:0][LSLOT_W-1:0]          slot_local;
  logic [15:0]                       slot_gen;
  logic [15:0][SENDER_W-1:0]         slot_sender;
  logic [15:0][BYTES_W-1:0]          slot_granted;
  logic [15:0][BYTES_W-1:0]          slot_limit;
  logic [15:0][15:0]                 slot_ahead;

  // pick
  logic                              pick_now;
  logic [15:0]                       pick_win;
  logic                              pick_outstanding;
  logic [SLOT_W-1:0]                 pick_slot;
  logic [SENDER_W-1:0]               pick_sender;
  logic [BYTES_W-1:0]                pick_offset;
  logic                              pick_reached;
  logic                              pick_leaves;
  logic                              pick_valid;
  logic [SLOT_W-1:0]                 pick_slot_q;
  logic                              pick_gen_q;
  logic [BYTES_W-1:0]                pick_offset_q;
  logic [GNT_OFFSET_LO+BYTES_W-1:0]  grant_word;
  logic [BYTES_W-1:0]                older_offset;
  logic                              increment_valid;
  logic [SENDER_W-1:0]               increment_sender;
  logic [BYTES_W-1:0]                increment;

  // table
  logic                              revoke_valid;
  logic [SENDER_W-1:0]               revoke_sender;
  logic                              lift_now;
  logic [SENDER_W-1:0]               lift_now_sender;
  logic                              lift_last;
  logic [SENDER_W-1:0]               lift_last_sender;
  logic [15:0]                       slot_outstanding;
  logic [3:0]                        outstanding_count;
  logic [2:0]                        revoke_take;
  logic [2:0][SENDER_W-1:0]          due_sender;

  occ_sched_slots u_slots (
    .clk(clk),
    .rst(rst),
    .cfg_window(window),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_gen(head_gen),
    .head_sender(head_sender),
    .head_remaining(head_remaining),
    .head_received(head_received),
    .head_granted(head_granted),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot_q),
    .pick_gen(pick_gen_q),
    .pick_offset(pick_offset_q),
    .revoke_take(revoke_take),
    .due_sender(due_sender),
    .revoke_valid(revoke_valid),
    .revoke_sender(revoke_sender),
    .lift_now(lift_now),
    .lift_now_sender(lift_now_sender),
    .lift_valid(lift_last),
    .lift_sender(lift_last_sender),
    .slot_candidate(slot_candidate),
    .slot_ahead_near(slot_ahead_near),
    .slot_ahead_far(slot_ahead_far),
    .slot_no_window(slot_no_window),
    .slot_local(slot_local),
    .slot_gen(slot_gen),
    .slot_sender(slot_sender),
    .slot_granted(slot_granted),
    .slot_limit(slot_limit),
    .slot_ahead(slot_ahead),
    .older_offset(older_offset)
  );

  occ_sched_pick u_pick (
    .clk(clk),
    .rst(rst),
    .cfg_grant_en(grant_en),
    .degree(degree),
    .credit_in(credit_in),
    .slot_candidate(slot_candidate),
    .slot_ahead_near(slot_ahead_near),
    .slot_ahead_far(slot_ahead_far),
    .slot_no_window(slot_no_window),
    .slot_local(slot_local),
    .slot_gen(slot_gen),
    .slot_sender(slot_sender),
    .slot_granted(slot_granted),
    .slot_limit(slot_limit),
    .slot_ahead(slot_ahead),
    .previous_offset(older_offset),
    .slot_outstanding(slot_outstanding),
    .outstanding_count(outstanding_count),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .arrival_end(arrival_end),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .revoke_take(revoke_take),
    .due_sender(due_sender),
    .pick_now(pick_now),
    .pick_win(pick_win),
    .pick_outstanding(pick_outstanding),
    .pick_slot(pick_slot),
    .pick_sender(pick_sender),
    .pick_offset(pick_offset),
    .pick_reached(pick_reached),
    .pick_leaves(pick_leaves),
    .grant_valid(pick_valid),
    .grant_slot(pick_slot_q),
    .grant_gen(pick_gen_q),
    .grant_offset(pick_offset_q),
    .grant_bank(gu_valid),
    .pin_grant_valid(grant_valid),
    .pin_grant_word(grant_word),
    .pin_grant_gen(gu_gen),
    .increment_valid(increment_valid),
    .increment_sender(increment_sender),
    .increment(increment),
    .pin_credits(st_credits)
  );

  occ_sched_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_timeout(timeout),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .arrival_sender(arrival_sender),
    .arrival_end(arrival_end),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .arrival_bank(arrival_bank),
    .arrival_local({bank3_arr_slot, bank2_arr_slot, bank1_arr_slot, bank0_arr_slot}),
    .close_bank(close_bank),
    .close_local({bank3_cls_slot, bank2_cls_slot, bank1_cls_slot, bank0_cls_slot}),
    .slot_local(slot_local),
    .slot_outstanding(slot_outstanding),
    .outstanding_count(outstanding_count),
    .pick_now(pick_now),
    .pick_win(pick_win),
    .pick_outstanding(pick_outstanding),
    .pick_slot(pick_slot),
    .pick_sender(pick_sender),
    .pick_offset(pick_offset),
    .pick_reached(pick_reached),
    .pick_leaves(pick_leaves),
    .revoke_take(revoke_take),
    .due_sender(due_sender),
    .revoke_valid(revoke_valid),
    .revoke_sender(revoke_sender),
    .lift_now(lift_now),
    .lift_now_sender(lift_now_sender),
    .lift_valid(lift_last),
    .lift_sender(lift_last_sender),
    .pin_revoke_valid(rv_valid),
    .pin_revoke_sender(rv_sender),
    .pin_lift_valid(lift_valid),
    .pin_lift_sender(lift_sender),
    .st_revoke(st_revoke),
    .st_outstanding(st_outstanding)
  );

  // grant word and bank update
  assign grant_data = {21'b0, grant_word};

  assign gu_slot = grant_word[7:0];

  assign gu_offset = grant_word[GNT_OFFSET_LO +: BYTES_W];

  // Edges since reset for the arrival stamp. It starts at all ones, so that
  // in the cycle after a header's accepting edge it holds the count that
  // the header saw, before that edge's increment.
  logic [17:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '1;
    end
    else begin
      cycle_count <= cycle_count + 18'd1;
    end
  end

  // header totals input
  logic                  header_valid;
  logic [SENDER_W-1:0]   header_sender;
  logic [COUNT_W-1:0]    header_count;
  logic [7:0]            header_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end
    else begin
      header_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_sender <= in_sender;
    header_count <= in_count;
    header_stamp <= cycle_count[17:10];
  end

  // register read request
  logic                  read_pending;
  logic [1:0]            read_sel;
  logic [SENDER_W-1:0]   read_sender;
  logic                  granted_taken;
  logic                  received_taken;
  logic                  granted_answer;
  logic                  received_answer;
  logic [31:0]           granted_value;
  logic [31:0]           received_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else if (sr_req) begin
      read_pending <= 1'b1;
    end
    else if (granted_taken | received_taken) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sr_req) begin
      read_sel <= sr_sel;
      read_sender <= sr_sender;
    end
  end

  // granted totals, 31 bits a sender
  occ_sched_totals #(
    .SUM_W(31)
  ) u_granted (
    .clk(clk),
    .rst(rst),
    .update_valid(increment_valid),
    .update_sender(increment_sender),
    .update_delta({8'b0, increment}),
    .read_request(read_pending & (read_sel == 2'd0)),
    .read_sender(read_sender),
    .read_taken(granted_taken),
    .answer_valid(granted_answer),
    .answer_value(granted_value)
  );

  // received totals, 24 bits and the stamp above them
  occ_sched_totals #(
    .SUM_W(24)
  ) u_received (
    .clk(clk),
    .rst(rst),
    .update_valid(header_valid),
    .update_sender(header_sender),
    .update_delta({header_stamp, 10'b0, header_count}),
    .read_request(read_pending & (read_sel != 2'd0)),
    .read_sender(read_sender),
    .read_taken(received_taken),
    .answer_valid(received_answer),
    .answer_value(received_value)
  );

  // register read answer
  always_ff @(posedge clk) begin
    if (rst) begin
      sr_ack <= 1'b0;
    end
    else begin
      sr_ack <= granted_answer | received_answer;
    end
  end

  always_ff @(posedge clk) begin
    case (read_sel)
      2'd0: sr_data <= {1'b0, granted_value[30:0]};
      2'd1: sr_data <= {8'b0, received_value[23:0]};
      default: sr_data <= {24'b0, received_value[31:24]};
    endcase
  end

endmodule
