// Index slice: in-flight table, Bloom summary and bucket table for a quarter of fingerprint space.
module fpi_slice
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  // LOOKUPS AND RELEASES
  input  logic lk_valid,
  input  logic [SEQ_BITS-1:0] lk_seq,
  input  logic [TAG_BITS-1:0] lk_tag,
  input  logic [HASH_BITS-1:0] lk_hash,
  output logic lk_credit,                  // one lookup queue slot freed
  output logic lk_free_copy,               // reserved entry returned by a copy answer
  output logic lk_free_release,            // entry returned by a retired release
  input  logic rl_valid,
  input  logic [SEQ_BITS-1:0] rl_seq,

  // RESULTS
  output logic rs_valid,
  output logic [SEQ_BITS-1:0] rs_seq,
  output logic [ENTRY_BITS-1:0] rs_entry,
  output logic [TAG_BITS-1:0] rs_tag,
  output logic [1:0] rs_kind,
  output logic rs_replay,
  output logic [LOCATOR_BITS-1:0] rs_locator,
  output logic [1:0] rs_way,
  output logic [TAG_BITS-1:0] rs_ref_tag,
  output logic [HASH_BITS-1:0] rs_hash,
  input  logic rs_credit,

  // MISS REQUESTS
  output logic ms_valid,
  input  logic ms_ready,
  output logic [SEQ_BITS-1:0] ms_seq,
  output logic [ENTRY_BITS-1:0] ms_entry,

  // INSERTS
  input  logic ins_valid,
  output logic ins_ready,
  input  logic [BUCKET_BITS-1:0] ins_bucket,
  input  logic [SIG_BITS-1:0] ins_signature,
  input  logic [LOCATOR_BITS-1:0] ins_locator,

  // VERIFY OUTCOMES
  input  logic vf_valid,
  input  logic [ENTRY_BITS-1:0] vf_entry,
  input  logic [1:0] vf_way,
  input  logic vf_equal,
  input  logic vf_clear,                   // the slot holds other data: clear the way

  // FILL DONE
  input  logic fd_valid,
  input  logic [ENTRY_BITS-1:0] fd_entry,
  input  logic [LOCATOR_BITS-1:0] fd_locator,
  input  logic fd_failed,

  // SETTINGS AND STATUS
  input  logic cfg_bloom_clear,            // one-cycle request
  output logic st_ready,                   // sweep after reset done
  output logic st_bloom_busy,
  output logic st_false_match,             // one-cycle events
  output logic st_stale_way
);

  logic rst_q;
  logic rst_sync_n;
  logic gate_enable;
  logic slice_clk;
  logic input_busy;
  logic table_busy;
  logic bloom_busy;
  logic pipe_busy;

  // RESET AND CLOCK GATE
  // The reset register and the gate enable stay on the free-running clock. Every input that
  // can start work is in the enable, so the capture registers behind the gate see their edge.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_sync_n = test_mode ? rst_n : rst_q;

  assign gate_enable = !rst_sync_n || lk_valid || rl_valid || ins_valid || vf_valid || fd_valid
                    || rs_credit || cfg_bloom_clear
                    || input_busy || table_busy || bloom_busy || pipe_busy;

  fpi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INPUT QUEUES
  logic stream_valid;
  logic stream_release;
  logic [SEQ_BITS-1:0] lookup_seq;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [HASH_BITS-1:0] lookup_hash;
  logic [SEQ_BITS-1:0] release_seq;
  logic take_lookup;
  logic take_release;
  logic commit_lookup;
  logic commit_release;
  logic reject;
  logic rewind;
  logic rewind_release;
  logic rewind_lookup;
  logic second_lookup;
  logic insert_valid;
  logic [BUCKET_BITS-1:0] insert_bucket;
  logic [SIG_BITS-1:0] insert_signature;
  logic [LOCATOR_BITS-1:0] insert_locator;
  logic take_insert;

  fpi_slice_input u_input (
    .clk(slice_clk),
    .rst_n(rst_sync_n),
    .lk_valid(lk_valid),
    .lk_seq(lk_seq),
    .lk_tag(lk_tag),
    .lk_hash(lk_hash),
    .lk_credit(lk_credit),
    .rl_valid(rl_valid),
    .rl_seq(rl_seq),
    .accept_inserts(st_ready),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_bucket(ins_bucket),
    .ins_signature(ins_signature),
    .ins_locator(ins_locator),
    .stream_valid(stream_valid),
    .stream_release(stream_release),
    .second_lookup(second_lookup),
    .lookup_seq(lookup_seq),
    .lookup_tag(lookup_tag),
    .lookup_hash(lookup_hash),
    .release_seq(release_seq),
    .take_lookup(take_lookup),
    .take_release(take_release),
    .commit_lookup(commit_lookup),
    .commit_release(commit_release),
    .reject(reject),
    .rewind(rewind),
    .rewind_release(rewind_release),
    .rewind_lookup(rewind_lookup),
    .insert_valid(insert_valid),
    .insert_bucket(insert_bucket),
    .insert_signature(insert_signature),
    .insert_locator(insert_locator),
    .take_insert(take_insert),
    .busy(input_busy)
  );

  // IN-FLIGHT TABLE
  logic s1_lookup;
  logic s1_release;
  logic s1_replay;
  logic [BUCKET_BITS+SIG_BITS-1:0] s1_key;
  logic [SEQ_BITS-1:0] s1_seq;
  logic [SEQ_BITS-1:0] s1_release_seq;
  logic [TAG_BITS-1:0] s1_tag;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic [INFLIGHT_ENTRIES-1:0] skip;
  logic match;
  logic [ENTRY_BITS-1:0] match_entry;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [SEQ_BITS-1:0] entry_seq;
  logic [TAG_BITS-1:0] entry_tag;
  logic [SIG_BITS-1:0] entry_signature;
  logic [LOCATOR_BITS-1:0] entry_locator;
  logic entry_failed;
  logic s3_unique;
  logic s3_candidate;
  logic s3_waiter;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [LOCATOR_BITS-1:0] s3_locator;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic [TAG_BITS-1:0] reference_tag;
  logic replay_ready;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic take_replay;
  logic restore_replay;
  logic clear_ready;
  logic [ENTRY_BITS-1:0] clear_entry;
  logic [BUCKET_BITS-1:0] clear_bucket;
  logic [1:0] clear_way;
  logic take_clear;

  fpi_inflight u_inflight (
    .clk(slice_clk),
    .rst_n(rst_sync_n),
    .s1_lookup(s1_lookup),
    .s1_release(s1_release),
    .s1_replay(s1_replay),
    .s1_key(s1_key),
    .s1_seq(s1_seq),
    .s1_release_seq(s1_release_seq),
    .s1_tag(s1_tag),
    .s1_entry(s1_entry),
    .skip(skip),
    .match(match),
    .match_entry(match_entry),
    .free_entry(free_entry),
    .entry_seq(entry_seq),
    .entry_tag(entry_tag),
    .entry_signature(entry_signature),
    .entry_locator(entry_locator),
    .entry_failed(entry_failed),
    .s3_unique(s3_unique),
    .s3_candidate(s3_candidate),
    .s3_waiter(s3_waiter),
    .s3_entry(s3_entry),
    .s3_locator(s3_locator),
    .s4_entry(s4_entry),
    .reference_tag(reference_tag),
    .replay_ready(replay_ready),
    .replay_entry(replay_entry),
    .take_replay(take_replay),
    .restore_replay(restore_replay),
    .clear_ready(clear_ready),
    .clear_entry(clear_entry),
    .clear_bucket(clear_bucket),
    .clear_way(clear_way),
    .take_clear(take_clear),
    .vf_valid(vf_valid),
    .vf_entry(vf_entry),
    .vf_way(vf_way),
    .vf_equal(vf_equal),
    .vf_clear(vf_clear),
    .fd_valid(fd_valid),
    .fd_entry(fd_entry),
    .fd_locator(fd_locator),
    .fd_failed(fd_failed),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms_seq(ms_seq),
    .ms_entry(ms_entry),
    .busy(table_busy)
  );

  // BLOOM SUMMARY
  logic bloom_read;
  logic [8:0] bloom_s0_word;
  logic bloom_s1_probe;
  logic [8:0] bloom_s1_word;
  logic [27:0] bloom_s1_bits;
  logic bloom_s2_allocate;
  logic [8:0] bloom_s2_word;
  logic s2_negative;
  logic [1:0] bank_writing;
  logic hold_lookups;
  logic reset_sweep;
  logic [7:0] sweep_row;

  fpi_bloom u_bloom (
    .clk(slice_clk),
    .rst_n(rst_sync_n),
    .s0_read(bloom_read),
    .s0_word(bloom_s0_word),
    .s1_probe(bloom_s1_probe),
    .s1_word(bloom_s1_word),
    .s1_bits(bloom_s1_bits),
    .s2_allocate(bloom_s2_allocate),
    .s2_word(bloom_s2_word),
    .s2_negative(s2_negative),
    .bank_writing(bank_writing),
    .cfg_bloom_clear(cfg_bloom_clear),
    .hold_lookups(hold_lookups),
    .reset_sweep(reset_sweep),
    .sweep_row(sweep_row),
    .st_ready(st_ready),
    .st_bloom_busy(st_bloom_busy),
    .busy(bloom_busy)
  );

  // BUCKET TABLE
  logic ways_read;
  logic [BUCKET_BITS-1:0] ways_s0_bucket;
  logic ways_s1_read;
  logic [BUCKET_BITS-1:0] ways_s1_bucket;
  logic ways_s2_read;
  logic [BUCKET_BITS-1:0] ways_s2_bucket;
  logic ways_s2_insert;
  logic ways_s2_clear;
  logic [SIG_BITS-1:0] ways_s2_signature;
  logic [LOCATOR_BITS-1:0] ways_s2_locator;
  logic [1:0] ways_s2_way;
  logic s2_hit;
  logic [1:0] s2_hit_way;
  logic [LOCATOR_BITS-1:0] s2_hit_locator;
  logic ways_busy;

  fpi_bucket_table u_buckets (
    .clk(slice_clk),
    .rst_n(rst_sync_n),
    .s0_read(ways_read),
    .s0_bucket(ways_s0_bucket),
    .s1_read(ways_s1_read),
    .s1_bucket(ways_s1_bucket),
    .s2_read(ways_s2_read),
    .s2_bucket(ways_s2_bucket),
    .s2_insert(ways_s2_insert),
    .s2_clear(ways_s2_clear),
    .s2_signature(ways_s2_signature),
    .s2_locator(ways_s2_locator),
    .s2_way(ways_s2_way),
    .s2_hit(s2_hit),
    .s2_hit_way(s2_hit_way),
    .s2_hit_locator(s2_hit_locator),
    .st_stale_way(st_stale_way),
    .sweep(reset_sweep),
    .sweep_row(sweep_row),
    .ways_busy(ways_busy)
  );

  // PIPELINE
  fpi_slice_pipe u_pipe (
    .clk(slice_clk),
    .rst_n(rst_sync_n),
    .stream_valid(stream_valid),
    .stream_release(stream_release),
    .second_lookup(second_lookup),
    .lookup_seq(lookup_seq),
    .lookup_tag(lookup_tag),
    .lookup_hash(lookup_hash),
    .release_seq(release_seq),
    .take_lookup(take_lookup),
    .take_release(take_release),
    .commit_lookup(commit_lookup),
    .commit_release(commit_release),
    .reject(reject),
    .rewind(rewind),
    .rewind_release(rewind_release),
    .rewind_lookup(rewind_lookup),
    .insert_valid(insert_valid),
    .insert_bucket(insert_bucket),
    .insert_signature(insert_signature),
    .insert_locator(insert_locator),
    .take_insert(take_insert),
    .s1_lookup(s1_lookup),
    .s1_release(s1_release),
    .s1_replay(s1_replay),
    .s1_key(s1_key),
    .s1_seq(s1_seq),
    .s1_release_seq(s1_release_seq),
    .s1_tag(s1_tag),
    .s1_entry(s1_entry),
    .skip(skip),
    .match(match),
    .match_entry(match_entry),
    .free_entry(free_entry),
    .entry_seq(entry_seq),
    .entry_tag(entry_tag),
    .entry_signature(entry_signature),
    .entry_locator(entry_locator),
    .entry_failed(entry_failed),
    .s3_unique(s3_unique),
    .s3_candidate(s3_candidate),
    .s3_waiter(s3_waiter),
    .s3_entry(s3_entry),
    .s3_locator(s3_locator),
    .s4_entry(s4_entry),
    .reference_tag(reference_tag),
    .replay_ready(replay_ready),
    .replay_entry(replay_entry),
    .take_replay(take_replay),
    .restore_replay(restore_replay),
    .clear_ready(clear_ready),
    .clear_entry(clear_entry),
    .clear_bucket(clear_bucket),
    .clear_way(clear_way),
    .take_clear(take_clear),
    .bloom_read(bloom_read),
    .bloom_s0_word(bloom_s0_word),
    .bloom_s1_probe(bloom_s1_probe),
    .bloom_s1_word(bloom_s1_word),
    .bloom_s1_bits(bloom_s1_bits),
    .bloom_s2_allocate(bloom_s2_allocate),
    .bloom_s2_word(bloom_s2_word),
    .s2_negative(s2_negative),
    .bank_writing(bank_writing),
    .hold_lookups(hold_lookups),
    .ways_read(ways_read),
    .ways_s0_bucket(ways_s0_bucket),
    .ways_s1_read(ways_s1_read),
    .ways_s1_bucket(ways_s1_bucket),
    .ways_s2_read(ways_s2_read),
    .ways_s2_bucket(ways_s2_bucket),
    .ways_s2_insert(ways_s2_insert),
    .ways_s2_clear(ways_s2_clear),
    .ways_s2_signature(ways_s2_signature),
    .ways_s2_locator(ways_s2_locator),
    .ways_s2_way(ways_s2_way),
    .s2_hit(s2_hit),
    .s2_hit_way(s2_hit_way),
    .s2_hit_locator(s2_hit_locator),
    .ways_busy(ways_busy),
    .rs_valid(rs_valid),
    .rs_seq(rs_seq),
    .rs_entry(rs_entry),
    .rs_tag(rs_tag),
    .rs_kind(rs_kind),
    .rs_replay(rs_replay),
    .rs_locator(rs_locator),
    .rs_way(rs_way),
    .rs_ref_tag(rs_ref_tag),
    .rs_hash(rs_hash),
    .rs_credit(rs_credit),
    .lk_free_copy(lk_free_copy),
    .lk_free_release(lk_free_release),
    .st_false_match(st_false_match),
    .busy(pipe_busy)
  );

endmodule
