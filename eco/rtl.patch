diff --git a/rtl/fpi_bucket_table.sv b/rtl/fpi_bucket_table.sv
index 3ec66ad..7b95057 100644
--- a/rtl/fpi_bucket_table.sv
+++ b/rtl/fpi_bucket_table.sv
@@ -16,6 +16,7 @@ module fpi_bucket_table
   input  logic [BUCKET_BITS-1:0] s2_bucket,
 
   // S2 COMPARES
+  input  logic s2_probe,                  // an allocating lookup with a positive Bloom test
   input  logic s2_insert,
   input  logic s2_clear,
   input  logic [SIG_BITS-1:0] s2_signature,
@@ -149,8 +150,10 @@ module fpi_bucket_table
     .reader(s2_read),
     .insert(s2_insert),
     .clear(s2_clear && clear_match),
+    .touch(s2_probe && s2_hit),
+    .near(near_q),
     .bucket(s2_bucket),
-    .way(s2_insert ? chosen_way : s2_way),
+    .way(s2_clear ? s2_way : chosen_way),
     .words(words),
     .signature(s2_signature),
     .locator(s2_locator),
diff --git a/rtl/fpi_bucket_write.sv b/rtl/fpi_bucket_write.sv
index d52d3b8..e7add6d 100644
--- a/rtl/fpi_bucket_write.sv
+++ b/rtl/fpi_bucket_write.sv
@@ -13,8 +13,10 @@ module fpi_bucket_write
   input  logic reader,                   // any operation that read the bucket at S0
   input  logic insert,
   input  logic clear,
+  input  logic touch,                    // a candidate hit: the way is written again with age zero
+  input  logic near,                     // this bucket is the one written at S3
   input  logic [BUCKET_BITS-1:0] bucket,
-  input  logic [1:0] way,                // the insert's chosen way, or the way to clear
+  input  logic [1:0] way,                // the insert's chosen way, the way to clear, or the hit way
   input  logic [WAYS-1:0][WAY_WORD_BITS-1:0] words,
   input  logic [SIG_BITS-1:0] signature,
   input  logic [LOCATOR_BITS-1:0] locator,
@@ -49,11 +51,13 @@ module fpi_bucket_write
       logic [WAY_AGE_BITS-1:0] age;
 
       age = words[i][WAY_AGE_BITS-1:0];
-      enables[i] = insert || (clear && way == 2'(i));
+      enables[i] = insert || ((clear || touch) && way == 2'(i));
       if (clear && way == 2'(i)) begin
         next_words[i] = '0;
       end else if (insert && way == 2'(i)) begin
         next_words[i] = {1'b1, signature, locator, {WAY_AGE_BITS{1'b0}}};
+      end else if (touch && way == 2'(i)) begin
+        next_words[i] = {words[i][WAY_WORD_BITS-1:WAY_AGE_BITS], {WAY_AGE_BITS{1'b0}}};
       end else if (insert && words[i][WAY_VALID_BIT] && age != '1) begin
         next_words[i] = {words[i][WAY_WORD_BITS-1:WAY_AGE_BITS], age + 1'b1};
       end else begin
@@ -63,12 +67,16 @@ module fpi_bucket_write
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
+      touch_q <= touch;
       image_valid <= reader;
     end
   end
@@ -79,13 +87,21 @@ module fpi_bucket_write
     last_words <= write_words;
   end
 
-  assign writing = write_ways != '0;
+  // TOUCH DROP
+  // An insert right behind a touch of the same bucket writes all four ways from an image that
+  // already holds the touch, so the touch's own write is dropped and the cycle is left to a read.
+  logic dropped;
+  logic [WAYS-1:0] write_enables;
+
+  assign dropped = touch_q && insert && near;
+  assign write_enables = dropped ? '0 : write_ways;
+  assign writing = write_enables != '0;
 
   // MACRO PORTS
   always_comb begin
     for (int i = 0; i < WAYS; i++) begin
-      ce[i] = sweep || write_ways[i] || read;
-      we[i] = sweep || write_ways[i];
+      ce[i] = sweep || write_enables[i] || read;
+      we[i] = sweep || write_enables[i];
       wdata[i] = sweep ? '0 : write_words[i];
     end
     if (sweep) begin
@@ -100,5 +116,6 @@ module fpi_bucket_write
   // CHECKS
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(read && (writing || sweep)));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(insert && clear));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(touch && (insert || clear)));
 
 endmodule
diff --git a/rtl/fpi_slice.sv b/rtl/fpi_slice.sv
index da5f7c4..3f687d4 100644
--- a/rtl/fpi_slice.sv
+++ b/rtl/fpi_slice.sv
@@ -299,6 +299,7 @@ module fpi_slice
   logic [BUCKET_BITS-1:0] ways_s1_bucket;
   logic ways_s2_read;
   logic [BUCKET_BITS-1:0] ways_s2_bucket;
+  logic ways_s2_probe;
   logic ways_s2_insert;
   logic ways_s2_clear;
   logic [SIG_BITS-1:0] ways_s2_signature;
@@ -318,6 +319,7 @@ module fpi_slice
     .s1_bucket(ways_s1_bucket),
     .s2_read(ways_s2_read),
     .s2_bucket(ways_s2_bucket),
+    .s2_probe(ways_s2_probe),
     .s2_insert(ways_s2_insert),
     .s2_clear(ways_s2_clear),
     .s2_signature(ways_s2_signature),
@@ -405,6 +407,7 @@ module fpi_slice
     .ways_s1_bucket(ways_s1_bucket),
     .ways_s2_read(ways_s2_read),
     .ways_s2_bucket(ways_s2_bucket),
+    .ways_s2_probe(ways_s2_probe),
     .ways_s2_insert(ways_s2_insert),
     .ways_s2_clear(ways_s2_clear),
     .ways_s2_signature(ways_s2_signature),
diff --git a/rtl/fpi_slice_pipe.sv b/rtl/fpi_slice_pipe.sv
index cb4c10a..9cb0e98 100644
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
@@ -329,6 +330,7 @@ module fpi_slice_pipe
   assign bloom_s2_word = s2_hash_q[BLOOM_WORD_MSB -: 9];
   assign ways_s2_read = s2_allocate_q || s2_matched_q || s2_insert_q || s2_clear_q;
   assign ways_s2_bucket = s2_hash_q[BUCKET_MSB -: BUCKET_BITS];
+  assign ways_s2_probe = s2_allocate_q && !s2_negative;
   assign ways_s2_insert = s2_insert_q;
   assign ways_s2_clear = s2_clear_q;
   assign ways_s2_signature = s2_hash_q[SIG_MSB -: SIG_BITS];
