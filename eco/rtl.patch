diff --git a/rtl/fpi_bucket_table.sv b/rtl/fpi_bucket_table.sv
index 3ec66ad..f83fdec 100644
--- a/rtl/fpi_bucket_table.sv
+++ b/rtl/fpi_bucket_table.sv
@@ -8,6 +8,7 @@ module fpi_bucket_table
   // S0 READ
   input  logic s0_read,
   input  logic [BUCKET_BITS-1:0] s0_bucket,
+  input  logic [BUCKET_BITS-1:0] s0_insert_bucket,
 
   // S1 AND S2 BUCKETS
   input  logic s1_read,
@@ -16,6 +17,7 @@ module fpi_bucket_table
   input  logic [BUCKET_BITS-1:0] s2_bucket,
 
   // S2 COMPARES
+  input  logic s2_probe,                  // an allocating lookup with a positive Bloom test
   input  logic s2_insert,
   input  logic s2_clear,
   input  logic [SIG_BITS-1:0] s2_signature,
@@ -29,7 +31,8 @@ module fpi_bucket_table
   // RESET SWEEP
   input  logic sweep,
   input  logic [BUCKET_BITS-1:0] sweep_row,
-  output logic ways_busy
+  output logic ways_busy,
+  output logic ways_yield
 );
 
   logic [WAYS-1:0] ce;
@@ -146,9 +149,11 @@ module fpi_bucket_table
     .rst_n(rst_n),
     .read(s0_read),
     .read_bucket(s0_bucket),
+    .insert_bucket(s0_insert_bucket),
     .reader(s2_read),
     .insert(s2_insert),
     .clear(s2_clear && clear_match),
+    .touch_ways({WAYS{s2_probe}} & first_hit),
     .bucket(s2_bucket),
     .way(s2_insert ? chosen_way : s2_way),
     .words(words),
@@ -164,7 +169,8 @@ module fpi_bucket_table
     .write_bucket(write_bucket),
     .write_words(write_words),
     .last_words(last_words),
-    .writing(ways_busy)
+    .writing(ways_busy),
+    .touch_yields(ways_yield)
   );
 
   // MACROS
diff --git a/rtl/fpi_bucket_write.sv b/rtl/fpi_bucket_write.sv
index d52d3b8..ad63dde 100644
--- a/rtl/fpi_bucket_write.sv
+++ b/rtl/fpi_bucket_write.sv
@@ -8,11 +8,13 @@ module fpi_bucket_write
   // S0 READ
   input  logic read,
   input  logic [BUCKET_BITS-1:0] read_bucket,
+  input  logic [BUCKET_BITS-1:0] insert_bucket,   // the bucket of the insert waiting at S0
 
   // S2 UPDATE
   input  logic reader,                   // any operation that read the bucket at S0
   input  logic insert,
   input  logic clear,
+  input  logic [WAYS-1:0] touch_ways,    // a candidate hit's way, one-hot: written again with age zero
   input  logic [BUCKET_BITS-1:0] bucket,
   input  logic [1:0] way,                // the insert's chosen way, or the way to clear
   input  logic [WAYS-1:0][WAY_WORD_BITS-1:0] words,
@@ -34,7 +36,8 @@ module fpi_bucket_write
   output logic [BUCKET_BITS-1:0] write_bucket,
   output logic [WAYS-1:0][WAY_WORD_BITS-1:0] write_words,
   output logic [WAYS-1:0][WAY_WORD_BITS-1:0] last_words,   // S4: as it is after the last cycle
-  output logic writing
+  output logic writing,
+  output logic touch_yields              // an insert into the touched bucket may be read now
 );
 
   // S2 NEW WORDS
@@ -49,11 +52,13 @@ module fpi_bucket_write
       logic [WAY_AGE_BITS-1:0] age;
 
       age = words[i][WAY_AGE_BITS-1:0];
-      enables[i] = insert || (clear && way == 2'(i));
+      enables[i] = insert || (clear && way == 2'(i)) || touch_ways[i];
       if (clear && way == 2'(i)) begin
         next_words[i] = '0;
       end else if (insert && way == 2'(i)) begin
         next_words[i] = {1'b1, signature, locator, {WAY_AGE_BITS{1'b0}}};
+      end else if (touch_ways[i]) begin
+        next_words[i] = {words[i][WAY_WORD_BITS-1:WAY_AGE_BITS], {WAY_AGE_BITS{1'b0}}};
       end else if (insert && words[i][WAY_VALID_BIT] && age != '1) begin
         next_words[i] = {words[i][WAY_WORD_BITS-1:WAY_AGE_BITS], age + 1'b1};
       end else begin
@@ -63,12 +68,16 @@ module fpi_bucket_write
   end
 
   // S3 WRITE AND S4 IMAGE
+  logic touch_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_ways <= '0;
+      touch_q <= 1'b0;
       image_valid <= 1'b0;
     end else begin
       write_ways <= enables;
+      touch_q <= touch_ways != '0;
       image_valid <= reader;
     end
   end
@@ -79,13 +88,23 @@ module fpi_bucket_write
     last_words <= write_words;
   end
 
+  // TOUCH DROP
+  // An insert into the bucket that a touch is about to write is read in the touch's cycle, and
+  // the touch is not written. The insert reads the row that the touch would have written, so
+  // the address stays on write_bucket.
+  logic dropped;
+  logic [WAYS-1:0] write_enables;
+
   assign writing = write_ways != '0;
+  assign touch_yields = touch_q && insert_bucket == write_bucket;
+  assign dropped = touch_q && read;
+  assign write_enables = dropped ? '0 : write_ways;
 
   // MACRO PORTS
   always_comb begin
     for (int i = 0; i < WAYS; i++) begin
       ce[i] = sweep || write_ways[i] || read;
-      we[i] = sweep || write_ways[i];
+      we[i] = sweep || write_enables[i];
       wdata[i] = sweep ? '0 : write_words[i];
     end
     if (sweep) begin
@@ -98,7 +117,9 @@ module fpi_bucket_write
   end
 
   // CHECKS
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(read && (writing || sweep)));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(read && sweep));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(read && writing && !touch_yields));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(insert && clear));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(touch_ways != '0 && (insert || clear)));
 
 endmodule
diff --git a/rtl/fpi_slice.sv b/rtl/fpi_slice.sv
index dc7fb0a..c3c17a9 100644
--- a/rtl/fpi_slice.sv
+++ b/rtl/fpi_slice.sv
@@ -291,6 +291,7 @@ module fpi_slice
   logic [BUCKET_BITS-1:0] ways_s1_bucket;
   logic ways_s2_read;
   logic [BUCKET_BITS-1:0] ways_s2_bucket;
+  logic ways_s2_probe;
   logic ways_s2_insert;
   logic ways_s2_clear;
   logic [SIG_BITS-1:0] ways_s2_signature;
@@ -300,16 +301,19 @@ module fpi_slice
   logic [1:0] s2_hit_way;
   logic [LOCATOR_BITS-1:0] s2_hit_locator;
   logic ways_busy;
+  logic ways_yield;
 
   fpi_bucket_table u_buckets (
     .clk(slice_clk),
     .rst_n(rst_sync_n),
     .s0_read(ways_read),
     .s0_bucket(ways_s0_bucket),
+    .s0_insert_bucket(insert_bucket),
     .s1_read(ways_s1_read),
     .s1_bucket(ways_s1_bucket),
     .s2_read(ways_s2_read),
     .s2_bucket(ways_s2_bucket),
+    .s2_probe(ways_s2_probe),
     .s2_insert(ways_s2_insert),
     .s2_clear(ways_s2_clear),
     .s2_signature(ways_s2_signature),
@@ -321,7 +325,8 @@ module fpi_slice
     .st_stale_way(st_stale_way),
     .sweep(reset_sweep),
     .sweep_row(sweep_row),
-    .ways_busy(ways_busy)
+    .ways_busy(ways_busy),
+    .ways_yield(ways_yield)
   );
 
   // PIPELINE
@@ -397,6 +402,7 @@ module fpi_slice
     .ways_s1_bucket(ways_s1_bucket),
     .ways_s2_read(ways_s2_read),
     .ways_s2_bucket(ways_s2_bucket),
+    .ways_s2_probe(ways_s2_probe),
     .ways_s2_insert(ways_s2_insert),
     .ways_s2_clear(ways_s2_clear),
     .ways_s2_signature(ways_s2_signature),
@@ -406,6 +412,7 @@ module fpi_slice
     .s2_hit_way(s2_hit_way),
     .s2_hit_locator(s2_hit_locator),
     .ways_busy(ways_busy),
+    .ways_yield(ways_yield),
     .rs_valid(rs_valid),
     .rs_seq(rs_seq),
     .rs_entry(rs_entry),
diff --git a/rtl/fpi_slice_pipe.sv b/rtl/fpi_slice_pipe.sv
index cb4c10a..21b5be7 100644
--- a/rtl/fpi_slice_pipe.sv
+++ b/rtl/fpi_slice_pipe.sv
@@ -81,6 +81,7 @@ module fpi_slice_pipe
   output logic [BUCKET_BITS-1:0] ways_s1_bucket,
   output logic ways_s2_read,
   output logic [BUCKET_BITS-1:0] ways_s2_bucket,
+  output logic ways_s2_probe,
   output logic ways_s2_insert,
   output logic ways_s2_clear,
   output logic [SIG_BITS-1:0] ways_s2_signature,
@@ -90,6 +91,7 @@ module fpi_slice_pipe
   input  logic [1:0] s2_hit_way,
   input  logic [LOCATOR_BITS-1:0] s2_hit_locator,
   input  logic ways_busy,
+  input  logic ways_yield,               // a touch gives its write cycle to an insert into its bucket
 
   // RESULTS
   output logic rs_valid,
@@ -139,14 +141,19 @@ module fpi_slice_pipe
   logic insert_ok;
   logic clear_ok;
   logic replay_ok;
+  logic ways_free;
 
+  // The ways are free unless a write is due. A touch's write gives way to the insert at the
+  // head of the queue when that insert is for the touched bucket and may be taken; the insert
+  // is then taken ahead of everything but a replay, so no lookup or clear meets the touch.
+  assign ways_free = !ways_busy || (ways_yield && insert_valid && !reentry_q);
   assign credit_ok = rs_available != '0 || rs_credit_q;
   assign release_ok = stream_valid && stream_release && !lock_q;
   assign lookup_ok = (stream_release ? release_ok && second_lookup : stream_valid)
-                  && (!lock_q || reentry_q) && !hold_lookups && !ways_busy
+                  && (!lock_q || reentry_q) && !hold_lookups && ways_free
                   && !bank_writing[lookup_hash[BLOOM_WORD_MSB]] && credit_ok;
-  assign insert_ok = insert_valid && !ways_busy && !reentry_q;
-  assign clear_ok = clear_ready && !ways_busy && !reentry_q;
+  assign insert_ok = insert_valid && ways_free && !reentry_q;
+  assign clear_ok = clear_ready && ways_free && !reentry_q;
   assign replay_ok = replay_ready && credit_ok;
 
   always_comb begin
@@ -329,6 +336,7 @@ module fpi_slice_pipe
   assign bloom_s2_word = s2_hash_q[BLOOM_WORD_MSB -: 9];
   assign ways_s2_read = s2_allocate_q || s2_matched_q || s2_insert_q || s2_clear_q;
   assign ways_s2_bucket = s2_hash_q[BUCKET_MSB -: BUCKET_BITS];
+  assign ways_s2_probe = s2_allocate_q && !s2_negative;
   assign ways_s2_insert = s2_insert_q;
   assign ways_s2_clear = s2_clear_q;
   assign ways_s2_signature = s2_hash_q[SIG_MSB -: SIG_BITS];
