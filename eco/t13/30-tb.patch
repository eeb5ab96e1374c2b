diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv	2026-12-27 01:10:18.981792114 +0000
+++ b/tb/occ_tb.sv	2026-12-27 01:10:19.008355265 +0000
@@ -118,6 +118,7 @@
   logic [159:0] in_mem [0:MAX_EDGES-1];
   logic [79:0]  exp_mem [0:MAX_EDGES-1];
   logic [191:0] reg_mem [0:MAX_ACCESSES-1];
+  logic [159:0] alt_mem [0:MAX_EDGES-1];
 
   string test_name;
   string cases_dir;
@@ -265,6 +266,15 @@
   int     latency_max = 0;
   int     latency_count = 0;
 
+  // A TIMEOUT write under traffic reaches the scheduler's copy at an edge that the vectors know to one
+  // edge either way. Where the timings differ, the outputs must follow one of the three, and the same one
+  // through the whole stretch.
+  int timing_fit = 7;
+  bit timing_stretch = 1'b0;
+  int timing_stretches = 0;
+  int timing_start = 0;
+  realtime clk_rise [2];
+
   // failure report
   task automatic fail(input string text);
     if (!failed) begin
@@ -940,6 +950,48 @@
     end
   endtask
 
+  function automatic bit outputs_match(input logic [79:0] line);
+    return s_grant_valid === line[64] && s_grant_data === line[63:0] && s_hdr_ready === line[65] &&
+           s_hqm_ready === line[66];
+  endfunction
+
+  function automatic string timing_names(input int fit);
+    string names;
+    names = "";
+    if (fit[0]) names = {names, " early"};
+    if (fit[1]) names = {names, " nominal"};
+    if (fit[2]) names = {names, " late"};
+    return names;
+  endfunction
+
+  // The vectors time those writes for one clk period, so a run at another one fails before the first write.
+  task automatic check_clk_period();
+    int period_ps;
+    int first_ps;
+    period_ps = int'((clk_rise[1] - clk_rise[0]) * 1000.0);
+    first_ps = int'(clk_rise[0] * 1000.0);
+    if (period_ps != int'(meta_mem[5]) || 2 * first_ps != period_ps) begin
+      fail($sformatf("test %s: its TIMEOUT writes are timed for a clk period of %0d ps, and clk runs at %0d ps from %0d ps",
+                     test_name, meta_mem[5], period_ps, first_ps));
+    end
+  endtask
+
+  task automatic timing_compare(input int i, input logic [79:0] expected);
+    int fit;
+    fit = {29'b0, outputs_match(alt_mem[i][79:0]), outputs_match(expected), outputs_match(alt_mem[i][159:80])};
+    if (!timing_stretch) begin
+      timing_fit = 7;
+      timing_start = i;
+      timing_stretches++;
+    end
+    if ((timing_fit & fit) == 0) begin
+      fail($sformatf("cycle %0d: outputs %b %h fit none of the timings%s of the TIMEOUT write near cycle %0d (nominal %b %h, early %b %h, late %b %h)",
+                     i, s_grant_valid, s_grant_data, timing_names(timing_fit), timing_start, expected[64], expected[63:0],
+                     alt_mem[i][144], alt_mem[i][143:80], alt_mem[i][64], alt_mem[i][63:0]));
+    end
+    timing_fit &= fit;
+  endtask
+
   // Everything judged at clk edge i; the outputs were sampled just before it.
   task automatic edge_step(input int i, input logic [159:0] vector, input bit compare, input logic [79:0] expected);
     bit zone;
@@ -979,7 +1031,14 @@
     end
 
     // expected vectors
-    if (compare && expected[67]) begin
+    if (compare && test_flags[3] && alt_mem[i][147] === 1'b1) begin
+      if (expected[67]) timing_compare(i, expected);
+      timing_stretch = 1'b1;
+    end else if (compare && expected[67]) begin
+      if (timing_stretch) begin
+        $display("- TIMEOUT write near cycle %0d: outputs follow the%s timing", timing_start, timing_names(timing_fit));
+        timing_stretch = 1'b0;
+      end
       if (s_grant_valid !== expected[64]) begin
         fail($sformatf("cycle %0d: field grant_valid expected %b, seen %b", i, expected[64], s_grant_valid));
       end
@@ -1058,6 +1117,11 @@
     end
   end
 
+  initial begin
+    @(posedge clk) clk_rise[0] = $realtime;
+    @(posedge clk) clk_rise[1] = $realtime;
+  end
+
   // vectors and the clk side
   initial begin : replay
     logic [159:0] vector;
@@ -1110,6 +1174,10 @@
     $readmemh({cases_dir, "/", test_name, ".in.hex"}, in_mem, 0, edge_count - 1);
     $readmemh({cases_dir, "/", test_name, ".exp.hex"}, exp_mem, 0, edge_count - 1);
     if (access_count > 0) $readmemh({cases_dir, "/", test_name, ".reg.hex"}, reg_mem, 0, access_count - 1);
+    if (test_flags[3]) $readmemh({cases_dir, "/", test_name, ".alt.hex"}, alt_mem, 0, edge_count - 1);
+    if ((test_name == "timeout_write" || test_name == "timeout_write_900") && !test_flags[3]) begin
+      fail($sformatf("test %s: its vectors give no timings of the TIMEOUT writes", test_name));
+    end
     if (test_name == "resend" && !test_flags[2]) begin
       fail("test resend: its vectors do not ask for the handover check");
     end
@@ -1151,6 +1219,7 @@
         reg_shift_posted++;
       end
 
+      if (edge_index == 2 && test_flags[3]) check_clk_period();
       edge_step(edge_index, vector, edge_index < edge_count, expected);
       edge_index++;
     end
@@ -1167,6 +1236,11 @@
       if (latency_count == 0) fail("no grant measured for the latency figure");
       $display("FIGURE grant_latency_cycles %0d", latency_max);
     end
+    if (test_flags[3]) begin
+      if (timing_stretches == 0) fail("no TIMEOUT write timed");
+      if (timing_stretch) $display("- TIMEOUT write near cycle %0d: outputs follow the%s timing", timing_start, timing_names(timing_fit));
+      $display("- %0d TIMEOUT writes timed", timing_stretches);
+    end
     if (test_flags[2]) begin
       if (handover_count == 0) fail("no revocation timed by the rule");
       $display("- %0d revocations timed by the rule", handover_count);
