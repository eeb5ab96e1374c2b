// Self-checking testbench of occ_top: replays tests/cases vectors and checks the grant rules
`timescale 1ns / 1ps

module occ_tb;

  // vector memories
  localparam int MAX_EDGES = 1 << 19;
  localparam int MAX_ACCESSES = 1 << 12;

  // interface facts
  localparam logic [31:0] ERROR_RESPONSE = 32'h8000_0000;
  localparam int CREDITS_AFTER_RESET = 16;
  localparam int CREDITS_MAX = 255;
  localparam int WINDOW_AT_RESET = 32'h01_0000;
  localparam int TIMEOUT_AT_RESET = 32'h00_4000;
  localparam int CTRL_AT_RESET = 1;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_WINDOW = 10'h002;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h003;
  localparam int GRANT_LATENCY = 8;

  // bench margins
  localparam int TAIL_EDGES = 4000;
  localparam int ACCESS_LIMIT_EDGES = 2000;
  localparam int SETTLE_EDGES = 32;
  localparam int NEW_GRANT_EDGES = 4;
  localparam int OLD_GRANT_EDGES = 11;
  localparam int REVOKE_SLACK = 16;

  // message store: sixteen generations of each of the 1024 slots
  localparam int SLOTS = 1024;
  localparam int GENERATIONS = 16;
  localparam int MESSAGES = SLOTS * GENERATIONS;
  localparam int SENDERS = 512;
  localparam int TRACK_MAX = 256;
  localparam int LATENCY_DEPTH = 16;
  localparam int NEVER = 32'h7FFF_FFFF;

  // pins
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [95:0]  hdr_data;
  logic         grant_valid;
  logic [63:0]  grant_data;
  logic         grant_credit;
  logic         hqm_valid;
  logic         hqm_ready;
  logic [47:0]  hqm_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  occ_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_credit(grant_credit),
    .hqm_valid(hqm_valid),
    .hqm_ready(hqm_ready),
    .hqm_data(hqm_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // No revocation may hit a sender that is revoked already. The check reads the scheduler's revoked set
  // between edges, so only the project's own runs build it (OCC_TB_TABLE_PROBE). Sign-off's bench sees
  // the pins alone.
`ifdef OCC_TB_TABLE_PROBE
  always @(negedge clk) begin
    if (!dut.u_sched.u_table.rst && dut.u_sched.u_table.revoke_now &&
        dut.u_sched.u_table.revoked[dut.u_sched.u_table.revoke_now_sender]) begin
      fail($sformatf("cycle %0d: revocation of sender %0d, which is revoked already", clk_edges_seen,
                     dut.u_sched.u_table.revoke_now_sender));
    end
  end
`endif

  // test vectors
  logic [31:0]  meta_mem [0:7];
  logic [159:0] in_mem [0:MAX_EDGES-1];
  logic [79:0]  exp_mem [0:MAX_EDGES-1];
  logic [191:0] reg_mem [0:MAX_ACCESSES-1];

  string test_name;
  string cases_dir;
  real   period_ns;
  int    edge_count;
  int    access_count;
  int    test_flags;
  bit    loaded = 1'b0;
  bit    failed = 1'b0;

  // Run state shared by the processes. Each variable has one writing process and is initialised where it
  // is declared, because Verilator may carry a value written earlier in a process past a timing control.
  int    clk_edges_seen = 0;
  bit    accesses_done = 1'b0;
  int    clk_reset_count = 0;

  // reg_clk phase steps asked for by the vectors, in 0.1 ns
  int    reg_shift_posted = 0;
  int    reg_shift_tenths = 0;
  int    reg_shift_taken = 0;

  // outputs as sampled at the current edge
  logic        s_grant_valid;
  logic [63:0] s_grant_data;
  logic        s_hdr_ready;
  logic        s_hqm_ready;

  // recent inputs, by edge
  bit hist_rst_low [16];
  bit hist_test [16];
  bit hist_credit [16];
  bit sample_valid = 1'b0;
  bit table_valid = 1'b0;

  // configuration values that may be in force: 0 CTRL, 1 WINDOW, 2 TIMEOUT
  int cfg_vals [3][8];
  int cfg_n [3];

  // configuration writes posted by the register port: raised, then settled after the acknowledge
  int raise_posted [3] = '{0, 0, 0};
  int raise_value [3] = '{0, 0, 0};
  int settle_posted [3] = '{0, 0, 0};
  int settle_raise [3] = '{0, 0, 0};
  int settle_edge [3] = '{0, 0, 0};
  int settle_value [3] = '{0, 0, 0};
  int raise_taken [3];
  int settle_taken [3];

  // register access in flight
  bit access_busy = 1'b0;
  bit access_is_write = 1'b0;
  int access_cfg = -1;
  int access_value = 0;

  // slots and messages
  bit slot_open [SLOTS];
  int slot_gen [SLOTS];
  bit m_valid [MESSAGES];
  int m_sender [MESSAGES];
  int m_length [MESSAGES];
  int m_open_edge [MESSAGES];
  int m_end_edge [MESSAGES];
  int m_window_at_open [MESSAGES];
  int m_max_end [MESSAGES];
  bit m_entered [MESSAGES];
  bit m_left [MESSAGES];
  int m_grant_cert [MESSAGES];
  int m_grant_any [MESSAGES];
  int m_table_received [MESSAGES];
  bit m_possible [MESSAGES];
  bit m_held [MESSAGES];
  int m_held_since [MESSAGES];
  int m_quiet_lo [MESSAGES];
  int m_quiet_hi [MESSAGES];

  // messages that may be in the outstanding table
  int track_id [TRACK_MAX];
  int track_n = 0;

  // senders
  bit revoked_certain [SENDERS];
  int last_possible_revoke [SENDERS];

  // events seen at the pins, replayed when they reach the outstanding table
  bit ev_hdr_valid [16];
  int ev_hdr_msg [16];
  int ev_hdr_end [16];
  int ev_hdr_sender [16];
  int ev_close_msg [16];

  // grant of this edge, for the table
  bit pick_valid;
  int pick_sender;
  int pick_cert;
  int pick_any [GENERATIONS];
  int pick_any_n;

  // credits as the pick sees them
  int credits = CREDITS_AFTER_RESET;

  // latency pairs per slot: acceptance edge and the largest end after it
  int lat_edge [SLOTS][LATENCY_DEPTH];
  int lat_end [SLOTS][LATENCY_DEPTH];
  int lat_n [SLOTS];

  // figures
  longint intake_offered = 0;
  longint intake_taken = 0;
  int     latency_max = 0;
  int     latency_count = 0;

  // failure report
  task automatic fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", text);
      $error("BENCH FAIL %s", text);
      $finish;
    end
  endtask

  // rst_n low at edge j as the logic takes it, judged at edge i. With test_mode high the synchronizer is
  // bypassed, so the pin at edge j + 2 acts as the pin at edge j does in functional use.
  function automatic bit reset_seen(input int i, input int j);
    int k;
    if (j < 0) return 1'b0;
    k = (j + 2 <= i && hist_test[(j + 2) % 16]) ? j + 2 : j;
    return hist_rst_low[k % 16];
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // configuration sets
  task automatic cfg_set(input int index, input int value);
    cfg_vals[index][0] = value;
    cfg_n[index] = 1;
  endtask

  task automatic cfg_add(input int index, input int value);
    for (int k = 0; k < cfg_n[index]; k++) begin
      if (cfg_vals[index][k] == value) return;
    end
    if (cfg_n[index] < 8) begin
      cfg_vals[index][cfg_n[index]] = value;
      cfg_n[index]++;
    end
  endtask

  function automatic int cfg_low(input int index);
    int value;
    value = cfg_vals[index][0];
    for (int k = 1; k < cfg_n[index]; k++) value = min_int(value, cfg_vals[index][k]);
    return value;
  endfunction

  function automatic int cfg_high(input int index);
    int value;
    value = cfg_vals[index][0];
    for (int k = 1; k < cfg_n[index]; k++) value = max_int(value, cfg_vals[index][k]);
    return value;
  endfunction

  function automatic int timeout_low_nonzero();
    int value;
    value = 0;
    for (int k = 0; k < cfg_n[2]; k++) begin
      if (cfg_vals[2][k] != 0 && (value == 0 || cfg_vals[2][k] < value)) value = cfg_vals[2][k];
    end
    return value;
  endfunction

  function automatic bit timeout_may_be_off();
    for (int k = 0; k < cfg_n[2]; k++) begin
      if (cfg_vals[2][k] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit grants_certainly_off();
    for (int k = 0; k < cfg_n[0]; k++) begin
      if (cfg_vals[0][k][0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int cfg_index(input logic [9:0] address);
    case (address)
      ADDR_CTRL: return 0;
      ADDR_WINDOW: return 1;
      ADDR_TIMEOUT: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic int cfg_field(input int index, input logic [31:0] data);
    return (index == 0) ? int'(data[0]) : int'(data[23:0]);
  endfunction

  // A clk reset restores the registers, but a write still in flight may land after it.
  task automatic cfg_after_reset();
    cfg_set(0, CTRL_AT_RESET);
    cfg_set(1, WINDOW_AT_RESET);
    cfg_set(2, TIMEOUT_AT_RESET);
    for (int k = 0; k < 3; k++) settle_taken[k] = settle_posted[k];
    if (access_busy && access_is_write && access_cfg >= 0) cfg_add(access_cfg, access_value);
  endtask

  // message store
  function automatic int message_id(input int slot, input int generation);
    return slot * GENERATIONS + (generation % GENERATIONS);
  endfunction

  task automatic clear_messages();
    for (int s = 0; s < SLOTS; s++) begin
      slot_open[s] = 1'b0;
      lat_n[s] = 0;
    end
    for (int id = 0; id < MESSAGES; id++) m_valid[id] = 1'b0;
  endtask

  task automatic clear_table();
    for (int k = 0; k < track_n; k++) begin
      m_possible[track_id[k]] = 1'b0;
      m_held[track_id[k]] = 1'b0;
    end
    track_n = 0;
    for (int s = 0; s < SENDERS; s++) begin
      revoked_certain[s] = 1'b0;
      last_possible_revoke[s] = -NEVER;
    end
    for (int id = 0; id < MESSAGES; id++) begin
      m_entered[id] = 1'b0;
      m_left[id] = 1'b0;
    end
    for (int k = 0; k < 16; k++) begin
      ev_hdr_valid[k] = 1'b0;
      ev_close_msg[k] = -1;
    end
    credits = CREDITS_AFTER_RESET;
  endtask

  task automatic track_add(input int id);
    if (m_possible[id]) return;
    if (track_n == TRACK_MAX) begin
      fail($sformatf("cycle %0d: more than %0d messages granted and not yet finished", clk_edges_seen, TRACK_MAX));
      return;
    end
    m_possible[id] = 1'b1;
    m_held[id] = 1'b0;
    track_id[track_n] = id;
    track_n++;
    m_entered[id] = 1'b1;
  endtask

  // A sender that may have been lifted is no longer surely revoked, and its messages that may have left
  // the table at its revocation are no longer held.
  task automatic lift_maybe(input int sender);
    int id;
    revoked_certain[sender] = 1'b0;
    for (int k = 0; k < track_n; k++) begin
      id = track_id[k];
      if (m_sender[id] == sender && m_held[id] && last_possible_revoke[sender] >= m_held_since[id]) m_held[id] = 1'b0;
    end
  endtask

  // A record keeps the slot alone, so an event to a message also lifts the senders of earlier generations
  // that entered the table after their close.
  task automatic lift_by_slot(input int id);
    int first;
    first = id - id % GENERATIONS;
    for (int other = first; other < first + GENERATIONS; other++) begin
      if (m_entered[other] && (other == id || m_left[other])) lift_maybe(m_sender[other]);
    end
  endtask

  task automatic track_remove_at(input int position);
    m_possible[track_id[position]] = 1'b0;
    m_held[track_id[position]] = 1'b0;
    track_n--;
    track_id[position] = track_id[track_n];
  endtask

  task automatic track_remove(input int id);
    for (int k = 0; k < track_n; k++) begin
      if (track_id[k] == id) begin
        track_remove_at(k);
        return;
      end
    end
  endtask

  // Reading of one grant against one message; empty when it obeys every rule.
  function automatic string grant_rule_error(input int id, input int sender, input int offset);
    int floor_bytes;
    if (sender != m_sender[id]) begin
      return $sformatf("sender %0d, but slot opened for sender %0d", sender, m_sender[id]);
    end
    if (offset > m_length[id]) begin
      return $sformatf("offset %0d beyond length %0d", offset, m_length[id]);
    end
    floor_bytes = max_int(min_int(m_window_at_open[id], m_length[id]), m_grant_cert[id]);
    if (offset <= floor_bytes) begin
      return $sformatf("offset %0d does not exceed granted bytes %0d", offset, floor_bytes);
    end
    if (offset - m_max_end[id] > cfg_high(1)) begin
      return $sformatf("offset %0d more than WINDOW %0d beyond received end %0d", offset, cfg_high(1), m_max_end[id]);
    end
    return "";
  endfunction

  // latency figure
  task automatic latency_push(input int slot, input int edge_index, input int end_bytes);
    if (lat_n[slot] == LATENCY_DEPTH) begin
      for (int k = 1; k < LATENCY_DEPTH; k++) begin
        lat_edge[slot][k-1] = lat_edge[slot][k];
        lat_end[slot][k-1] = lat_end[slot][k];
      end
      lat_n[slot]--;
    end
    lat_edge[slot][lat_n[slot]] = edge_index;
    lat_end[slot][lat_n[slot]] = end_bytes;
    lat_n[slot]++;
  endtask

  // A grant answers the first header whose received bytes allow its offset.
  task automatic latency_pop(input int slot, input int id, input int edge_index, input int offset);
    int window;
    int reach;
    int used;
    window = cfg_high(1);
    used = 0;
    for (int k = 0; k < lat_n[slot]; k++) begin
      reach = min_int(lat_end[slot][k] + window, m_length[id]);
      if (reach >= offset) begin
        latency_max = max_int(latency_max, edge_index - lat_edge[slot][k]);
        latency_count++;
        used = (reach == offset) ? k + 1 : k;
        break;
      end
      used = k + 1;
    end
    for (int k = used; k < lat_n[slot]; k++) begin
      lat_edge[slot][k-used] = lat_edge[slot][k];
      lat_end[slot][k-used] = lat_end[slot][k];
    end
    lat_n[slot] -= used;
  endtask

  // Grant sampled at edge i: rules against its message, and the message it belongs to.
  task automatic check_grant(input int i);
    int slot;
    int sender;
    int offset;
    int exact;
    int loose [GENERATIONS];
    int loose_n;
    int id;
    string exact_error;
    string error;

    if ($isunknown(s_grant_data)) begin
      fail($sformatf("cycle %0d: field grant_data expected known, seen %h", i, s_grant_data));
      return;
    end
    if (s_grant_data[63:43] != 0) begin
      fail($sformatf("cycle %0d: field grant_data[63:43] expected 0, seen %h", i, s_grant_data[63:43]));
      return;
    end
    slot = int'(s_grant_data[9:0]);
    sender = int'(s_grant_data[18:10]);
    offset = int'(s_grant_data[42:19]);

    // the message in the slot when the pick read it, and neighbours in time
    exact = -1;
    loose_n = 0;
    for (int k = 0; k < GENERATIONS; k++) begin
      id = slot * GENERATIONS + k;
      if (!m_valid[id]) continue;
      if (m_open_edge[id] <= i - GRANT_LATENCY && m_end_edge[id] > i - GRANT_LATENCY) begin
        exact = id;
      end else if (m_open_edge[id] <= i - NEW_GRANT_EDGES && m_end_edge[id] >= i - OLD_GRANT_EDGES) begin
        loose[loose_n] = id;
        loose_n++;
      end
    end

    pick_valid = 1'b1;
    pick_sender = sender;
    pick_cert = -1;
    pick_any_n = 0;
    exact_error = (exact >= 0) ? grant_rule_error(exact, sender, offset) : "no message open in the slot";

    if (exact_error == "") begin
      pick_cert = exact;
      m_grant_cert[exact] = offset;
      m_grant_any[exact] = max_int(m_grant_any[exact], offset);
      if (slot_open[slot] && message_id(slot, slot_gen[slot]) == exact) latency_pop(slot, exact, i, offset);
      return;
    end

    for (int k = 0; k < loose_n; k++) begin
      error = grant_rule_error(loose[k], sender, offset);
      if (error == "") begin
        pick_any[pick_any_n] = loose[k];
        pick_any_n++;
        m_grant_any[loose[k]] = max_int(m_grant_any[loose[k]], offset);
      end
    end
    if (pick_any_n == 0) begin
      fail($sformatf("cycle %0d: grant to slot %0d: %s (grant_data %h)", i, slot, exact_error, s_grant_data));
    end
  endtask

  // The outstanding table as the scheduler sees it at edge x = i - 2, where the grant sampled at i was picked.
  // A message is held while it is surely in the table, unless its sender was revoked since. A sender is
  // surely revoked once a held message has been silent for the longest TIMEOUT plus one revocation per edge
  // for the other table entries; with a TIMEOUT below that slack, later entries could overtake it.
  task automatic table_step(input int i, input int degree);
    int x;
    int ring;
    int returned;
    int after_first;
    int after_second;
    int id;
    int sender;
    int timeout_low;
    int timeout_high;
    bit timeout_sure;
    int revoke_list [TRACK_MAX];
    int revoke_n;
    int outstanding;

    x = i - 2;
    if (x < 0) return;
    ring = x % 16;

    // logic cleared at this edge
    if (reset_seen(i, i - 5)) begin
      clear_table();
      table_valid = 1'b1;
      return;
    end
    if (!table_valid) begin
      ev_hdr_valid[ring] = 1'b0;
      ev_close_msg[ring] = -1;
      return;
    end

    // credits, enable and revocation at the pick
    if (pick_valid) begin
      if (credits < 1) fail($sformatf("cycle %0d: grant without a credit in hand (grant_data %h)", i, s_grant_data));
      if (grants_certainly_off()) fail($sformatf("cycle %0d: grant while CTRL[0] is 0 (grant_data %h)", i, s_grant_data));
      if (revoked_certain[pick_sender]) begin
        fail($sformatf("cycle %0d: grant to revoked sender %0d (grant_data %h)", i, pick_sender, s_grant_data));
      end
    end
    returned = (i >= 4) ? int'(hist_credit[(i - 4) % 16]) : 0;
    after_first = min_int(CREDITS_MAX, credits + returned) - int'(pick_valid);
    after_second = min_int(CREDITS_MAX, credits - int'(pick_valid) + returned);
    credits = max_int(after_first, after_second);

    // step 1: the pick
    if (pick_valid && pick_cert >= 0) begin
      id = pick_cert;
      sender = m_sender[id];
      if (!m_possible[id]) begin
        track_add(id);
        m_quiet_lo[id] = x;
        m_quiet_hi[id] = x;
      end else if (!(m_held[id] && last_possible_revoke[sender] < m_held_since[id])) begin
        m_quiet_hi[id] = x;
      end
      m_held[id] = 1'b1;
      m_held_since[id] = x;
    end
    if (pick_valid) begin
      for (int k = 0; k < pick_any_n; k++) begin
        id = pick_any[k];
        if (!m_possible[id]) begin
          track_add(id);
          m_quiet_lo[id] = x;
          m_quiet_hi[id] = x;
        end
      end
    end

    // A header to or a close of the silent message releases its record, whatever the header's sender, and
    // any message of the sender that has been in the table may be the silent one.
    if (ev_hdr_valid[ring] && ev_hdr_msg[ring] >= 0) lift_by_slot(ev_hdr_msg[ring]);
    id = ev_close_msg[ring];
    if (id >= 0) begin
      lift_by_slot(id);
      if (!m_left[id]) m_entered[id] = 1'b0;
      m_left[id] = 1'b1;
    end

    // step 2: arrivals and lifts
    if (ev_hdr_valid[ring]) begin
      sender = ev_hdr_sender[ring];
      revoked_certain[sender] = 1'b0;
      for (int k = 0; k < track_n; k++) begin
        id = track_id[k];
        if (m_sender[id] == sender && m_held[id] && last_possible_revoke[sender] >= m_held_since[id]) m_held[id] = 1'b0;
      end
      id = ev_hdr_msg[ring];
      if (id >= 0) begin
        m_table_received[id] = max_int(m_table_received[id], ev_hdr_end[ring]);
        if (m_possible[id]) begin
          m_quiet_lo[id] = x;
          m_quiet_hi[id] = x;
        end
      end
    end
    ev_hdr_valid[ring] = 1'b0;

    // step 3: closes
    if (ev_close_msg[ring] >= 0) track_remove(ev_close_msg[ring]);
    ev_close_msg[ring] = -1;

    // step 4: completion
    for (int k = track_n - 1; k >= 0; k--) begin
      id = track_id[k];
      if (m_table_received[id] >= m_grant_any[id]) track_remove_at(k);
      else if (m_table_received[id] >= m_grant_cert[id]) m_held[id] = 1'b0;
    end

    // step 5: silence timers
    timeout_low = timeout_low_nonzero();
    timeout_high = cfg_high(2);
    timeout_sure = !timeout_may_be_off() && timeout_low >= REVOKE_SLACK;
    revoke_n = 0;
    for (int k = 0; k < track_n; k++) begin
      id = track_id[k];
      sender = m_sender[id];
      if (timeout_low != 0 && x >= m_quiet_lo[id] + timeout_low + 1) last_possible_revoke[sender] = x;
      if (m_held[id] && timeout_sure && x >= m_quiet_hi[id] + timeout_high + REVOKE_SLACK) begin
        revoke_list[revoke_n] = sender;
        revoke_n++;
      end
    end
    for (int n = 0; n < revoke_n; n++) begin
      revoked_certain[revoke_list[n]] = 1'b1;
      for (int k = track_n - 1; k >= 0; k--) begin
        if (m_sender[track_id[k]] == revoke_list[n]) track_remove_at(k);
      end
    end

    // Degree after every grant, also one to a message already outstanding. Only held messages are
    // counted, because the others may already have left the table.
    if (pick_valid && degree >= 1 && degree <= 8) begin
      outstanding = 0;
      for (int k = 0; k < track_n; k++) begin
        id = track_id[k];
        if (m_held[id] && last_possible_revoke[m_sender[id]] < m_held_since[id]) outstanding++;
      end
      if (outstanding > degree) begin
        fail($sformatf("cycle %0d: field outstanding messages expected at most degree %0d, seen %0d (grant_data %h)",
                       i, degree, outstanding, s_grant_data));
      end
    end
  endtask

  // host word accepted at edge i
  task automatic accept_host_word(input int i, input logic [47:0] word);
    int slot;
    int id;
    slot = int'(word[10:1]);
    if (slot_open[slot]) begin
      id = message_id(slot, slot_gen[slot]);
      m_end_edge[id] = i;
      ev_close_msg[(i + 5) % 16] = id;
    end
    slot_open[slot] = 1'b0;
    if (word[0]) begin
      slot_gen[slot]++;
      id = message_id(slot, slot_gen[slot]);
      if (m_possible[id]) track_remove(id);
      slot_open[slot] = 1'b1;
      m_valid[id] = 1'b1;
      m_sender[id] = int'(word[19:11]);
      m_length[id] = int'(word[43:20]);
      m_open_edge[id] = i;
      m_end_edge[id] = NEVER;
      m_window_at_open[id] = cfg_low(1);
      m_max_end[id] = 0;
      m_entered[id] = 1'b0;
      m_left[id] = 1'b0;
      m_grant_cert[id] = 0;
      m_grant_any[id] = 0;
      m_table_received[id] = 0;
      lat_n[slot] = 0;
    end
  endtask

  // header accepted at edge i, after the host word of the same edge
  task automatic accept_header(input int i, input logic [95:0] word);
    int slot;
    int id;
    int ring;
    logic [24:0] sum;
    int end_bytes;
    slot = int'(word[9:0]);
    sum = {1'b0, word[42:19]} + {11'b0, word[56:43]};
    end_bytes = sum[24] ? 32'hFF_FFFF : int'(sum[23:0]);
    ring = (i + 5) % 16;
    ev_hdr_valid[ring] = 1'b1;
    ev_hdr_sender[ring] = int'(word[18:10]);
    ev_hdr_end[ring] = end_bytes;
    ev_hdr_msg[ring] = -1;
    if (slot_open[slot]) begin
      id = message_id(slot, slot_gen[slot]);
      ev_hdr_msg[ring] = id;
      if (end_bytes > m_max_end[id]) begin
        m_max_end[id] = end_bytes;
        latency_push(slot, i, end_bytes);
      end
    end
  endtask

  // Everything judged at clk edge i; the outputs were sampled just before it.
  task automatic edge_step(input int i, input logic [159:0] vector, input bit compare, input logic [79:0] expected);
    bit zone;
    bit zone_before;
    bit ready_free;
    bit hdr_taken;
    bit hqm_taken;

    hist_rst_low[i % 16] = !vector[147];
    hist_test[i % 16] = vector[156];
    hist_credit[i % 16] = vector[146];

    // rst_n low at edge e clears the logic at e + 3, which shows at the pins from e + 4 to r + 3
    zone = reset_seen(i, i - 4);
    zone_before = reset_seen(i, i - 5);
    ready_free = (i >= 4) && !reset_seen(i, i - 4) && !reset_seen(i, i - 3);
    if (zone && !sample_valid) sample_valid = 1'b1;

    // configuration writes: any value raised may be in force until the write has settled
    for (int k = 0; k < 3; k++) begin
      if (raise_taken[k] != raise_posted[k]) begin
        raise_taken[k] = raise_posted[k];
        cfg_add(k, raise_value[k]);
      end
      if (settle_taken[k] != settle_posted[k] && i >= settle_edge[k]) begin
        settle_taken[k] = settle_posted[k];
        if (settle_raise[k] == raise_posted[k]) cfg_set(k, settle_value[k]);
      end
    end

    if (!sample_valid) return;

    if (zone && !zone_before) begin
      clear_messages();
      cfg_after_reset();
      clk_reset_count++;
    end

    // expected vectors
    if (compare && expected[67]) begin
      if (s_grant_valid !== expected[64]) begin
        fail($sformatf("cycle %0d: field grant_valid expected %b, seen %b", i, expected[64], s_grant_valid));
      end
      if (s_grant_data !== expected[63:0]) begin
        fail($sformatf("cycle %0d: field grant_data expected %h, seen %h", i, expected[63:0], s_grant_data));
      end
      if (s_hdr_ready !== expected[65]) begin
        fail($sformatf("cycle %0d: field hdr_ready expected %b, seen %b", i, expected[65], s_hdr_ready));
      end
      if (s_hqm_ready !== expected[66]) begin
        fail($sformatf("cycle %0d: field hqm_ready expected %b, seen %b", i, expected[66], s_hqm_ready));
      end
    end

    // transfers only outside reset
    if (zone) begin
      if (s_hdr_ready !== 1'b0) fail($sformatf("cycle %0d: field hdr_ready expected 0 in reset, seen %b", i, s_hdr_ready));
      if (s_hqm_ready !== 1'b0) fail($sformatf("cycle %0d: field hqm_ready expected 0 in reset, seen %b", i, s_hqm_ready));
      if (s_grant_valid !== 1'b0) fail($sformatf("cycle %0d: field grant_valid expected 0 in reset, seen %b", i, s_grant_valid));
    end else if (ready_free) begin
      if (s_hdr_ready !== 1'b1) fail($sformatf("cycle %0d: field hdr_ready expected 1 out of reset, seen %b", i, s_hdr_ready));
      if (s_hqm_ready !== 1'b1) fail($sformatf("cycle %0d: field hqm_ready expected 1 out of reset, seen %b", i, s_hqm_ready));
    end
    if (s_grant_valid !== 1'b0 && s_grant_valid !== 1'b1) begin
      fail($sformatf("cycle %0d: field grant_valid expected known, seen %b", i, s_grant_valid));
    end

    // grant rules
    pick_valid = 1'b0;
    pick_cert = -1;
    pick_any_n = 0;
    if (!zone && s_grant_valid === 1'b1) check_grant(i);
    table_step(i, compare ? int'(expected[71:68]) : 0);

    if (zone) return;

    // transfers of this edge
    hdr_taken = vector[96] && s_hdr_ready === 1'b1;
    hqm_taken = vector[145] && s_hqm_ready === 1'b1;
    if (hqm_taken) accept_host_word(i, vector[144:97]);
    if (hdr_taken) accept_header(i, vector[95:0]);

    if (ready_free && vector[96]) begin
      intake_offered++;
      if (hdr_taken) intake_taken++;
    end
  endtask

  // clocks
  initial begin
    period_ns = 1.2;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A phase step lengthens one low phase, so reg_clk is never faster than 250 MHz.
  initial begin
    reg_clk = 1'b0;
    forever begin
      #2.0 reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
      if (reg_shift_taken != reg_shift_posted) begin
        reg_shift_taken = reg_shift_posted;
        #(0.1 * reg_shift_tenths);
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      clk_edges_seen++;
    end
  end

  // vectors and the clk side
  initial begin : replay
    logic [159:0] vector;
    logic [79:0] expected;
    int edge_index;

    for (int k = 0; k < 16; k++) begin
      hist_rst_low[k] = 1'b0;
      hist_test[k] = 1'b0;
      hist_credit[k] = 1'b0;
      ev_hdr_valid[k] = 1'b0;
      ev_close_msg[k] = -1;
    end
    for (int k = 0; k < 3; k++) begin
      raise_taken[k] = 0;
      settle_taken[k] = 0;
    end
    for (int s = 0; s < SLOTS; s++) slot_gen[s] = 0;
    for (int id = 0; id < MESSAGES; id++) begin
      m_possible[id] = 1'b0;
      m_held[id] = 1'b0;
    end
    clear_messages();
    clear_table();
    cfg_after_reset();

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    hqm_valid = 1'b0;
    hqm_data = '0;
    grant_credit = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    for (int k = 0; k < 8; k++) meta_mem[k] = '0;
    $readmemh({cases_dir, "/", test_name, ".meta.hex"}, meta_mem);
    edge_count = int'(meta_mem[0]);
    access_count = int'(meta_mem[3]);
    test_flags = int'(meta_mem[4]);
    if (edge_count <= 0 || edge_count > MAX_EDGES || access_count < 0 || access_count > MAX_ACCESSES) begin
      fail($sformatf("test %s: %0d edges and %0d register accesses do not fit the bench", test_name, edge_count, access_count));
    end
    $readmemh({cases_dir, "/", test_name, ".in.hex"}, in_mem, 0, edge_count - 1);
    $readmemh({cases_dir, "/", test_name, ".exp.hex"}, exp_mem, 0, edge_count - 1);
    if (access_count > 0) $readmemh({cases_dir, "/", test_name, ".reg.hex"}, reg_mem, 0, access_count - 1);
    $display("test %s: %0d edges, %0d register accesses, period %0.3f ns", test_name, edge_count, access_count, period_ns);
    loaded = 1'b1;

    // Loops around timing controls have no break: Verilator 5.046 then loses the values written in them.
    edge_index = 0;
    while (edge_index < edge_count || (!accesses_done && edge_index < edge_count + TAIL_EDGES)) begin
      if (edge_index > 0) @(negedge clk);
      s_grant_valid = grant_valid;
      s_grant_data = grant_data;
      s_hdr_ready = hdr_ready;
      s_hqm_ready = hqm_ready;

      // after the vectors: idle pins, resets as they were, until the register accesses end
      if (edge_index < edge_count) begin
        vector = in_mem[edge_index];
        expected = exp_mem[edge_index];
      end else begin
        vector = '0;
        vector[148:147] = in_mem[edge_count - 1][148:147];
        expected = '0;
      end
      hdr_data = vector[95:0];
      hdr_valid = vector[96];
      hqm_data = vector[144:97];
      hqm_valid = vector[145];
      grant_credit = vector[146];
      rst_n = vector[147];
      reg_rst_n = vector[148];
      test_mode = vector[156];
      if (vector[155:149] != 0) begin
        reg_shift_tenths = int'(vector[155:149]);
        reg_shift_posted++;
      end

      edge_step(edge_index, vector, edge_index < edge_count, expected);
      edge_index++;
    end
    if (!accesses_done) begin
      fail($sformatf("watchdog: register accesses not finished %0d edges after the last vector", TAIL_EDGES));
    end

    // figures
    if (test_flags[0]) begin
      if (intake_offered == 0) fail("no header offered for the intake figure");
      $display("FIGURE intake_per_kcycle %0d", (intake_taken * 1000) / intake_offered);
    end
    if (test_flags[1]) begin
      if (latency_count == 0) fail("no grant measured for the latency figure");
      $display("FIGURE grant_latency_cycles %0d", latency_max);
    end
    $display("test %s: %0d edges run", test_name, edge_index);
    $display("BENCH PASS");
    $finish;
  end

  // register port: reads and writes in order, four-phase on reg_clk
  task automatic check_response(input int k, input logic [191:0] access, input logic [31:0] data);
    string where;
    string kind;
    kind = access[74] ? "write" : "read";
    where = $sformatf("cycle %0d: register access %0d (%s of 0x%03h)", clk_edges_seen, k, kind, access[73:64]);
    if (access[76]) begin
      if (data !== ERROR_RESPONSE) fail($sformatf("%s: field reg_rdata expected %h, seen %h", where, ERROR_RESPONSE, data));
    end else if (data[31] === 1'b1) begin
      if (!access[77]) fail($sformatf("%s: field reg_rdata expected no error, seen %h", where, data));
      else if (data !== ERROR_RESPONSE) fail($sformatf("%s: field reg_rdata expected %h, seen %h", where, ERROR_RESPONSE, data));
    end else if (access[75] && data !== access[63:32]) begin
      fail($sformatf("%s: field reg_rdata expected %h, seen %h", where, access[63:32], data));
    end
  endtask

  initial begin : register_port
    logic [191:0] access;
    logic [31:0] data;
    int earliest;
    int start_edge;
    int start_resets;
    bit abandoned;
    bit waiting;

    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (loaded);
    for (int k = 0; k < access_count; k++) begin
      access = reg_mem[k];
      earliest = int'(access[103:80]);

      // raise at the first reg_clk edge after the earliest clk edge, driven half a cycle later
      do @(posedge reg_clk);
      while (!(clk_edges_seen > earliest && reg_rst_n === 1'b1));
      @(negedge reg_clk);
      reg_addr = access[73:64];
      reg_write = access[74];
      reg_wdata = access[31:0];
      reg_req = 1'b1;
      start_edge = clk_edges_seen;
      start_resets = clk_reset_count;
      access_is_write = access[74];
      access_cfg = cfg_index(access[73:64]);
      access_value = (access_cfg >= 0) ? cfg_field(access_cfg, access[31:0]) : 0;
      access_busy = 1'b1;
      if (access_is_write && access_cfg >= 0) begin
        raise_value[access_cfg] = access_value;
        raise_posted[access_cfg]++;
      end

      // acknowledge, unless reg_rst_n abandons the access
      abandoned = 1'b0;
      waiting = 1'b1;
      while (waiting) begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1) begin
          abandoned = 1'b1;
          waiting = 1'b0;
        end else if (reg_ack === 1'b1) begin
          waiting = 1'b0;
        end else if (clk_edges_seen - start_edge > ACCESS_LIMIT_EDGES) begin
          fail($sformatf("watchdog: register access %0d (address 0x%03h) has no acknowledge after %0d cycles",
                         k, access[73:64], ACCESS_LIMIT_EDGES));
        end
      end
      data = reg_rdata;

      // A read held off by the merge buffer is answered only after the headers leave a free cycle,
      // and then within the bound the vector gives.
      if (!abandoned && access[176]) begin
        if (clk_edges_seen - 1 <= int'(access[151:128])) begin
          fail($sformatf("cycle %0d: register access %0d: field reg_ack expected 0 until the headers stop at cycle %0d, seen 1",
                         clk_edges_seen, k, int'(access[151:128])));
        end else if (clk_edges_seen - 1 > int'(access[175:152])) begin
          fail($sformatf("cycle %0d: register access %0d: field reg_ack expected 1 by cycle %0d, seen 1 only now",
                         clk_edges_seen, k, int'(access[175:152])));
        end
      end

      // Hold the request two more cycles, so an acknowledge that falls on its own shows, and read data
      // that changes under it too.
      if (!abandoned) repeat (2) begin
        @(negedge reg_clk);
        if (reg_rst_n === 1'b1) begin
          if (reg_ack !== 1'b1) begin
            fail($sformatf("cycle %0d: register access %0d: field reg_ack expected 1 while reg_req is high, seen %b",
                           clk_edges_seen, k, reg_ack));
          end else if (reg_rdata !== data) begin
            fail($sformatf("cycle %0d: register access %0d: field reg_rdata expected %h held under reg_ack, seen %h",
                           clk_edges_seen, k, data, reg_rdata));
          end
        end
      end
      reg_req = 1'b0;

      if (abandoned) begin
        $display("register access %0d (address 0x%03h) abandoned by reg_rst_n at cycle %0d", k, access[73:64], clk_edges_seen);
        wait (reg_rst_n === 1'b1);
      end else begin
        check_response(k, access, data);

        // a clean write is the only value in force once it has settled
        if (access_is_write && access_cfg >= 0 && data[31] === 1'b0 && start_resets == clk_reset_count) begin
          settle_value[access_cfg] = access_value;
          settle_raise[access_cfg] = raise_posted[access_cfg];
          settle_edge[access_cfg] = clk_edges_seen + SETTLE_EDGES;
          settle_posted[access_cfg]++;
        end

        waiting = 1'b1;
        while (waiting) begin
          @(negedge reg_clk);
          if (reg_rst_n !== 1'b1 || reg_ack === 1'b0) begin
            waiting = 1'b0;
          end else if (clk_edges_seen - start_edge > ACCESS_LIMIT_EDGES) begin
            fail($sformatf("watchdog: register access %0d (address 0x%03h) keeps reg_ack high after reg_req fell",
                           k, access[73:64]));
          end
        end
      end
      access_busy = 1'b0;
    end
    accesses_done = 1'b1;
  end

  // Handshake rules, judged half a reg_clk cycle after each edge. reg_rst_n changes in clk time, so the
  // reset window is taken one edge late at its start and one edge early at its end. Until reg_rst_n has
  // passed the synchronizer, an acknowledge may still arrive for the request that the reset abandoned.
  initial begin : register_monitor
    logic req_at_edge;
    logic rst_at_edge;
    logic ack_now;
    logic ack_before;
    int low_run;
    bit released;
    bit watching;

    low_run = 0;
    watching = 1'b0;
    ack_before = 1'bx;
    forever begin
      @(posedge reg_clk);
      req_at_edge = reg_req;
      rst_at_edge = reg_rst_n;
      @(negedge reg_clk);
      ack_now = reg_ack;
      released = 1'b0;
      if (rst_at_edge !== 1'b1) begin
        low_run++;
      end else begin
        released = (low_run >= 5);
        low_run = 0;
      end
      if (low_run >= 5) watching = 1'b1;
      if (watching) begin
        if ((low_run >= 5 || released) && ack_now !== 1'b0) begin
          fail($sformatf("cycle %0d: field reg_ack expected 0 while reg_rst_n is low, seen %b", clk_edges_seen, ack_now));
        end else if (ack_now !== 1'b0 && ack_now !== 1'b1) begin
          fail($sformatf("cycle %0d: field reg_ack expected known, seen %b", clk_edges_seen, ack_now));
        end else if (ack_before === 1'b0 && ack_now === 1'b1 && req_at_edge !== 1'b1 && low_run == 0) begin
          fail($sformatf("cycle %0d: field reg_ack rose while reg_req was low", clk_edges_seen));
        end else if (ack_before === 1'b1 && ack_now === 1'b0 && req_at_edge !== 1'b0 && low_run == 0 && !released) begin
          fail($sformatf("cycle %0d: field reg_ack fell while reg_req was high", clk_edges_seen));
        end
      end
      ack_before = ack_now;
    end
  end

endmodule
