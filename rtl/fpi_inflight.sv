// In-flight table of an index slice: match and allocate, waiter state, replays, way clears and miss requests.
module fpi_inflight
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // S1 MATCH, ALLOCATE AND RETIRE
  input  logic s1_lookup,
  input  logic s1_release,
  input  logic s1_replay,
  input  logic [BUCKET_BITS+SIG_BITS-1:0] s1_key,
  input  logic [SEQ_BITS-1:0] s1_seq,
  input  logic [SEQ_BITS-1:0] s1_release_seq,
  input  logic [TAG_BITS-1:0] s1_tag,
  input  logic [ENTRY_BITS-1:0] s1_entry,
  input  logic [INFLIGHT_ENTRIES-1:0] skip,
  output logic match,
  output logic [ENTRY_BITS-1:0] match_entry,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic [SEQ_BITS-1:0] entry_seq,       // of s1_entry
  output logic [TAG_BITS-1:0] entry_tag,
  output logic [SIG_BITS-1:0] entry_signature,
  output logic [LOCATOR_BITS-1:0] entry_locator,
  output logic entry_failed,

  // S3 OUTCOMES
  input  logic s3_unique,
  input  logic s3_candidate,
  input  logic s3_waiter,                // probe miss, or a way clear done
  input  logic [ENTRY_BITS-1:0] s3_entry,
  input  logic [LOCATOR_BITS-1:0] s3_locator,

  // S4 COPY REFERENCE
  input  logic [ENTRY_BITS-1:0] s4_entry,
  output logic [TAG_BITS-1:0] reference_tag,

  // WORK FOR S0
  output logic replay_ready,
  output logic [ENTRY_BITS-1:0] replay_entry,
  input  logic take_replay,
  input  logic restore_replay,           // of s1_entry
  output logic clear_ready,
  output logic [ENTRY_BITS-1:0] clear_entry,
  output logic [BUCKET_BITS-1:0] clear_bucket,
  output logic [1:0] clear_way,
  input  logic take_clear,

  // VERIFY OUTCOMES AND FILL DONE
  input  logic vf_valid,
  input  logic [ENTRY_BITS-1:0] vf_entry,
  input  logic [1:0] vf_way,
  input  logic vf_equal,
  input  logic vf_clear,
  input  logic fd_valid,
  input  logic [ENTRY_BITS-1:0] fd_entry,
  input  logic [LOCATOR_BITS-1:0] fd_locator,
  input  logic fd_failed,

  // MISS REQUESTS
  output logic ms_valid,
  input  logic ms_ready,
  output logic [SEQ_BITS-1:0] ms_seq,
  output logic [ENTRY_BITS-1:0] ms_entry,

  output logic busy
);

  localparam int KEY_BITS = BUCKET_BITS + SIG_BITS;

  localparam logic [1:0] PROBING = 2'd0;
  localparam logic [1:0] VERIFYING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] SETTLED = 2'd3;

  function automatic logic [INFLIGHT_ENTRIES-1:0] first_one(input logic [INFLIGHT_ENTRIES-1:0] bits);
    logic found;
    found = 1'b0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      first_one[i] = bits[i] && !found;
      found = found || bits[i];
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [INFLIGHT_ENTRIES-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (one_hot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  // TABLE
  logic [INFLIGHT_ENTRIES-1:0] valid_q;
  logic [INFLIGHT_ENTRIES-1:0][1:0] state_q;
  logic [SEQ_BITS-1:0] seq_q [INFLIGHT_ENTRIES];
  logic [TAG_BITS-1:0] tag_q [INFLIGHT_ENTRIES];
  logic [KEY_BITS-1:0] key_q [INFLIGHT_ENTRIES];
  logic [LOCATOR_BITS-1:0] locator_q [INFLIGHT_ENTRIES];

  // PENDING WORK
  logic [INFLIGHT_ENTRIES-1:0] replay_q;        // replay not yet taken at S0
  logic [INFLIGHT_ENTRIES-1:0] failed_q;
  logic [INFLIGHT_ENTRIES-1:0] clear_q;
  logic [1:0] clear_way_q [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0] miss_q;

  // PORT CAPTURE
  logic vf_valid_q;
  logic [ENTRY_BITS-1:0] vf_entry_q;
  logic [1:0] vf_way_q;
  logic vf_equal_q;
  logic vf_clear_q;
  logic fd_valid_q;
  logic [ENTRY_BITS-1:0] fd_entry_q;
  logic [LOCATOR_BITS-1:0] fd_locator_q;
  logic fd_failed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vf_valid_q <= 1'b0;
      fd_valid_q <= 1'b0;
    end else begin
      vf_valid_q <= vf_valid;
      fd_valid_q <= fd_valid;
    end
  end

  always_ff @(posedge clk) begin
    vf_entry_q <= vf_entry;
    vf_way_q <= vf_way;
    vf_equal_q <= vf_equal;
    vf_clear_q <= vf_clear;
    fd_entry_q <= fd_entry;
    fd_locator_q <= fd_locator;
    fd_failed_q <= fd_failed;
  end

  // S1 COMPARES
  logic [INFLIGHT_ENTRIES-1:0] key_equal;
  logic [INFLIGHT_ENTRIES-1:0] seq_equal;
  logic [INFLIGHT_ENTRIES-1:0] retire_one;
  logic [INFLIGHT_ENTRIES-1:0] lookup_hits;
  logic [INFLIGHT_ENTRIES-1:0] free_one;
  logic allocate;

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      key_equal[i] = key_q[i] == s1_key;
      seq_equal[i] = seq_q[i] == s1_release_seq;
      retire_one[i] = s1_release && valid_q[i] && seq_equal[i];
    end
  end

  // A lookup at S1 together with a release came in behind it, after that verdict had left, so
  // the entry that the release retires is left out of its match.
  assign lookup_hits = valid_q & ~retire_one & key_equal & ~skip;
  assign match = lookup_hits != '0;
  assign match_entry = encode(first_one(lookup_hits));
  assign free_one = first_one(~valid_q);
  assign free_entry = encode(free_one);
  assign allocate = s1_lookup && !match;

  assign entry_seq = seq_q[s1_entry];
  assign entry_tag = tag_q[s1_entry];
  assign entry_signature = key_q[s1_entry][SIG_BITS-1:0];
  assign entry_locator = locator_q[s1_entry];
  assign entry_failed = failed_q[s1_entry];

  assign reference_tag = tag_q[s4_entry];

  // PICKS FOR S0 AND THE MISS PORT
  logic [INFLIGHT_ENTRIES-1:0] clear_one;
  logic [INFLIGHT_ENTRIES-1:0] miss_one;
  logic miss_load;

  assign replay_ready = replay_q != '0;
  assign replay_entry = encode(first_one(replay_q));
  assign clear_one = first_one(clear_q);
  assign clear_ready = clear_q != '0;
  assign clear_entry = encode(clear_one);
  assign clear_bucket = key_q[clear_entry][KEY_BITS-1 -: BUCKET_BITS];
  assign clear_way = clear_way_q[clear_entry];
  assign miss_one = first_one(miss_q);
  assign miss_load = miss_q != '0 && (!ms_valid || ms_ready);

  // ENTRY EVENTS
  logic [INFLIGHT_ENTRIES-1:0] allocate_one;
  logic [INFLIGHT_ENTRIES-1:0] write_one;
  logic [INFLIGHT_ENTRIES-1:0] replayed_one;
  logic [INFLIGHT_ENTRIES-1:0] outcome_one;
  logic [INFLIGHT_ENTRIES-1:0] verify_one;
  logic [INFLIGHT_ENTRIES-1:0] fill_one;

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      allocate_one[i] = allocate && free_one[i];
      write_one[i] = s1_lookup && free_one[i];
      replayed_one[i] = s1_replay && s1_entry == ENTRY_BITS'(i);
      outcome_one[i] = (s3_unique || s3_candidate || s3_waiter) && s3_entry == ENTRY_BITS'(i);
      verify_one[i] = vf_valid_q && vf_entry_q == ENTRY_BITS'(i) && valid_q[i] && state_q[i] == VERIFYING;
      fill_one[i] = fd_valid_q && fd_entry_q == ENTRY_BITS'(i);
    end
  end

  // ENTRY DATA
  // A waiter replays with the locator that its fill done brings. Inserts never write an entry,
  // because an insert of another fill with the same key would give it the wrong container.
  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (write_one[i]) begin
        seq_q[i] <= s1_seq;
        tag_q[i] <= s1_tag;
        key_q[i] <= s1_key;
      end
      if (fill_one[i]) begin
        locator_q[i] <= fd_locator_q;
      end else if (outcome_one[i] && s3_candidate) begin
        locator_q[i] <= s3_locator;
      end
      if (verify_one[i]) begin
        clear_way_q[i] <= vf_way_q;
      end
    end
  end

  // ENTRY STATE
  // These events never meet on one entry. The allocation waits for the S1 match, so it comes
  // last.
  logic [INFLIGHT_ENTRIES-1:0][1:0] state_next;

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      state_next[i] = state_q[i];
      if (replayed_one[i]) begin
        state_next[i] = SETTLED;
      end else if (outcome_one[i]) begin
        if (s3_unique) begin
          state_next[i] = SETTLED;
        end else if (s3_candidate) begin
          state_next[i] = VERIFYING;
        end else begin
          state_next[i] = WAITING;
        end
      end else if (verify_one[i]) begin
        if (vf_equal_q) begin
          state_next[i] = SETTLED;
        end else if (!vf_clear_q) begin
          state_next[i] = WAITING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
        state_q[i] <= PROBING;
      end
    end else begin
      valid_q <= allocate_one | (valid_q & ~retire_one);
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
        state_q[i] <= allocate_one[i] ? PROBING : state_next[i];
      end
    end
  end

  // PENDING REPLAYS, CLEARS AND MISSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= '0;
      failed_q <= '0;
      clear_q <= '0;
      miss_q <= '0;
    end else begin
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
        if (fill_one[i]) begin
          replay_q[i] <= 1'b1;
          failed_q[i] <= fd_failed_q;
        end else if (take_replay && replay_entry == ENTRY_BITS'(i)) begin
          replay_q[i] <= 1'b0;
        end else if (restore_replay && s1_entry == ENTRY_BITS'(i)) begin
          replay_q[i] <= 1'b1;
        end

        if (verify_one[i] && !vf_equal_q && vf_clear_q) begin
          clear_q[i] <= 1'b1;
        end else if (take_clear && clear_one[i]) begin
          clear_q[i] <= 1'b0;
        end

        if ((verify_one[i] && !vf_equal_q && !vf_clear_q) || (outcome_one[i] && s3_waiter)) begin
          miss_q[i] <= 1'b1;
        end else if (miss_load && miss_one[i]) begin
          miss_q[i] <= 1'b0;
        end
      end
    end
  end

  // MISS PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_valid <= 1'b0;
    end else begin
      ms_valid <= miss_q != '0 || (ms_valid && !ms_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      ms_seq <= seq_q[encode(miss_one)];
      ms_entry <= encode(miss_one);
    end
  end

  assign busy = vf_valid_q || fd_valid_q || replay_q != '0 || clear_q != '0 || miss_q != '0 || ms_valid;

  // CHECKS
  // Every accepted lookup holds a reserved entry, so an allocation always finds one.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !allocate || free_one != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_STAGES) === 1'b1 |-> !s1_release || (retire_one != '0 && (retire_one & (retire_one - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_STAGES) === 1'b1 |-> !fd_valid_q || (valid_q[fd_entry_q] && state_q[fd_entry_q] == WAITING && !replay_q[fd_entry_q]));

endmodule
