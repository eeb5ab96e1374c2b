diff -Naur a/rtl/occ_bank.sv b/rtl/occ_bank.sv
--- a/rtl/occ_bank.sv	2026-12-27 20:27:08.139015301 +0000
+++ b/rtl/occ_bank.sv	2026-12-27 20:27:08.142497334 +0000
@@ -48,6 +48,7 @@
   output logic [occ_pkg::LSLOT_W-1:0]      arr_slot,
   output logic [occ_pkg::SENDER_W-1:0]     arr_sender,
   output logic [occ_pkg::BYTES_W-1:0]      arr_end,
+  output logic                             arr_raise,
   output logic                             cls_valid,
   output logic [occ_pkg::LSLOT_W-1:0]      cls_slot,
   output logic                             drop_valid
@@ -117,6 +118,7 @@
   logic [BYTES_W-1:0]  s3_remaining;
   logic [BYTES_W-1:0]  s3_granted;
   logic                s3_complete;
+  logic                s3_raise;
   logic                s3_revoked;
   logic                s3_hqm_close;
   logic [LSLOT_W-1:0]  s3_hqm_slot;
@@ -181,6 +183,7 @@
   logic [BYTES_W-1:0]  remaining_before;
   logic                full_before;
   logic                reaches_end;
+  logic                raise_now;
   logic [BYTES_W-1:0]  granted_stored;
   logic [BYTES_W-1:0]  granted_window;
   logic [BYTES_W-1:0]  stored_window;
@@ -442,6 +445,12 @@
   assign keep_received = s2_refill | reaches_end;
   assign end_reaches_length = s2_hdr_end >= message_length;
 
+  // Silence-timer revision: the header raises the message's received bytes
+  // when it reads, its end is above the bytes before it (forwarding
+  // included) and the message is not yet complete. The flag goes out with
+  // the arrival event, so the scheduler needs no copy of the bytes.
+  assign raise_now = ~keep_received & ~full_before;
+
   always_comb begin
     if (keep_received) begin
       received_new = received_before;
@@ -490,6 +499,7 @@
     s3_remaining <= remaining_new;
     s3_granted <= granted_before;
     s3_complete <= complete_new;
+    s3_raise <= raise_now;
     s3_revoked <= sender_revoked;
     s3_hqm_slot <= s2_hqm_slot;
   end
@@ -698,6 +708,7 @@
     arr_slot <= s3_hdr_slot;
     arr_sender <= s3_hdr_sender;
     arr_end <= s3_hdr_end;
+    arr_raise <= s3_raise;
     cls_slot <= s3_hqm_slot;
   end
 
diff -Naur a/rtl/occ_top.sv b/rtl/occ_top.sv
--- a/rtl/occ_top.sv	2026-12-27 20:27:08.155001710 +0000
+++ b/rtl/occ_top.sv	2026-12-27 20:27:08.158380007 +0000
@@ -79,6 +79,7 @@
   logic [LSLOT_W-1:0]   arr_slot [4];
   logic [SENDER_W-1:0]  arr_sender [4];
   logic [BYTES_W-1:0]   arr_end [4];
+  logic [3:0]           arr_raise;
   logic [3:0]           cls_valid;
   logic [LSLOT_W-1:0]   cls_slot [4];
   logic [3:0]           drop_valid;
@@ -253,6 +254,7 @@
     .arr_slot(arr_slot[0]),
     .arr_sender(arr_sender[0]),
     .arr_end(arr_end[0]),
+    .arr_raise(arr_raise[0]),
     .cls_valid(cls_valid[0]),
     .cls_slot(cls_slot[0]),
     .drop_valid(drop_valid[0])
@@ -293,6 +295,7 @@
     .arr_slot(arr_slot[1]),
     .arr_sender(arr_sender[1]),
     .arr_end(arr_end[1]),
+    .arr_raise(arr_raise[1]),
     .cls_valid(cls_valid[1]),
     .cls_slot(cls_slot[1]),
     .drop_valid(drop_valid[1])
@@ -333,6 +336,7 @@
     .arr_slot(arr_slot[2]),
     .arr_sender(arr_sender[2]),
     .arr_end(arr_end[2]),
+    .arr_raise(arr_raise[2]),
     .cls_valid(cls_valid[2]),
     .cls_slot(cls_slot[2]),
     .drop_valid(drop_valid[2])
@@ -373,6 +377,7 @@
     .arr_slot(arr_slot[3]),
     .arr_sender(arr_sender[3]),
     .arr_end(arr_end[3]),
+    .arr_raise(arr_raise[3]),
     .cls_valid(cls_valid[3]),
     .cls_slot(cls_slot[3]),
     .drop_valid(drop_valid[3])
@@ -399,6 +404,7 @@
     .bank0_arr_slot(arr_slot[0]),
     .bank0_arr_sender(arr_sender[0]),
     .bank0_arr_end(arr_end[0]),
+    .bank0_arr_raise(arr_raise[0]),
     .bank0_cls_valid(cls_valid[0]),
     .bank0_cls_slot(cls_slot[0]),
     .bank1_head_valid(head_valid[1]),
@@ -412,6 +418,7 @@
     .bank1_arr_slot(arr_slot[1]),
     .bank1_arr_sender(arr_sender[1]),
     .bank1_arr_end(arr_end[1]),
+    .bank1_arr_raise(arr_raise[1]),
     .bank1_cls_valid(cls_valid[1]),
     .bank1_cls_slot(cls_slot[1]),
     .bank2_head_valid(head_valid[2]),
@@ -425,6 +432,7 @@
     .bank2_arr_slot(arr_slot[2]),
     .bank2_arr_sender(arr_sender[2]),
     .bank2_arr_end(arr_end[2]),
+    .bank2_arr_raise(arr_raise[2]),
     .bank2_cls_valid(cls_valid[2]),
     .bank2_cls_slot(cls_slot[2]),
     .bank3_head_valid(head_valid[3]),
@@ -438,6 +446,7 @@
     .bank3_arr_slot(arr_slot[3]),
     .bank3_arr_sender(arr_sender[3]),
     .bank3_arr_end(arr_end[3]),
+    .bank3_arr_raise(arr_raise[3]),
     .bank3_cls_valid(cls_valid[3]),
     .bank3_cls_slot(cls_slot[3]),
     .in_valid(hdr_accepted),
