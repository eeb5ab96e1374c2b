diff -Naur a/rtl/occ_sched.sv b/rtl/occ_sched.sv
--- a/rtl/occ_sched.sv	2026-12-27 20:27:08.186019236 +0000
+++ b/rtl/occ_sched.sv	2026-12-27 20:27:08.189585467 +0000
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
@@ -149,7 +153,11 @@
   logic                     close_valid;
   logic [SLOT_W-1:0]        close_slot;
 
-  assign arrival_bank = {bank3_arr_valid, bank2_arr_valid, bank1_arr_valid, bank0_arr_valid};
+  // An arrival that raises no received bytes counts as none here, so it
+  // neither restarts a timer, saves a due message nor lifts its sender.
+  // The merged fields take the gated valids too.
+  assign arrival_bank = {bank3_arr_valid & bank3_arr_raise, bank2_arr_valid & bank2_arr_raise,
+                         bank1_arr_valid & bank1_arr_raise, bank0_arr_valid & bank0_arr_raise};
 
   assign close_bank = {bank3_cls_valid, bank2_cls_valid, bank1_cls_valid, bank0_cls_valid};
 
@@ -157,20 +165,20 @@
 
   assign arrival_slot[9:8] = {arrival_bank[3] | arrival_bank[2], arrival_bank[3] | arrival_bank[1]};
 
-  assign arrival_slot[7:0] = ({8{bank0_arr_valid}} & bank0_arr_slot)
-                           | ({8{bank1_arr_valid}} & bank1_arr_slot)
-                           | ({8{bank2_arr_valid}} & bank2_arr_slot)
-                           | ({8{bank3_arr_valid}} & bank3_arr_slot);
-
-  assign arrival_sender = ({9{bank0_arr_valid}} & bank0_arr_sender)
-                        | ({9{bank1_arr_valid}} & bank1_arr_sender)
-                        | ({9{bank2_arr_valid}} & bank2_arr_sender)
-                        | ({9{bank3_arr_valid}} & bank3_arr_sender);
-
-  assign arrival_end = ({24{bank0_arr_valid}} & bank0_arr_end)
-                     | ({24{bank1_arr_valid}} & bank1_arr_end)
-                     | ({24{bank2_arr_valid}} & bank2_arr_end)
-                     | ({24{bank3_arr_valid}} & bank3_arr_end);
+  assign arrival_slot[7:0] = ({8{arrival_bank[0]}} & bank0_arr_slot)
+                           | ({8{arrival_bank[1]}} & bank1_arr_slot)
+                           | ({8{arrival_bank[2]}} & bank2_arr_slot)
+                           | ({8{arrival_bank[3]}} & bank3_arr_slot);
+
+  assign arrival_sender = ({9{arrival_bank[0]}} & bank0_arr_sender)
+                        | ({9{arrival_bank[1]}} & bank1_arr_sender)
+                        | ({9{arrival_bank[2]}} & bank2_arr_sender)
+                        | ({9{arrival_bank[3]}} & bank3_arr_sender);
+
+  assign arrival_end = ({24{arrival_bank[0]}} & bank0_arr_end)
+                     | ({24{arrival_bank[1]}} & bank1_arr_end)
+                     | ({24{arrival_bank[2]}} & bank2_arr_end)
+                     | ({24{arrival_bank[3]}} & bank3_arr_end);
 
   assign close_valid = |close_bank;
 
