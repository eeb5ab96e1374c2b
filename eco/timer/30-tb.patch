--- a/tb/bench.mk	2026-12-29 15:18:19.000000000 +0000
+++ b/tb/bench.mk	2026-12-29 15:18:19.000000000 +0000
@@ -8,8 +8,10 @@
 BENCH_SOURCES := $(shell cat $(BENCH_RTL) 2>/dev/null) tb/occ_tb_cells.sv tb/occ_tb.sv
 BENCH_BIN := $(BENCH_DIR)/obj/Vocc_tb
 
-# The project's runs also check the scheduler's revoked set from inside the top.
+# The project's runs also check the scheduler's revoked set from inside the top, and probe each bank's
+# raise flag where the RTL has one.
 BENCH_DEFINES := +define+OCC_TB_TABLE_PROBE
+BENCH_DEFINES += $(if $(shell grep -l arr_raise $(shell cat $(BENCH_RTL) 2>/dev/null) /dev/null 2>/dev/null),+define+OCC_TB_EVENT_PROBE)
 
 .PHONY: bench bench-build bench-four-state
 
--- a/tb/occ_tb.sv	2026-12-29 15:18:19.000000000 +0000
+++ b/tb/occ_tb.sv	2026-12-29 15:18:19.000000000 +0000
@@ -26,6 +26,7 @@
   localparam int NEW_GRANT_EDGES = 4;
   localparam int OLD_GRANT_EDGES = 11;
   localparam int REVOKE_SLACK = 16;
+  localparam int PROGRESS_EDGES = GRANT_LATENCY + 1;
 
   // message store: sixteen generations of each of the 1024 slots
   localparam int SLOTS = 1024;
@@ -100,6 +101,31 @@
   end
 `endif
 
+  // Each bank's arrival event, sampled with the pins. The probe reaches inside the top, so only the
+  // project's own runs build it (OCC_TB_EVENT_PROBE, where the RTL has the raise flag). Sign-off's bench
+  // sees the pins alone.
+  logic [3:0]   probe_arr_valid;
+  logic [3:0]   probe_drop_valid;
+  logic [3:0]   probe_arr_raise;
+  logic [7:0]   probe_arr_slot [4];
+
+`ifdef OCC_TB_EVENT_PROBE
+  localparam bit RAISE_PROBED = 1'b1;
+  assign probe_arr_valid = {dut.u_bank3.arr_valid, dut.u_bank2.arr_valid, dut.u_bank1.arr_valid, dut.u_bank0.arr_valid};
+  assign probe_drop_valid = {dut.u_bank3.drop_valid, dut.u_bank2.drop_valid, dut.u_bank1.drop_valid, dut.u_bank0.drop_valid};
+  assign probe_arr_slot[0] = dut.u_bank0.arr_slot;
+  assign probe_arr_slot[1] = dut.u_bank1.arr_slot;
+  assign probe_arr_slot[2] = dut.u_bank2.arr_slot;
+  assign probe_arr_slot[3] = dut.u_bank3.arr_slot;
+  assign probe_arr_raise = {dut.u_bank3.arr_raise, dut.u_bank2.arr_raise, dut.u_bank1.arr_raise, dut.u_bank0.arr_raise};
+`else
+  localparam bit RAISE_PROBED = 1'b0;
+  assign probe_arr_valid = '0;
+  assign probe_drop_valid = '0;
+  assign probe_arr_slot = '{default: '0};
+  assign probe_arr_raise = '0;
+`endif
+
   // test vectors
   logic [31:0]  meta_mem [0:7];
   logic [159:0] in_mem [0:MAX_EDGES-1];
@@ -131,6 +157,10 @@
   logic [63:0] s_grant_data;
   logic        s_hdr_ready;
   logic        s_hqm_ready;
+  logic [3:0]  s_arr_valid;
+  logic [3:0]  s_drop_valid;
+  logic [3:0]  s_arr_raise;
+  logic [7:0]  s_arr_slot [4];
 
   // recent inputs, by edge
   bit hist_rst_low [16];
@@ -174,11 +204,16 @@
   int m_grant_cert [MESSAGES];
   int m_grant_any [MESSAGES];
   int m_table_received [MESSAGES];
+  // received bytes as the bank keeps them, for the raise flag
+  int m_bank_received [MESSAGES];
+  bit m_reads_known [MESSAGES];
+  bit m_reads [MESSAGES];
   bit m_possible [MESSAGES];
   bit m_held [MESSAGES];
   int m_held_since [MESSAGES];
   int m_quiet_lo [MESSAGES];
   int m_quiet_hi [MESSAGES];
+  int m_raised [MESSAGES];
 
   // messages that may be in the outstanding table
   int track_id [TRACK_MAX];
@@ -188,11 +223,40 @@
   bit revoked_certain [SENDERS];
   int last_possible_revoke [SENDERS];
 
+  // revocations timed by the rule, in runs that hand each place over
+  int handover_pick = -1;
+  int handover_sender = -1;
+  int handover_edge = -1;
+  int handover_count = 0;
+
+  // The message granted at the handover must be granted after each header that raises its bytes, as long
+  // as the revoked sender stays revoked, since a revoked sender's shorter message may not take its place.
+  int progress_msg = -1;
+  int progress_sender = -1;
+  int progress_edge [LATENCY_DEPTH];
+  int progress_reach [LATENCY_DEPTH];
+  int progress_n = 0;
+  int progress_grants = 0;
+  int progress_worst = 0;
+
   // events seen at the pins, replayed when they reach the outstanding table
   bit ev_hdr_valid [16];
   int ev_hdr_msg [16];
   int ev_hdr_end [16];
   int ev_hdr_sender [16];
+  bit ev_hdr_raise [16];
+  bit ev_hdr_raise_known [16];
+
+  // Arrival events as each bank must send them, by the edge at whose sample they show. A header taken at
+  // edge i leaves its bank with the edge i + 4 register.
+  bit arr_exp_valid [4][16];
+  bit arr_exp_drop [4][16];
+  int arr_exp_slot [4][16];
+  bit arr_exp_raise [4][16];
+  bit arr_exp_known [4][16];
+  int arr_checked = 0;
+  int arr_raised = 0;
+  int arr_unknown = 0;
   int ev_close_msg [16];
 
   // grant of this edge, for the table
@@ -349,6 +413,9 @@
       ev_hdr_valid[k] = 1'b0;
       ev_close_msg[k] = -1;
     end
+    handover_pick = -1;
+    progress_msg = -1;
+    progress_n = 0;
     credits = CREDITS_AFTER_RESET;
   endtask
 
@@ -402,6 +469,41 @@
     end
   endtask
 
+  // progress of the message granted at the handover
+  function automatic bit progress_active();
+    int slot;
+    if (progress_msg < 0 || !revoked_certain[progress_sender]) return 1'b0;
+    slot = progress_msg / GENERATIONS;
+    return slot_open[slot] && message_id(slot, slot_gen[slot]) == progress_msg &&
+           m_grant_cert[progress_msg] < m_length[progress_msg];
+  endfunction
+
+  task automatic progress_answer(input int i, input int offset);
+    int used;
+    used = 0;
+    while (used < progress_n && progress_reach[used] <= offset) begin
+      progress_worst = max_int(progress_worst, i - progress_edge[used]);
+      used++;
+    end
+    for (int k = used; k < progress_n; k++) begin
+      progress_edge[k - used] = progress_edge[k];
+      progress_reach[k - used] = progress_reach[k];
+    end
+    progress_n -= used;
+    progress_grants++;
+  endtask
+
+  task automatic progress_check(input int i);
+    if (!progress_active()) begin
+      progress_n = 0;
+      return;
+    end
+    if (progress_n > 0 && i > progress_edge[0] + PROGRESS_EDGES) begin
+      fail($sformatf("cycle %0d: sender %0d not granted within %0d cycles of its header at cycle %0d while sender %0d stays revoked",
+                     i, m_sender[progress_msg], PROGRESS_EDGES, progress_edge[0], progress_sender));
+    end
+  endtask
+
   // Reading of one grant against one message; empty when it obeys every rule.
   function automatic string grant_rule_error(input int id, input int sender, input int offset);
     int floor_bytes;
@@ -505,6 +607,7 @@
 
     if (exact_error == "") begin
       pick_cert = exact;
+      if (exact == progress_msg) progress_answer(i, offset);
       m_grant_cert[exact] = offset;
       m_grant_any[exact] = max_int(m_grant_any[exact], offset);
       if (slot_open[slot] && message_id(slot, slot_gen[slot]) == exact) latency_pop(slot, exact, i, offset);
@@ -524,6 +627,62 @@
     end
   endtask
 
+  // Runs with the handover flag keep one message due at a time, with TIMEOUT fixed, so each revocation
+  // falls exactly TIMEOUT + 1 edges after the timer last restarted: t + TIMEOUT + 6 for a raising header
+  // taken at edge t, E + TIMEOUT + 1 for a message that entered at pick edge E. The first pick after it
+  // must go to another sender's message.
+  task automatic rule_revocation(input int x);
+    int timeout;
+    int due;
+    int id;
+    int sender;
+
+    due = -1;
+    timeout = cfg_vals[2][0];
+    for (int k = 0; k < track_n; k++) begin
+      id = track_id[k];
+      if (cfg_n[2] != 1 || timeout == 0) begin
+        fail($sformatf("cycle %0d: TIMEOUT is not one known value while messages are outstanding", x + 2));
+        return;
+      end
+      if (x < m_quiet_lo[id] + timeout + 1) continue;
+      if (!m_held[id] || m_quiet_lo[id] != m_quiet_hi[id] || x != m_quiet_hi[id] + timeout + 1) begin
+        fail($sformatf("cycle %0d: revocation edge of sender %0d is not known exactly", x + 2, m_sender[id]));
+        return;
+      end
+      if (due >= 0) begin
+        fail($sformatf("cycle %0d: senders %0d and %0d both due at edge %0d", x + 2, m_sender[due], m_sender[id], x));
+        return;
+      end
+      due = id;
+    end
+    if (due < 0) return;
+
+    sender = m_sender[due];
+    if (m_raised[due] >= 0) begin
+      $display("- sender %0d revoked at edge %0d = %0d + TIMEOUT %0d + 6, after its last raising header",
+               sender, x, m_raised[due], timeout);
+    end else begin
+      $display("- sender %0d revoked at edge %0d = %0d + TIMEOUT %0d + 1, with no raising header since its entry",
+               sender, x, m_quiet_hi[due], timeout);
+    end
+    revoked_certain[sender] = 1'b1;
+    last_possible_revoke[sender] = x;
+    for (int k = track_n - 1; k >= 0; k--) begin
+      id = track_id[k];
+      if (m_sender[id] != sender) continue;
+      if (!m_held[id]) begin
+        fail($sformatf("cycle %0d: sender %0d revoked with a message that may have left the table", x + 2, sender));
+        return;
+      end
+      track_remove_at(k);
+    end
+    handover_pick = x + 1;
+    handover_sender = sender;
+    handover_edge = x;
+    handover_count++;
+  endtask
+
   // The outstanding table as the scheduler sees it at edge x = i - 2, where the grant sampled at i was picked.
   // A message is held while it is surely in the table, unless its sender was revoked since. A sender is
   // surely revoked once a held message has been silent for the longest TIMEOUT plus one revocation per edge
@@ -542,6 +701,7 @@
     int revoke_list [TRACK_MAX];
     int revoke_n;
     int outstanding;
+    bit arrival_seen;
 
     x = i - 2;
     if (x < 0) return;
@@ -567,6 +727,18 @@
         fail($sformatf("cycle %0d: grant to revoked sender %0d (grant_data %h)", i, pick_sender, s_grant_data));
       end
     end
+    if (handover_pick == x) begin
+      handover_pick = -1;
+      if (!pick_valid || pick_sender == handover_sender) begin
+        fail($sformatf("cycle %0d: sender %0d revoked at edge %0d, but no grant to another sender follows at this cycle",
+                       i, handover_sender, handover_edge));
+      end else begin
+        $display("- grant to sender %0d at cycle %0d, three edges after the revocation", pick_sender, i);
+        progress_msg = pick_cert;
+        progress_sender = handover_sender;
+        progress_n = 0;
+      end
+    end
     returned = (i >= 4) ? int'(hist_credit[(i - 4) % 16]) : 0;
     after_first = min_int(CREDITS_MAX, credits + returned) - int'(pick_valid);
     after_second = min_int(CREDITS_MAX, credits - int'(pick_valid) + returned);
@@ -580,6 +752,7 @@
         track_add(id);
         m_quiet_lo[id] = x;
         m_quiet_hi[id] = x;
+        m_raised[id] = -1;
       end else if (!(m_held[id] && last_possible_revoke[sender] < m_held_since[id])) begin
         m_quiet_hi[id] = x;
       end
@@ -590,16 +763,19 @@
       for (int k = 0; k < pick_any_n; k++) begin
         id = pick_any[k];
         if (!m_possible[id]) begin
-          track_add(id);
+            track_add(id);
           m_quiet_lo[id] = x;
           m_quiet_hi[id] = x;
+          m_raised[id] = -1;
         end
       end
     end
 
-    // A header to or a close of the silent message releases its record, whatever the header's sender, and
-    // any message of the sender that has been in the table may be the silent one.
-    if (ev_hdr_valid[ring] && ev_hdr_msg[ring] >= 0) lift_by_slot(ev_hdr_msg[ring]);
+    // A raising header to or a close of the silent message releases its record, whatever the header's
+    // sender, and any message of the sender that has been in the table may be the silent one. A header
+    // whose raise flag is not known counts as raising.
+    arrival_seen = ev_hdr_valid[ring] && !(ev_hdr_raise_known[ring] && !ev_hdr_raise[ring]);
+    if (arrival_seen && ev_hdr_msg[ring] >= 0) lift_by_slot(ev_hdr_msg[ring]);
     id = ev_close_msg[ring];
     if (id >= 0) begin
       lift_by_slot(id);
@@ -610,18 +786,40 @@
     // step 2: arrivals and lifts
     if (ev_hdr_valid[ring]) begin
       sender = ev_hdr_sender[ring];
-      revoked_certain[sender] = 1'b0;
-      for (int k = 0; k < track_n; k++) begin
-        id = track_id[k];
-        if (m_sender[id] == sender && m_held[id] && last_possible_revoke[sender] >= m_held_since[id]) m_held[id] = 1'b0;
+
+      // Only a header with the raise flag reaches the table, so only it lifts its sender field's sender.
+      // Where the flag is not known, the sender is taken as maybe lifted.
+      id = ev_hdr_msg[ring];
+      if (id < 0) begin
+        // a dropped header sends no arrival
+      end else if (ev_hdr_raise_known[ring] && !ev_hdr_raise[ring]) begin
+        if (test_flags[2] && revoked_certain[sender]) begin
+          $display("- sender %0d stays revoked at edge %0d through its header at edge %0d, which raises nothing",
+                   sender, x, x - 5);
+        end
+      end else begin
+        if (test_flags[2] && revoked_certain[sender]) begin
+          $display("- sender %0d lifted at edge %0d by its raising header at edge %0d", sender, x, x - 5);
+        end
+        revoked_certain[sender] = 1'b0;
+        for (int k = 0; k < track_n; k++) begin
+          id = track_id[k];
+          if (m_sender[id] == sender && m_held[id] && last_possible_revoke[sender] >= m_held_since[id]) m_held[id] = 1'b0;
+        end
       end
+      // Only an arrival with the raise flag restarts the timer. Where the flag is not known, the timer may
+      // have restarted or not.
       id = ev_hdr_msg[ring];
       if (id >= 0) begin
-        m_table_received[id] = max_int(m_table_received[id], ev_hdr_end[ring]);
-        if (m_possible[id]) begin
+        if (m_possible[id] && ev_hdr_raise_known[ring] && ev_hdr_raise[ring]) begin
           m_quiet_lo[id] = x;
           m_quiet_hi[id] = x;
+          m_raised[id] = x - 5;
+        end else if (m_possible[id] && !ev_hdr_raise_known[ring]) begin
+          m_quiet_hi[id] = x;
+          m_raised[id] = x - 5;
         end
+        m_table_received[id] = max_int(m_table_received[id], ev_hdr_end[ring]);
       end
     end
     ev_hdr_valid[ring] = 1'b0;
@@ -630,6 +828,8 @@
     if (ev_close_msg[ring] >= 0) track_remove(ev_close_msg[ring]);
     ev_close_msg[ring] = -1;
 
+    progress_check(i);
+
     // step 4: completion
     for (int k = track_n - 1; k >= 0; k--) begin
       id = track_id[k];
@@ -641,6 +841,7 @@
     timeout_low = timeout_low_nonzero();
     timeout_high = cfg_high(2);
     timeout_sure = !timeout_may_be_off() && timeout_low >= REVOKE_SLACK;
+    if (test_flags[2]) rule_revocation(x);
     revoke_n = 0;
     for (int k = 0; k < track_n; k++) begin
       id = track_id[k];
@@ -701,6 +902,9 @@
       m_grant_cert[id] = 0;
       m_grant_any[id] = 0;
       m_table_received[id] = 0;
+      m_bank_received[id] = 0;
+      m_reads_known[id] = m_length[id] <= cfg_low(1) || m_length[id] > cfg_high(1);
+      m_reads[id] = m_length[id] > cfg_high(1);
       lat_n[slot] = 0;
     end
   endtask
@@ -712,6 +916,7 @@
     int ring;
     logic [24:0] sum;
     int end_bytes;
+    int bank;
     slot = int'(word[9:0]);
     sum = {1'b0, word[42:19]} + {11'b0, word[56:43]};
     end_bytes = sum[24] ? 32'hFF_FFFF : int'(sum[23:0]);
@@ -720,13 +925,74 @@
     ev_hdr_sender[ring] = int'(word[18:10]);
     ev_hdr_end[ring] = end_bytes;
     ev_hdr_msg[ring] = -1;
+    ev_hdr_raise[ring] = 1'b0;
+    ev_hdr_raise_known[ring] = 1'b1;
+    bank = slot / 256;
+    arr_exp_valid[bank][ring] = slot_open[slot];
+    arr_exp_drop[bank][ring] = !slot_open[slot];
+    arr_exp_slot[bank][ring] = slot % 256;
+    arr_exp_raise[bank][ring] = 1'b0;
+    arr_exp_known[bank][ring] = 1'b1;
     if (slot_open[slot]) begin
       id = message_id(slot, slot_gen[slot]);
       ev_hdr_msg[ring] = id;
+
+      // The flag: a header that reads its message raises the received bytes when its end is above them and
+      // they are below the length. A message whose reading depends on a WINDOW in change is not judged.
+      if (!m_reads_known[id]) begin
+        arr_exp_known[bank][ring] = 1'b0;
+        ev_hdr_raise_known[ring] = 1'b0;
+      end else if (m_reads[id]) begin
+        arr_exp_raise[bank][ring] = end_bytes > m_bank_received[id] && m_bank_received[id] < m_length[id];
+        ev_hdr_raise[ring] = arr_exp_raise[bank][ring];
+        m_bank_received[id] = min_int(max_int(m_bank_received[id], end_bytes), m_length[id]);
+      end
       if (end_bytes > m_max_end[id]) begin
         m_max_end[id] = end_bytes;
         latency_push(slot, i, end_bytes);
+        if (id == progress_msg && progress_active() && min_int(end_bytes + cfg_high(1), m_length[id]) > m_grant_cert[id]) begin
+          if (progress_n == LATENCY_DEPTH) begin
+            fail($sformatf("cycle %0d: more than %0d headers wait for a grant", i, LATENCY_DEPTH));
+          end else begin
+            progress_edge[progress_n] = i;
+            progress_reach[progress_n] = min_int(end_bytes + cfg_high(1), m_length[id]);
+            progress_n++;
+          end
+        end
+      end
+    end
+  endtask
+
+  // Arrival events of the four banks sampled at edge i, against the headers taken five edges before. Near
+  // a clk reset, events in flight may be cleared, so none is judged there.
+  task automatic arrival_check(input int i);
+    int ring;
+    bit near_reset;
+    ring = i % 16;
+    near_reset = 1'b0;
+    for (int j = i - 12; j <= i; j++) near_reset |= reset_seen(i, j);
+    for (int k = 0; k < 4; k++) begin
+      if (near_reset || !RAISE_PROBED) begin
+        // not judged
+      end else if (s_arr_valid[k] !== arr_exp_valid[k][ring] || s_drop_valid[k] !== arr_exp_drop[k][ring]) begin
+        fail($sformatf("cycle %0d: bank %0d arr_valid and drop_valid expected %b%b, seen %b%b", i, k,
+                       arr_exp_valid[k][ring], arr_exp_drop[k][ring], s_arr_valid[k], s_drop_valid[k]));
+      end else if (!arr_exp_valid[k][ring]) begin
+        // no arrival
+      end else if (s_arr_slot[k] !== 8'(arr_exp_slot[k][ring])) begin
+        fail($sformatf("cycle %0d: bank %0d arr_slot expected %02h, seen %h", i, k, arr_exp_slot[k][ring], s_arr_slot[k]));
+      end else if (!arr_exp_known[k][ring]) begin
+        arr_unknown++;
+      end else if (RAISE_PROBED) begin
+        if (s_arr_raise[k] !== arr_exp_raise[k][ring]) begin
+          fail($sformatf("cycle %0d: bank %0d arr_raise for slot 0x%03x (header at cycle %0d) expected %b, seen %b",
+                         i, k, k * 256 + arr_exp_slot[k][ring], i - 5, arr_exp_raise[k][ring], s_arr_raise[k]));
+        end
+        arr_checked++;
+        if (arr_exp_raise[k][ring]) arr_raised++;
       end
+      arr_exp_valid[k][ring] = 1'b0;
+      arr_exp_drop[k][ring] = 1'b0;
     end
   endtask
 
@@ -797,6 +1063,8 @@
       fail($sformatf("cycle %0d: field grant_valid expected known, seen %b", i, s_grant_valid));
     end
 
+    arrival_check(i);
+
     // grant rules
     pick_valid = 1'b0;
     pick_cert = -1;
@@ -898,6 +1166,9 @@
     $readmemh({cases_dir, "/", test_name, ".in.hex"}, in_mem, 0, edge_count - 1);
     $readmemh({cases_dir, "/", test_name, ".exp.hex"}, exp_mem, 0, edge_count - 1);
     if (access_count > 0) $readmemh({cases_dir, "/", test_name, ".reg.hex"}, reg_mem, 0, access_count - 1);
+    if (test_name == "resend" && !test_flags[2]) begin
+      fail("test resend: its vectors do not ask for the handover check");
+    end
     $display("test %s: %0d edges, %0d register accesses, period %0.3f ns", test_name, edge_count, access_count, period_ns);
     loaded = 1'b1;
 
@@ -909,6 +1180,10 @@
       s_grant_data = grant_data;
       s_hdr_ready = hdr_ready;
       s_hqm_ready = hqm_ready;
+      s_arr_valid = probe_arr_valid;
+      s_drop_valid = probe_drop_valid;
+      s_arr_raise = probe_arr_raise;
+      for (int k = 0; k < 4; k++) s_arr_slot[k] = probe_arr_slot[k];
 
       // after the vectors: idle pins, resets as they were, until the register accesses end
       if (edge_index < edge_count) begin
@@ -948,6 +1223,18 @@
       if (latency_count == 0) fail("no grant measured for the latency figure");
       $display("FIGURE grant_latency_cycles %0d", latency_max);
     end
+    if (test_flags[2]) begin
+      if (handover_count == 0) fail("no revocation timed by the rule");
+      $display("- %0d revocations timed by the rule", handover_count);
+      $display("- %0d grants to handed-over messages, at most %0d cycles after the header they answer", progress_grants, progress_worst);
+    end
+    if (RAISE_PROBED) begin
+      if (arr_checked == 0) fail("no arrival flag checked");
+      $display("- %0d arrival flags checked, %0d of them raised, %0d not judged under a WINDOW change",
+               arr_checked, arr_raised, arr_unknown);
+    end else begin
+      $display("- arrival events not checked: the bench was built without the probe");
+    end
     $display("test %s: %0d edges run", test_name, edge_index);
     $display("BENCH PASS");
     $finish;
