diff -Naur a/rtl/occ_sched.sv b/rtl/occ_sched.sv
--- a/rtl/occ_sched.sv	2026-12-27 02:30:50.825556869 +0000
+++ b/rtl/occ_sched.sv	2026-12-27 02:37:40.348159350 +0000
@@ -118,6 +118,38 @@
     end
   end
 
+  // TIMEOUT write
+  // The count has no reset because it only matters for entries marked stale
+  // by a change, and a change loads it first.
+  logic               timeout_change;
+  logic [BYTES_W-1:0] change_count;
+  logic               change_due;
+
+  assign timeout_change = cfg_timeout != timeout;
+
+  always_ff @(posedge clk) begin
+    if (timeout_change) begin
+      change_count <= cfg_timeout;
+    end
+    else begin
+      change_count <= change_count - 1'b1;
+    end
+  end
+
+  // Registered from the count's next value, so that the stale entries' due
+  // term comes straight from a flop.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      change_due <= 1'b0;
+    end
+    else if (timeout_change) begin
+      change_due <= cfg_timeout == BYTES_W'(1);
+    end
+    else begin
+      change_due <= (|timeout) & (change_count == BYTES_W'(2));
+    end
+  end
+
   // heads of the four banks, slot j from bank j / 4
   logic [15:0]                       head_valid;
   logic [15:0][LSLOT_W-1:0]          head_slot;
@@ -318,6 +350,8 @@
     .clk(clk),
     .rst(rst),
     .cfg_timeout(timeout),
+    .timeout_change(timeout_change),
+    .change_due(change_due),
     .arrival_valid(arrival_valid),
     .arrival_slot(arrival_slot),
     .arrival_sender(arrival_sender),
diff -Naur a/rtl/occ_sched_table.sv b/rtl/occ_sched_table.sv
--- a/rtl/occ_sched_table.sv	2026-12-27 02:30:50.825627044 +0000
+++ b/rtl/occ_sched_table.sv	2026-12-27 02:30:56.172616944 +0000
@@ -11,6 +11,8 @@
   input  logic                              clk,
   input  logic                              rst,
   input  logic [BYTES_W-1:0]                cfg_timeout,
+  input  logic                              timeout_change,
+  input  logic                              change_due,
   input  logic                              arrival_valid,
   input  logic [SLOT_W-1:0]                 arrival_slot,
   input  logic [SENDER_W-1:0]               arrival_sender,
@@ -67,6 +69,7 @@
   logic [ENTRIES-1:0][BYTES_W-1:0]    entry_granted;
   logic [ENTRIES-1:0][BYTES_W-1:0]    entry_timer;
   logic [ENTRIES-1:0]                 entry_expiring;
+  logic [ENTRIES-1:0]                 entry_stale;
 
   // revoked senders
   logic [511:0] revoked;
@@ -173,13 +176,35 @@
     assign timer_hit[e] = timeout_on & follows(entry_timer[e], cfg_timeout);
   end
 
+  // A TIMEOUT write marks every entry held at that edge as stale, and a stale
+  // entry falls due once TIMEOUT cycles have passed since the write, which
+  // catches a timer already beyond the new value. Nothing falls due in the
+  // cycle of the change, so due and waiting entries wait again under the new
+  // value and a write of 0 stops them. The change masks due_valid and the
+  // expiring bits rather than each entry's due term, and only valid entries
+  // turn stale, so that the fix meets the existing logic at few nets.
+  logic [ENTRIES-1:0] timer_due;
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_timer_due
+    assign timer_due[e] = entry_expiring[e] | timer_hit[e] | (entry_stale[e] & change_due);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entry_stale <= '0;
+    end
+    else begin
+      entry_stale <= entry_valid & ~arrival_hit & (entry_stale | {ENTRIES{timeout_change}});
+    end
+  end
+
   // entries due at the next edge, the first three by position
   logic [ENTRIES-1:0]       due_next;
   logic [2:0][ENTRIES-1:0]  due_pick;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_due_next
     assign due_next[e] = entry_valid[e] & ~close_hit[e] & ~arrival_hit[e] & ~revoke_hit[e]
-                       & (entry_expiring[e] | timer_hit[e]);
+                       & timer_due[e];
   end
 
   always_comb begin
@@ -200,7 +225,7 @@
     end
     else begin
       for (int k = 0; k < 3; k++) begin
-        due_valid[k] <= |due_pick[k];
+        due_valid[k] <= |due_pick[k] & ~timeout_change;
       end
     end
   end
@@ -244,9 +269,11 @@
             entry_expiring[e] <= 1'b0;
             entry_timer[e] <= '0;
           end
-          else if (~entry_expiring[e]) begin
-            entry_expiring[e] <= timer_hit[e];
-            entry_timer[e] <= timer_next[e];
+          else begin
+            entry_expiring[e] <= ~timeout_change & timer_due[e];
+            if (~entry_expiring[e]) begin
+              entry_timer[e] <= timer_next[e];
+            end
           end
         end
       end
