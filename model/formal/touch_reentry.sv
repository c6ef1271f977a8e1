// Revision B's slice pipeline and bucket way write logic, for the proof that no rejected lookup waits at a touch's write.
module fpi_touch_reentry_check
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stream_valid,
  input  logic stream_release,
  input  logic second_lookup,
  input  logic [HASH_BITS-1:0] lookup_hash,
  input  logic insert_valid,
  input  logic [BUCKET_BITS-1:0] insert_bucket,
  input  logic match,
  input  logic replay_ready,
  input  logic clear_ready,
  input  logic [BUCKET_BITS-1:0] clear_bucket,
  input  logic s2_negative,
  input  logic [1:0] bank_writing,
  input  logic hold_lookups,
  input  logic s2_hit,
  input  logic [WAYS-1:0] first_hit,
  input  logic clear_match,
  input  logic [WAYS-1:0][WAY_WORD_BITS-1:0] words,
  input  logic rs_credit,
  input  logic sweep
);
  logic ways_busy;
  logic ways_yield;
  logic ways_read;
  logic [BUCKET_BITS-1:0] ways_s0_bucket;
  logic ways_s2_read;
  logic [BUCKET_BITS-1:0] ways_s2_bucket;
  logic ways_s2_probe;
  logic ways_s2_insert;
  logic ways_s2_clear;
  logic [1:0] ways_s2_way;

  fpi_slice_pipe u_pipe (
    .clk(clk), .rst_n(rst_n),
    .stream_valid(stream_valid), .stream_release(stream_release), .second_lookup(second_lookup),
    .lookup_seq('0), .lookup_tag('0), .lookup_hash(lookup_hash), .release_seq('0),
    .take_lookup(), .take_release(), .commit_lookup(), .commit_release(), .reject(), .rewind(),
    .rewind_release(), .rewind_lookup(),
    .insert_valid(insert_valid), .insert_bucket(insert_bucket), .insert_signature('0), .insert_locator('0),
    .take_insert(),
    .s1_lookup(), .s1_release(), .s1_replay(), .s1_key(), .s1_seq(), .s1_release_seq(), .s1_tag(),
    .s1_entry(), .skip(),
    .match(match), .match_entry('0), .free_entry('0), .entry_seq('0), .entry_tag('0),
    .entry_signature('0), .entry_locator('0), .entry_failed(1'b0),
    .s3_unique(), .s3_candidate(), .s3_waiter(), .s3_entry(), .s3_locator(), .s4_entry(),
    .reference_tag('0), .replay_ready(replay_ready), .replay_entry('0), .take_replay(), .restore_replay(),
    .clear_ready(clear_ready), .clear_entry('0), .clear_bucket(clear_bucket), .clear_way(2'd0), .take_clear(),
    .bloom_read(), .bloom_s0_word(), .bloom_s1_probe(), .bloom_s1_word(), .bloom_s1_bits(),
    .bloom_s2_allocate(), .bloom_s2_word(), .s2_negative(s2_negative), .bank_writing(bank_writing),
    .hold_lookups(hold_lookups),
    .ways_read(ways_read), .ways_s0_bucket(ways_s0_bucket), .ways_s1_read(), .ways_s1_bucket(),
    .ways_s2_read(ways_s2_read), .ways_s2_bucket(ways_s2_bucket), .ways_s2_probe(ways_s2_probe),
    .ways_s2_insert(ways_s2_insert), .ways_s2_clear(ways_s2_clear), .ways_s2_signature(), .ways_s2_locator(),
    .ways_s2_way(ways_s2_way), .s2_hit(s2_hit), .s2_hit_way(2'd0), .s2_hit_locator('0),
    .ways_busy(ways_busy), .ways_yield(ways_yield),
    .rs_valid(), .rs_seq(), .rs_entry(), .rs_tag(), .rs_kind(), .rs_replay(), .rs_locator(), .rs_way(),
    .rs_ref_tag(), .rs_hash(), .rs_credit(rs_credit),
    .lk_free_copy(), .lk_free_release(), .st_false_match(), .busy()
  );

  fpi_bucket_write u_write (
    .clk(clk), .rst_n(rst_n),
    .read(ways_read), .read_bucket(ways_s0_bucket), .insert_bucket(insert_bucket),
    .reader(ways_s2_read), .insert(ways_s2_insert), .clear(ways_s2_clear && clear_match),
    .touch_ways({WAYS{ways_s2_probe}} & first_hit), .bucket(ways_s2_bucket), .way(ways_s2_way),
    .words(words), .signature('0), .locator('0), .sweep(sweep), .sweep_row('0),
    .ce(), .we(), .addr(), .wdata(), .image_valid(), .write_bucket(), .write_words(), .last_words(),
    .writing(ways_busy), .touch_yields(ways_yield)
  );
endmodule

module fpi_touch_reentry_property (
  input logic clk,
  input logic rst_n,
  input logic ways_busy,
  input logic ways_yield,
  input logic insert_valid,
  input logic reentry_q
);
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (!(ways_busy && ways_yield && insert_valid && reentry_q));
    if (started) cover (rst_n && ways_busy && ways_yield && insert_valid);
  end
endmodule

bind fpi_slice_pipe fpi_touch_reentry_property touch_reentry (.clk(clk), .rst_n(rst_n), .ways_busy(ways_busy),
  .ways_yield(ways_yield), .insert_valid(insert_valid), .reentry_q(reentry_q));

// The store macro reads as anything at every cycle.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  (* anyseq *) logic [255:0] value;
  assign rd_out = value;
endmodule
