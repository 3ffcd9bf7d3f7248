diff -ru a/rtl/ifp_core.sv b/rtl/ifp_core.sv
--- a/rtl/ifp_core.sv
+++ b/rtl/ifp_core.sv
@@ -56,7 +56,7 @@
   logic        bist_busy;
   logic        bist_done;
   logic        fft_idle;
-  logic        tx_idle;
+  logic        tx_spectrum_idle;
 
   // Link input
   logic        word_valid;
@@ -441,8 +441,8 @@
     .tx_last        (tx_last),
     .tx_ready       (tx_ready),
     .status_request (status_request),
-    .status_words   (status_words),
-    .idle           (tx_idle),
+    .status_words   ({threshold, band_start, avg_shift, view, deglitch_en, status_words}),
+    .spectrum_idle  (tx_spectrum_idle),
     .out_data       (out_data),
     .out_valid      (out_valid),
     .out_last       (out_last),
@@ -467,7 +467,7 @@
     .scan_en          (scan_en),
     .start            (bist_start),
     .inject           (bist_inject),
-    .datapath_idle    (fft_idle & tx_idle),
+    .datapath_idle    (fft_idle & tx_spectrum_idle),
     .busy             (bist_busy),
     .done             (bist_done),
     .bist_pass        (bist_pass),
diff -ru a/rtl/link_tx.sv b/rtl/link_tx.sv
--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -7,15 +7,15 @@
   input  logic          tx_last,
   output logic          tx_ready,
   input  logic          status_request,
-  input  logic [111:0]  status_words,
-  output logic          idle,
+  input  logic [190:0]  status_words,
+  output logic          spectrum_idle,
   output logic [15:0]   out_data,
   output logic          out_valid,
   output logic          out_last,
   output logic          out_clk
 );
 
-  localparam logic [15:0] StatusHeader = 16'h2000;
+  localparam logic [15:0] StatusHeader = 16'h2001;
 
   logic [16:0]  fifo [16];
   logic [3:0]   fifo_write_ptr;
@@ -30,15 +30,15 @@
   logic [16:0]  input_word;
   logic         input_ready;
 
-  logic [111:0] status_entry [2];
+  logic [190:0] status_entry [2];
   logic         status_write_sel;
   logic         status_read_sel;
   logic [1:0]   status_count;
   logic         status_push;
   logic         status_pop;
-  logic [2:0]   status_word;
-  logic [2:0]   status_index;
-  logic [111:0] status_head;
+  logic [3:0]   status_word;
+  logic [190:0] status_head;
+  logic [15:0]  status_fields [14];
 
   logic         in_spectrum;
   logic         in_status;
@@ -49,6 +49,7 @@
   logic [15:0]  next_data;
   logic         next_last;
   logic         slot;
+  logic         status_after;
 
   logic         out_clk_q;
   logic [15:0]  out_data_q;
@@ -111,8 +112,23 @@
   // Status snapshots, taken in the request cycle. Two requests can wait;
   // a request that finds both entries taken gets no packet of its own.
   assign status_push = status_request & (status_count != 2'd2);
-  assign status_head  = status_entry[status_read_sel];
-  assign status_index = status_word - 3'd1;
+  assign status_head = status_entry[status_read_sel];
+
+  // Split the entry into whole packet words
+  assign status_fields[0]  = StatusHeader;
+  assign status_fields[1]  = status_head[15:0];
+  assign status_fields[2]  = status_head[31:16];
+  assign status_fields[3]  = status_head[47:32];
+  assign status_fields[4]  = status_head[63:48];
+  assign status_fields[5]  = status_head[79:64];
+  assign status_fields[6]  = status_head[95:80];
+  assign status_fields[7]  = status_head[111:96];
+  assign status_fields[8]  = {10'd0, status_head[117:112]};
+  assign status_fields[9]  = {7'd0, status_head[126:118]};
+  assign status_fields[10] = status_head[142:127];
+  assign status_fields[11] = status_head[158:143];
+  assign status_fields[12] = status_head[174:159];
+  assign status_fields[13] = status_head[190:175];
 
   always_ff @(posedge clk) begin
     if (status_push) begin
@@ -142,7 +158,10 @@
 
   // Pick the next word once per out_clk period, in the cycle before the
   // output registers load. A status packet starts only between packets.
+  // status_word stays at 14 after a status packet until a spectrum packet
+  // starts, so a spectrum packet waiting in the FIFO goes before the next one.
   assign slot = ~out_clk_q;
+  assign status_after = (status_word == 4'd14);
 
   always_comb begin
     next_valid = 1'b0;
@@ -152,10 +171,10 @@
     status_pop = 1'b0;
     if (in_status) begin
       next_valid = 1'b1;
-      next_data  = status_head[16*status_index +: 16];
-      next_last  = (status_word == 3'd7);
-      status_pop = slot & (status_word == 3'd7);
-    end else if (in_spectrum || status_count == 2'd0) begin
+      next_data  = status_fields[status_word];
+      next_last  = (status_word == 4'd13);
+      status_pop = slot & (status_word == 4'd13);
+    end else if (in_spectrum || status_count == 2'd0 || (status_after && !fifo_empty)) begin
       next_valid = ~fifo_empty;
       next_data  = fifo_empty ? 16'd0 : fifo[fifo_read_ptr][15:0];
       next_last  = ~fifo_empty & fifo[fifo_read_ptr][16];
@@ -170,7 +189,7 @@
     if (!rst_n) begin
       in_spectrum <= 1'b0;
       in_status   <= 1'b0;
-      status_word <= 3'd0;
+      status_word <= 4'd0;
       stage_valid <= 1'b0;
       stage_data  <= 16'd0;
       stage_last  <= 1'b0;
@@ -179,13 +198,14 @@
       stage_data  <= next_data;
       stage_last  <= next_last;
       if (in_status) begin
-        status_word <= status_word + 3'd1;
-        in_status   <= (status_word != 3'd7);
+        status_word <= status_word + 4'd1;
+        in_status   <= (status_word != 4'd13);
       end else if (fifo_pop) begin
         in_spectrum <= ~next_last;
+        status_word <= 4'd0;
       end else if (next_valid) begin
         in_status   <= 1'b1;
-        status_word <= 3'd1;
+        status_word <= 4'd1;
       end
     end
   end
@@ -213,8 +233,8 @@
   assign out_valid = out_valid_q;
   assign out_last  = out_last_q;
 
-  assign idle = ~input_valid & fifo_empty & ~in_spectrum & ~in_status & (status_count == 2'd0)
-              & ~stage_valid & ~out_valid_q;
+  // BIST drains spectrum traffic only, since status packets can keep coming under polling
+  assign spectrum_idle = ~input_valid & fifo_empty & ~in_spectrum;
 
   // Check that the input register never meets a full FIFO
   always_ff @(posedge clk)
