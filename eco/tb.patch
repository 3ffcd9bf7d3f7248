diff -ru a/tb/kakamega_ifp_tb.sv b/tb/kakamega_ifp_tb.sv
--- a/tb/kakamega_ifp_tb.sv
+++ b/tb/kakamega_ifp_tb.sv
@@ -8,6 +8,9 @@
   localparam real    PS = 1ps;
   localparam longint WATCHDOG_MARGIN_PS = 1_000_000;
   localparam longint MARCH_CYCLES = 10240;
+  localparam int     STATUS_WORDS = 14;
+  // ECO 1: the bench runs from the project's root on the patched copy of the sources
+  localparam string  CASES = "build/eco1/src/tests/cases/";
 
   // Pins. Every bench variable is given its start value where it is declared,
   // because gate simulation randomizes the ones that are not.
@@ -88,6 +91,24 @@
   logic        pins_pass[$];
   logic        pins_fail[$];
 
+  // Polled status packets: the positions where one may appear, and a template per stretch
+  // (value under a mask, a range, and whether the word may only rise from one packet to the next)
+  int          poll_at[int];
+  logic [15:0] poll_value[$];
+  logic [15:0] poll_mask[$];
+  logic [15:0] poll_low[$];
+  logic [15:0] poll_high[$];
+  bit          poll_rising[$];
+  logic [15:0] poll_previous[$];
+  int          poll_seen[$];
+  int          poll_region = -1;
+  int          poll_index = 0;
+  int          poll_return[$];
+  logic [15:0] poll_words[STATUS_WORDS];
+
+  // Packets that a reset may cut: from each position inside one, the position after it
+  int          cut_end_at[int];
+
   // Throughput figure
   bit     figure_wanted;
   longint figure_cycles;
@@ -293,6 +314,11 @@
     longint fail_level;
     int     line_number = 0;
     int     block_start = -1;
+    int     poll_start = -1;
+    int     cut_start = -1;
+    longint low;
+    longint high;
+    longint rising;
     int     count;
 
     file = $fopen(path, "r");
@@ -333,6 +359,50 @@
           if (index == block_start || expected_last[index - 1])
             expected_skip[index] = expected_data.size();
         block_start = -1;
+      end else if (keyword == "poll_begin" && token_count(line) == 1) begin
+        if (poll_start >= 0 || (expected_last.size() > 0 && !expected_last[$])) begin
+          fail($sformatf("%s:%0d: poll_begin within a stretch or a packet", path, line_number));
+          return;
+        end
+        poll_start = expected_data.size();
+        poll_seen.push_back(0);
+      end else if (keyword == "pt") begin
+        count = $sscanf(line, "%s %h %h %h %h %d", keyword, data, last, low, high, rising);
+        if (count != 6 || token_count(line) != 6 || poll_start < 0 || poll_value.size() >= STATUS_WORDS * poll_seen.size()) begin
+          fail($sformatf("%s:%0d: bad template word: %s", path, line_number, line));
+          return;
+        end
+        poll_value.push_back(16'(data));
+        poll_mask.push_back(16'(last));
+        poll_low.push_back(16'(low));
+        poll_high.push_back(16'(high));
+        poll_rising.push_back(rising != 0);
+        poll_previous.push_back(16'(low));
+      end else if (keyword == "poll_end" && token_count(line) == 1) begin
+        if (poll_start < 0 || poll_value.size() != STATUS_WORDS * poll_seen.size() ||
+            (expected_data.size() > poll_start && !expected_last[$])) begin
+          fail($sformatf("%s:%0d: poll_end without poll_begin and template, or within a packet", path, line_number));
+          return;
+        end
+        // every packet boundary of the stretch, both ends included
+        for (int index = poll_start; index <= expected_data.size(); index++)
+          if (index == poll_start || expected_last[index - 1])
+            poll_at[index] = poll_seen.size() - 1;
+        poll_start = -1;
+      end else if (keyword == "cut_begin" && token_count(line) == 1) begin
+        if (cut_start >= 0 || (expected_last.size() > 0 && !expected_last[$])) begin
+          fail($sformatf("%s:%0d: cut_begin within a packet", path, line_number));
+          return;
+        end
+        cut_start = expected_data.size();
+      end else if (keyword == "cut_end" && token_count(line) == 1) begin
+        if (cut_start < 0 || expected_data.size() == cut_start || !expected_last[$]) begin
+          fail($sformatf("%s:%0d: cut_end without cut_begin or within a packet", path, line_number));
+          return;
+        end
+        for (int index = cut_start; index < expected_data.size(); index++)
+          cut_end_at[index] = expected_data.size();
+        cut_start = -1;
       end else if (keyword == "pins") begin
         count = $sscanf(line, "%s %d %d %d", keyword, time_ps, pass_level, fail_level);
         if (count != 4 || token_count(line) != 4 || pass_level < 0 || pass_level > 1 || fail_level < 0 || fail_level > 1 ||
@@ -358,8 +428,8 @@
     end
     $fclose(file);
 
-    if (block_start >= 0)
-      fail($sformatf("%s: opt_begin without opt_end", path));
+    if (block_start >= 0 || poll_start >= 0 || cut_start >= 0)
+      fail($sformatf("%s: opt_begin, poll_begin or cut_begin without its end", path));
   endtask
 
   // Work out the throughput figure from the fringe edges between the markers
@@ -403,15 +473,15 @@
     figure_cycles = edge_after(last_ps) - edge_after(first_ps);
 
     // Require the closing status packet to show no dropped crossing or sweep
-    if (total < 8 || expected_data[total - 8] != 16'h2000 || !expected_last[total - 1] ||
-        expected_data[total - 7] != 0 || expected_data[total - 6] != 0 ||
-        expected_skip[total - 8] >= 0) begin
+    if (total < STATUS_WORDS || expected_data[total - STATUS_WORDS] != 16'h2001 || !expected_last[total - 1] ||
+        expected_data[total - STATUS_WORDS + 1] != 0 || expected_data[total - STATUS_WORDS + 2] != 0 ||
+        expected_skip[total - STATUS_WORDS] >= 0) begin
       fail("the measured case does not end with a status packet showing no dropped sweep or crossing");
       return;
     end
-    for (int index = total - 8; index < total - 1; index++)
+    for (int index = total - STATUS_WORDS; index < total - 1; index++)
       if (expected_last[index])
-        fail("the closing status packet is not 8 words long");
+        fail($sformatf("the closing status packet is not %0d words long", STATUS_WORDS));
   endtask
 
   // Number of the first clk rising edge after a pad event
@@ -445,20 +515,75 @@
     return $sformatf("%s of %0d", text, expected_data.size());
   endfunction
 
+  // A word of a polled status packet against its stretch's template; empty when it does not fit
+  function automatic string polled_mismatch(logic [15:0] data, logic last);
+    int word = STATUS_WORDS * poll_region + poll_index;
+    if ((data & poll_mask[word]) != (poll_value[word] & poll_mask[word]) || data < poll_low[word] || data > poll_high[word] ||
+        (poll_rising[word] && data < poll_previous[word]) || last != (poll_index == STATUS_WORDS - 1))
+      return $sformatf("word %0d of a polled status packet: %h under mask %h, %h to %h%s, last %b",
+                       poll_index, poll_value[word], poll_mask[word], poll_low[word], poll_high[word],
+                       poll_rising[word] ? $sformatf(", at least %h", poll_previous[word]) : "", poll_index == STATUS_WORDS - 1);
+    return "";
+  endfunction
+
+  // The received words follow the expected list (candidates) or, from a boundary of a polled stretch,
+  // a polled status packet (poll_return holds the positions to go back to after it); both are followed
+  // while both fit
   task automatic accept_word(logic [15:0] data, logic last);
     int next[$];
+    int polled[$];
+    string polled_text = "";
 
     foreach (candidates[index])
       if (candidates[index] < expected_data.size() &&
           expected_data[candidates[index]] == data && expected_last[candidates[index]] == last)
         add_candidate(next, candidates[index] + 1);
 
-    if (next.size() == 0) begin
-      if (candidates.size() == 1 && candidates[0] >= expected_data.size())
+    // a polled status packet under way
+    if (poll_region >= 0) begin
+      polled_text = polled_mismatch(data, last);
+      if (polled_text == "") begin
+        poll_words[poll_index] = data;
+        poll_index++;
+        if (last) begin
+          for (int index = 0; index < STATUS_WORDS; index++)
+            poll_previous[STATUS_WORDS * poll_region + index] = poll_words[index];
+          poll_seen[poll_region]++;
+          foreach (poll_return[index])
+            add_candidate(next, poll_return[index]);
+          poll_return.delete();
+          poll_region = -1;
+        end
+      end else begin
+        poll_return.delete();
+        poll_region = -1;
+      end
+    end else if (packet_words == 0) begin
+      // or one that starts here
+      foreach (candidates[index])
+        if (poll_at.exists(candidates[index]))
+          polled.push_back(candidates[index]);
+      if (polled.size() > 0) begin
+        poll_region = poll_at[polled[0]];
+        poll_index = 0;
+        polled_text = polled_mismatch(data, last);
+        if (polled_text == "") begin
+          poll_words[0] = data;
+          poll_index = 1;
+          poll_return = polled;
+        end else begin
+          poll_region = -1;
+        end
+      end
+    end
+
+    if (next.size() == 0 && poll_region < 0) begin
+      if (candidates.size() == 1 && candidates[0] >= expected_data.size() && polled_text == "")
         fail($sformatf("extra word %h last %b after all %0d expected words", data, last, expected_data.size()));
       else
-        fail($sformatf("word %0d of packet %0d: out_data %h out_last %b, %s",
-                       packet_words, packets_received, data, last, describe_candidates(candidates)));
+        fail($sformatf("word %0d of packet %0d: out_data %h out_last %b, %s%s%s",
+                       packet_words, packets_received, data, last, describe_candidates(candidates),
+                       polled_text == "" ? "" : ", or ", polled_text));
       return;
     end
     candidates = next;
@@ -590,6 +715,28 @@
 
   // Restart the release count here too, because clk may be stopped for the whole reset
   always @(negedge rst_n) begin
+    int next[$];
+    bit in_cut;
+    next.delete();
+    in_cut = 0;
+    if (judging && !done) begin
+      if (poll_region >= 0)
+        fail("a polled status packet cut by reset");
+      foreach (candidates[index]) begin
+        if (cut_end_at.exists(candidates[index])) begin
+          in_cut = 1;
+          add_candidate(next, cut_end_at[candidates[index]]);
+        end else if (packet_words == 0) begin
+          add_candidate(next, candidates[index]);
+        end
+      end
+      if (next.size() == 0)
+        fail($sformatf("packet %0d cut by reset after %0d words", packets_received, packet_words));
+      else if (in_cut)
+        note($sformatf("reset with a packet that it may cut, after %0d of its words", packet_words));
+      candidates = next;
+      packet_words = 0;
+    end
     reset_edge_seen = 0;
     edges_since_release = 0;
     bist_start_seen = 0;
@@ -656,10 +803,10 @@
     if (done)
       wait (0);
     $display("case %s, clk period %0.3f ns", test_name, period_ns);
-    read_stim({"tests/cases/", test_name, ".stim"});
+    read_stim({CASES, test_name, ".stim"});
     if (done)
       wait (0);
-    read_expected({"tests/cases/", test_name, ".exp"});
+    read_expected({CASES, test_name, ".exp"});
     if (done)
       wait (0);
     if (longint'(period_ns * 1000.0) - clk_period_ps > 1 || clk_period_ps - longint'(period_ns * 1000.0) > 1)
@@ -692,6 +839,11 @@
     wait (pins_checked == pins_time.size());
     if (packet_words != 0)
       fail($sformatf("packet %0d unfinished after %0d words", packets_received, packet_words));
+    foreach (poll_seen[index])
+      if (poll_seen[index] == 0)
+        fail($sformatf("no polled status packet in stretch %0d", index));
+      else
+        note($sformatf("%0d polled status packets matched in stretch %0d", poll_seen[index], index));
     if (figure_wanted && !done)
       $display("FIGURE cycles_per_point %0.3f", real'(figure_cycles) / (4.0 * real'(figure_edges - 1)));
     if (!done) begin
