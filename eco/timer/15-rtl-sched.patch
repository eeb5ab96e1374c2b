diff -Naur a/rtl/occ_sched.sv b/rtl/occ_sched.sv
--- a/rtl/occ_sched.sv	2026-12-26 11:35:25.632679007 +0000
+++ b/rtl/occ_sched.sv	2026-12-26 11:37:41.874511713 +0000
@@ -27,6 +27,7 @@
   input  logic [7:0]              bank0_arr_slot,
   input  logic [8:0]              bank0_arr_sender,
   input  logic [23:0]             bank0_arr_end,
+  input  logic                    bank0_arr_raise,
   input  logic                    bank0_cls_valid,
   input  logic [7:0]              bank0_cls_slot,
   input  logic [3:0]              bank1_head_valid,
@@ -40,6 +41,7 @@
   input  logic [7:0]              bank1_arr_slot,
   input  logic [8:0]              bank1_arr_sender,
   input  logic [23:0]             bank1_arr_end,
+  input  logic                    bank1_arr_raise,
   input  logic                    bank1_cls_valid,
   input  logic [7:0]              bank1_cls_slot,
   input  logic [3:0]              bank2_head_valid,
@@ -53,6 +55,7 @@
   input  logic [7:0]              bank2_arr_slot,
   input  logic [8:0]              bank2_arr_sender,
   input  logic [23:0]             bank2_arr_end,
+  input  logic                    bank2_arr_raise,
   input  logic                    bank2_cls_valid,
   input  logic [7:0]              bank2_cls_slot,
   input  logic [3:0]              bank3_head_valid,
@@ -66,6 +69,7 @@
   input  logic [7:0]              bank3_arr_slot,
   input  logic [8:0]              bank3_arr_sender,
   input  logic [23:0]             bank3_arr_end,
+  input  logic                    bank3_arr_raise,
   input  logic                    bank3_cls_valid,
   input  logic [7:0]              bank3_cls_slot,
   input  logic                    in_valid,
@@ -146,6 +150,7 @@
   logic [SLOT_W-1:0]        arrival_slot;
   logic [SENDER_W-1:0]      arrival_sender;
   logic [BYTES_W-1:0]       arrival_end;
+  logic                     arrival_raise;
   logic                     close_valid;
   logic [SLOT_W-1:0]        close_slot;
 
@@ -172,6 +177,11 @@
                      | ({24{bank2_arr_valid}} & bank2_arr_end)
                      | ({24{bank3_arr_valid}} & bank3_arr_end);
 
+  assign arrival_raise = (bank0_arr_valid & bank0_arr_raise)
+                       | (bank1_arr_valid & bank1_arr_raise)
+                       | (bank2_arr_valid & bank2_arr_raise)
+                       | (bank3_arr_valid & bank3_arr_raise);
+
   assign close_valid = |close_bank;
 
   assign close_slot[9:8] = {close_bank[3] | close_bank[2], close_bank[3] | close_bank[1]};
@@ -202,6 +212,7 @@
   logic [BYTES_W-1:0]                pick_offset;
   logic                              pick_reached;
   logic                              pick_leaves;
+  logic                              pick_gone;
   logic                              pick_valid;
   logic [SLOT_W-1:0]                 pick_slot_q;
   logic                              pick_gen_q;
@@ -215,6 +226,7 @@
   // table
   logic                              revoke_valid;
   logic [SENDER_W-1:0]               revoke_sender;
+  logic                              lift_allowed;
   logic                              lift_last;
   logic [SENDER_W-1:0]               lift_last_sender;
   logic [15:0]                       slot_outstanding;
@@ -241,7 +253,7 @@
     .due_sender(due_sender),
     .revoke_valid(revoke_valid),
     .revoke_sender(revoke_sender),
-    .arrival_valid(arrival_valid),
+    .lift_allowed(lift_allowed),
     .arrival_sender(arrival_sender),
     .lift_valid(lift_last),
     .lift_sender(lift_last_sender),
@@ -292,6 +304,7 @@
     .pick_offset(pick_offset),
     .pick_reached(pick_reached),
     .pick_leaves(pick_leaves),
+    .pick_gone(pick_gone),
     .grant_valid(pick_valid),
     .grant_slot(pick_slot_q),
     .grant_gen(pick_gen_q),
@@ -314,9 +327,11 @@
     .arrival_slot(arrival_slot),
     .arrival_sender(arrival_sender),
     .arrival_end(arrival_end),
+    .arrival_raise(arrival_raise),
     .close_valid(close_valid),
     .close_slot(close_slot),
     .arrival_bank(arrival_bank),
+    .arrival_bank_raise({bank3_arr_raise, bank2_arr_raise, bank1_arr_raise, bank0_arr_raise}),
     .arrival_local({bank3_arr_slot, bank2_arr_slot, bank1_arr_slot, bank0_arr_slot}),
     .close_bank(close_bank),
     .close_local({bank3_cls_slot, bank2_cls_slot, bank1_cls_slot, bank0_cls_slot}),
@@ -331,10 +346,12 @@
     .pick_offset(pick_offset),
     .pick_reached(pick_reached),
     .pick_leaves(pick_leaves),
+    .pick_gone(pick_gone),
     .revoke_take(revoke_take),
     .due_sender(due_sender),
     .revoke_valid(revoke_valid),
     .revoke_sender(revoke_sender),
+    .lift_allowed(lift_allowed),
     .lift_valid(lift_last),
     .lift_sender(lift_last_sender),
     .pin_revoke_valid(rv_valid),
diff -Naur a/rtl/occ_sched_pick.sv b/rtl/occ_sched_pick.sv
--- a/rtl/occ_sched_pick.sv	2026-12-26 11:35:25.632745672 +0000
+++ b/rtl/occ_sched_pick.sv	2026-12-26 11:35:36.821219421 +0000
@@ -40,6 +40,7 @@
   output logic [BYTES_W-1:0]                pick_offset,
   output logic                              pick_reached,
   output logic                              pick_leaves,
+  output logic                              pick_gone,
   output logic                              grant_valid,
   output logic [SLOT_W-1:0]                 grant_slot,
   output logic                              grant_gen,
@@ -76,6 +77,7 @@
   logic [15:0] arrival;
   logic [15:0] reached;
   logic [15:0] leaves;
+  logic [15:0] gone;
   logic        room_new;
   logic        room_outstanding;
   logic        credit_ok;
@@ -120,7 +122,9 @@
 
     assign revoked = |(revoke_take & due_match);
 
-    assign leaves[j] = closed | reached[j] | slot_no_window[j] | revoked;
+    assign gone[j] = closed | reached[j] | slot_no_window[j];
+
+    assign leaves[j] = gone[j] | revoked;
   end
 
   // find first by position
@@ -148,6 +152,7 @@
     pick_outstanding = 1'b0;
     pick_reached = 1'b0;
     pick_leaves = 1'b0;
+    pick_gone = 1'b0;
     for (int j = 0; j < 16; j++) begin
       bank = bank | ({2{pick_win[j]}} & 2'(j / 4));
       local_slot = local_slot | ({LSLOT_W{pick_win[j]}} & slot_local[j]);
@@ -159,6 +164,7 @@
       pick_outstanding = pick_outstanding | (pick_win[j] & slot_outstanding[j]);
       pick_reached = pick_reached | (pick_win[j] & reached[j]);
       pick_leaves = pick_leaves | (pick_win[j] & leaves[j]);
+      pick_gone = pick_gone | (pick_win[j] & gone[j]);
     end
   end
 
diff -Naur a/rtl/occ_sched_slots.sv b/rtl/occ_sched_slots.sv
--- a/rtl/occ_sched_slots.sv	2026-12-26 11:35:25.632804031 +0000
+++ b/rtl/occ_sched_slots.sv	2026-12-26 11:37:41.873974237 +0000
@@ -26,7 +26,7 @@
   input  logic [2:0][SENDER_W-1:0]          due_sender,
   input  logic                              revoke_valid,
   input  logic [SENDER_W-1:0]               revoke_sender,
-  input  logic                              arrival_valid,
+  input  logic                              lift_allowed,
   input  logic [SENDER_W-1:0]               arrival_sender,
   input  logic                              lift_valid,
   input  logic [SENDER_W-1:0]               lift_sender,
@@ -68,15 +68,15 @@
     revoke_old_sender <= revoke_sender;
   end
 
-  // A header from a revoked sender lifts it at this edge. The revokes of the
-  // last two edges are still in the set, so a lift of their sender is a
-  // match on the arrival's sender.
+  // The table decides whether a header may lift its sender at this edge. The
+  // revokes of the last two edges are still in the set, so a lift of their
+  // sender is a match on the arrival's sender.
   logic lift_after_newer;
   logic lift_after_older;
 
-  assign lift_after_newer = arrival_valid & (arrival_sender == revoke_sender);
+  assign lift_after_newer = lift_allowed & (arrival_sender == revoke_sender);
 
-  assign lift_after_older = (arrival_valid & (arrival_sender == revoke_old_sender))
+  assign lift_after_older = (lift_allowed & (arrival_sender == revoke_old_sender))
                           | (lift_valid & (lift_sender == revoke_old_sender));
 
   // per slot load
diff -Naur a/rtl/occ_sched_table.sv b/rtl/occ_sched_table.sv
--- a/rtl/occ_sched_table.sv	2026-12-26 11:35:25.632859645 +0000
+++ b/rtl/occ_sched_table.sv	2026-12-26 11:47:35.215259266 +0000
@@ -4,7 +4,10 @@
 // and silence timer. At each edge the pick enters or updates its message, and
 // arrivals, closes, completion and timers follow in that order. An entry only
 // stays while its received bytes are below its granted bytes, so completion is
-// an arrival whose end reaches them, and received bytes are not stored.
+// an arrival whose end reaches them, and received bytes are not stored. Only
+// an arrival whose bank flags that it raised the received bytes restarts the
+// timer. A revoked sender's entries stay in place as revoked entries, and
+// while it holds any, only a raising arrival to one of them lifts it.
 module occ_sched_table
   import occ_pkg::*;
 (
@@ -15,9 +18,11 @@
   input  logic [SLOT_W-1:0]                 arrival_slot,
   input  logic [SENDER_W-1:0]               arrival_sender,
   input  logic [BYTES_W-1:0]                arrival_end,
+  input  logic                              arrival_raise,
   input  logic                              close_valid,
   input  logic [SLOT_W-1:0]                 close_slot,
   input  logic [3:0]                        arrival_bank,
+  input  logic [3:0]                        arrival_bank_raise,
   input  logic [3:0][LSLOT_W-1:0]           arrival_local,
   input  logic [3:0]                        close_bank,
   input  logic [3:0][LSLOT_W-1:0]           close_local,
@@ -32,10 +37,12 @@
   input  logic [BYTES_W-1:0]                pick_offset,
   input  logic                              pick_reached,
   input  logic                              pick_leaves,
+  input  logic                              pick_gone,
   output logic [2:0]                        revoke_take,
   output logic [2:0][SENDER_W-1:0]          due_sender,
   output logic                              revoke_valid,
   output logic [SENDER_W-1:0]               revoke_sender,
+  output logic                              lift_allowed,
   output logic                              lift_valid,
   output logic [SENDER_W-1:0]               lift_sender,
   output logic                              pin_revoke_valid,
@@ -67,6 +74,7 @@
   logic [ENTRIES-1:0][BYTES_W-1:0]    entry_granted;
   logic [ENTRIES-1:0][BYTES_W-1:0]    entry_timer;
   logic [ENTRIES-1:0]                 entry_expiring;
+  logic [ENTRIES-1:0]                 entry_held;
 
   // revoked senders
   logic [511:0] revoked;
@@ -92,16 +100,18 @@
   logic [ENTRIES-1:0] arrival_hit;
   logic [ENTRIES-1:0] close_hit;
   logic [ENTRIES-1:0] reached;
+  logic [ENTRIES-1:0] restart;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_event
     assign arrival_hit[e] = arrival_valid & (entry_slot[e] == arrival_slot);
     assign close_hit[e] = close_valid & (entry_slot[e] == close_slot);
     assign reached[e] = arrival_end >= entry_granted[e];
+    assign restart[e] = arrival_hit[e] & arrival_raise;
   end
 
-  // Entries whose timer is at TIMEOUT expire at this edge unless an arrival
-  // or a close meets them. At most two can be met, so the revoke is the
-  // first of the three registered due entries that no event meets. The
+  // Entries whose timer is at TIMEOUT expire at this edge unless a close or
+  // a raising arrival meets them. At most two can be met, so the revoke is
+  // the first of the three registered due entries that no event meets. The
   // events are taken per bank here, ahead of the merge, to save time.
   logic                          revoke_now;
   logic [SENDER_W-1:0]           revoke_now_sender;
@@ -113,7 +123,7 @@
   for (genvar k = 0; k < 3; k++) begin : g_due
     logic [1:0] bank;
     assign bank = due_slot[k][9:8];
-    assign due_met[k] = (arrival_bank[bank] & (arrival_local[bank] == due_slot[k][7:0]))
+    assign due_met[k] = (arrival_bank[bank] & arrival_bank_raise[bank] & (arrival_local[bank] == due_slot[k][7:0]))
                       | (close_bank[bank] & (close_local[bank] == due_slot[k][7:0]));
   end
 
@@ -142,10 +152,15 @@
   logic [ENTRIES-1:0] update;
   logic [ENTRIES-1:0] insert;
 
+  // A revoked entry is overwritten only when every free position holds one.
   always_comb begin
+    logic [ENTRIES-1:0] clean;
+    logic [ENTRIES-1:0] free;
+    clean = ~entry_valid & ~entry_held;
+    free = |clean ? clean : ~entry_valid;
     first_free = '0;
     for (int e = ENTRIES - 1; e >= 0; e--) begin
-      if (~entry_valid[e]) begin
+      if (free[e]) begin
         first_free = '0;
         first_free[e] = 1'b1;
       end
@@ -178,7 +193,7 @@
   logic [2:0][ENTRIES-1:0]  due_pick;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_due_next
-    assign due_next[e] = entry_valid[e] & ~close_hit[e] & ~arrival_hit[e] & ~revoke_hit[e]
+    assign due_next[e] = entry_valid[e] & ~close_hit[e] & ~restart[e] & ~revoke_hit[e]
                        & (entry_expiring[e] | timer_hit[e]);
   end
 
@@ -218,17 +233,45 @@
     end
   end
 
+  // lift on a header from a revoked sender
+  logic [ENTRIES-1:0] from_sender;
+  logic [ENTRIES-1:0] held_sender;
+  logic               lift_now;
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_lift
+    assign from_sender[e] = entry_sender[e] == arrival_sender;
+    assign held_sender[e] = entry_held[e] & ~close_hit[e] & from_sender[e];
+  end
+
+  // Only a raising header lifts. A close at this edge takes its revoked entry
+  // away before the arrival is judged, as the bank applies the host word
+  // first. A pick that overwrites a revoked entry at this edge does not, so
+  // the pick stays off the lift.
+  assign lift_allowed = arrival_raise & (~|held_sender | |(held_sender & restart));
+
+  assign lift_now = lift_allowed & revoked[arrival_sender];
+
   // valid bits: closes, completion and revocation take entries out
+  logic [ENTRIES-1:0] complete;
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_complete
+    assign complete[e] = arrival_hit[e] & (update[e] ? pick_reached : reached[e]);
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid <= '0;
+      entry_held <= '0;
       entry_expiring <= '0;
       entry_timer <= '0;
     end
     else begin
       for (int e = 0; e < ENTRIES; e++) begin
+        // A message picked at the edge that revokes its sender enters as a
+        // revoked entry, unless it closes or completes at that edge.
         if (insert[e]) begin
           entry_valid[e] <= ~pick_leaves;
+          entry_held[e] <= pick_leaves & ~pick_gone;
           entry_expiring[e] <= 1'b0;
           entry_timer[e] <= '0;
         end
@@ -236,11 +278,13 @@
           if (close_hit[e] | revoke_hit[e]) begin
             entry_valid[e] <= 1'b0;
           end
-          else if (arrival_hit[e] & (update[e] ? pick_reached : reached[e])) begin
+          else if (complete[e]) begin
             entry_valid[e] <= 1'b0;
           end
 
-          if (arrival_hit[e]) begin
+          entry_held[e] <= revoke_hit[e] & ~close_hit[e] & ~complete[e];
+
+          if (restart[e]) begin
             entry_expiring[e] <= 1'b0;
             entry_timer[e] <= '0;
           end
@@ -249,6 +293,9 @@
             entry_timer[e] <= timer_next[e];
           end
         end
+        else if (close_hit[e] | (lift_now & from_sender[e])) begin
+          entry_held[e] <= 1'b0;
+        end
       end
     end
   end
@@ -267,19 +314,25 @@
     end
   end
 
-  // lift on a header from a revoked sender
-  logic lift_now;
+  // Any arrival that may lift clears its sender's bit, which only matters
+  // where it lifts. The late lift decision gates the 32 lines of the upper
+  // sender bits, not the 512 bits.
+  logic [31:0] clear_high;
+  logic [15:0] clear_low;
+
+  assign clear_high = 32'(lift_allowed) << arrival_sender[8:4];
 
-  assign lift_now = arrival_valid & revoked[arrival_sender];
+  assign clear_low = 16'b1 << arrival_sender[3:0];
 
-  // Any arrival clears its sender's bit, which only matters where it lifts.
   always_ff @(posedge clk) begin
     if (rst) begin
       revoked <= '0;
     end
     else begin
-      if (arrival_valid) begin
-        revoked[arrival_sender] <= 1'b0;
+      for (int i = 0; i < 512; i++) begin
+        if (clear_high[i / 16] & clear_low[i % 16]) begin
+          revoked[i] <= 1'b0;
+        end
       end
 
       if (revoke_now) begin
