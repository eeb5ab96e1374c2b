// Per-sender totals of one memory pair, two senders to a word
//
// Each update is a read-modify-write: the word is read in the cycle the update
// arrives and written back in the next, with the word written at the read
// edge forwarded to it. A register read takes the read port; an update it
// displaces waits in a two-entry buffer keyed by sender, which later updates of
// that sender join and which drains whenever the port is free.
module occ_sched_totals
  import occ_pkg::*;
#(
  parameter int SUM_W = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                update_valid,
  input  logic [SENDER_W-1:0] update_sender,
  input  logic [31:0]         update_delta,
  input  logic                read_request,
  input  logic [SENDER_W-1:0] read_sender,
  output logic                read_taken,
  output logic                answer_valid,
  output logic [31:0]         answer_value
);

  // An update adds the low SUM_W bits of its delta and replaces the bits above
  // them (the arrival stamp of the received pair).

  // merge buffer
  logic [1:0]                     entry_valid;
  logic [1:0]                     entry_fresh;
  logic [1:0][SENDER_W-1:0]       entry_sender;
  logic [1:0][31:0]               entry_delta;

  // port operation in its data cycle
  logic                           data_valid;
  logic                           data_write;
  logic                           data_stamp;
  logic                           data_forward;
  logic                           data_fresh;
  logic [SENDER_W-1:0]            data_sender;
  logic [31:0]                    data_delta;

  // last word written
  logic [63:0]                    last_word;

  // words not written since reset, per macro
  logic [1:0][127:0]              fresh;

  // buffer matches
  logic [1:0] update_hit;
  logic [1:0] read_hit;
  logic       update_joins;
  logic [SUM_W-1:0] hit_sum;
  logic [31:0] joined_delta;
  logic [31:0] snapshot_delta;

  for (genvar b = 0; b < 2; b++) begin : g_match
    assign update_hit[b] = entry_valid[b] & (entry_sender[b] == update_sender);
    assign read_hit[b] = entry_valid[b] & (entry_sender[b] == read_sender);
  end

  assign update_joins = |update_hit;

  assign hit_sum = update_hit[1] ? entry_delta[1][SUM_W-1:0] : entry_delta[0][SUM_W-1:0];

  assign joined_delta = {update_delta[31:SUM_W], hit_sum + update_delta[SUM_W-1:0]};

  assign snapshot_delta = ({32{read_hit[0]}} & entry_delta[0]) | ({32{read_hit[1]}} & entry_delta[1]);

  // read port arbitration
  logic       read_go;
  logic       update_parks;
  logic       update_direct;
  logic       drain;
  logic       drain_index;
  logic       free_index;

  assign read_go = read_request & (~update_valid | update_joins | ~&entry_valid);

  assign update_parks = update_valid & read_go;

  assign update_direct = update_valid & ~read_go;

  assign drain = ~update_valid & ~read_request & |entry_valid;

  assign drain_index = ~entry_valid[0];

  assign free_index = entry_valid[0];

  assign read_taken = read_go;

  // operation on the read port
  logic                op_valid;
  logic                op_write;
  logic                op_stamp;
  logic [SENDER_W-1:0] op_sender;
  logic [31:0]         op_delta;

  assign op_valid = read_go | update_valid | drain;

  assign op_write = ~read_go & (update_valid | drain);

  assign op_stamp = ~read_go | |read_hit;

  always_comb begin
    if (read_go) begin
      op_sender = read_sender;
      op_delta = snapshot_delta;
    end
    else if (update_valid) begin
      op_sender = update_sender;
      op_delta = update_joins ? joined_delta : update_delta;
    end
    else begin
      op_sender = entry_sender[drain_index];
      op_delta = entry_delta[drain_index];
    end
  end

  // buffer update
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (update_direct & update_hit[b]) begin
          entry_valid[b] <= 1'b0;
        end
        else if (drain & (drain_index == 1'(b))) begin
          entry_valid[b] <= 1'b0;
        end
        else if (update_parks & ~update_joins & (free_index == 1'(b))) begin
          entry_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (update_parks & update_hit[b]) begin
        entry_delta[b] <= joined_delta;
      end
      else if (update_parks & ~update_joins & (free_index == 1'(b))) begin
        entry_sender[b] <= update_sender;
        entry_delta[b] <= update_delta;
      end
    end
  end

  // macros
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [63:0]      write_word;

  for (genvar m = 0; m < 2; m++) begin : g_mem
    occ_sram_128x64 u_sram (
      .clk(clk),
      .read_en(op_valid & (op_sender[8] == 1'(m))),
      .read_addr(op_sender[7:1]),
      .read_data(read_data[m]),
      .write_en(write_enable[m]),
      .write_addr(data_sender[7:1]),
      .write_data(write_word),
      .write_mask({64{1'b1}})
    );
  end

  // The word written at the read edge is forwarded, and a word never
  // written reads as zero. Both are looked up for each source before the
  // port is given, and the buffer keeps its own fresh bits.
  logic       write_now;
  logic       read_forward;
  logic       update_forward;
  logic [1:0] entry_forward;
  logic       read_fresh;
  logic       update_fresh;
  logic       forward_next;
  logic       fresh_next;

  assign write_now = data_valid & data_write;

  assign read_forward = write_now & (data_sender[8:1] == read_sender[8:1]);

  assign update_forward = write_now & (data_sender[8:1] == update_sender[8:1]);

  for (genvar b = 0; b < 2; b++) begin : g_forward
    assign entry_forward[b] = write_now & (data_sender[8:1] == entry_sender[b][8:1]);
  end

  assign read_fresh = fresh[read_sender[8]][read_sender[7:1]];

  assign update_fresh = fresh[update_sender[8]][update_sender[7:1]];

  always_comb begin
    if (read_go) begin
      forward_next = read_forward;
      fresh_next = read_fresh;
    end
    else if (update_valid) begin
      forward_next = update_forward;
      fresh_next = update_fresh;
    end
    else begin
      forward_next = entry_forward[drain_index];
      fresh_next = entry_fresh[drain_index];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (update_parks & ~update_joins & (free_index == 1'(b))) begin
        entry_fresh[b] <= update_fresh & ~update_forward;
      end
      else if (entry_forward[b]) begin
        entry_fresh[b] <= 1'b0;
      end
    end
  end

  // data cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_stamp <= 1'b0;
      data_forward <= 1'b0;
      data_fresh <= 1'b0;
    end
    else begin
      data_valid <= op_valid;
      data_write <= op_write;
      data_stamp <= op_stamp;
      data_forward <= forward_next;
      data_fresh <= fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    data_sender <= op_sender;
    data_delta <= op_delta;
  end

  // old word
  logic [7:0]  word_address;
  logic [63:0] old_word;
  logic [31:0] old_half;
  logic [31:0] new_half;

  assign word_address = data_sender[8:1];

  always_comb begin
    if (data_forward) begin
      old_word = last_word;
    end
    else if (data_fresh) begin
      old_word = '0;
    end
    else begin
      old_word = read_data[word_address[7]];
    end
  end

  assign old_half = data_sender[0] ? old_word[63:32] : old_word[31:0];

  // add and write back
  assign new_half[SUM_W-1:0] = old_half[SUM_W-1:0] + data_delta[SUM_W-1:0];

  assign new_half[31:SUM_W] = data_stamp ? data_delta[31:SUM_W] : old_half[31:SUM_W];

  assign write_word = data_sender[0] ? {new_half, old_word[31:0]} : {old_word[63:32], new_half};

  for (genvar m = 0; m < 2; m++) begin : g_write
    assign write_enable[m] = data_valid & data_write & (word_address[7] == 1'(m));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end
    else begin
      for (int m = 0; m < 2; m++) begin
        if (write_enable[m]) begin
          fresh[m][word_address[6:0]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    last_word <= write_word;
  end

  // register read answer
  assign answer_valid = data_valid & ~data_write;

  assign answer_value = new_half;

endmodule
