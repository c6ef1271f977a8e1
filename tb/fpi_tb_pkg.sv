package fpi_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_INDEX_BITS = 8'h03;
  localparam bit [7:0] REG_INDEX_BASE_LO = 8'h04;
  localparam bit [7:0] REG_INDEX_BASE_HI = 8'h05;
  localparam bit [7:0] REG_CONTAINER_BASE_LO = 8'h06;
  localparam bit [7:0] REG_CONTAINER_BASE_HI = 8'h07;
  localparam bit [7:0] REG_LOOKUPS = 8'h10;
  localparam bit [7:0] REG_UNIQUES = 8'h11;
  localparam bit [7:0] REG_DUPLICATES = 8'h12;
  localparam bit [7:0] REG_COPIES = 8'h13;
  localparam bit [7:0] REG_INDEX_READS = 8'h14;
  localparam bit [7:0] REG_CONTAINER_READS = 8'h15;
  localparam bit [7:0] REG_AXI_ERRORS = 8'h16;
  localparam bit [7:0] REG_LOST_SIGNATURE = 8'h17;
  localparam bit [7:0] REG_LOST_AXI = 8'h18;
  localparam bit [7:0] REG_FALSE_MATCHES = 8'h19;
  localparam bit [7:0] REG_STALE_WAYS = 8'h1A;
  localparam bit [7:0] REG_BLOOM_CLEARS = 8'h1B;
  localparam bit [31:0] ID_VALUE = 32'h4650_4901;

  // VERDICT KINDS
  localparam bit [1:0] KIND_UNIQUE = 2'd0;
  localparam bit [1:0] KIND_DUPLICATE = 2'd1;
  localparam bit [1:0] KIND_COPY = 2'd2;

  // TIMING OF THE SPECIFICATION
  localparam int SWEEP_CYCLES = 256;        // memory sweep after rst_n
  localparam int READY_CYCLES = 300;        // fp_ready high at the latest
  localparam int ROB_SLOTS = 256;
  localparam int RING_TAKEN_CYCLES = 12;    // a taken frame leaves within this
  localparam int RESERVED_BUCKET = 255;     // bucket row kept out of bulk containers

  // RUN STATE
  int errors = 0;
  real clk_period = 1.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Each component draws from its own stream, so the stimulus stays the same when
  // another component's timing changes.
  longint unsigned stimulus_state = 64'd1;
  longint unsigned driver_state = 64'd2;
  longint unsigned memory_state = 64'd3;
  longint unsigned ring_state = 64'd4;

  function automatic longint unsigned next_random(inout longint unsigned state);
    longint unsigned value;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    value = state;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_streams(int seed);
    longint unsigned base = longint'(seed) * 64'hD6E8_FEB8_6659_FD93;
    stimulus_state = base ^ 64'h1111;
    driver_state = base ^ 64'h2222;
    memory_state = base ^ 64'h3333;
    ring_state = base ^ 64'h4444;
  endfunction

  function automatic longint unsigned random64();
    return next_random(stimulus_state);
  endfunction

  function automatic int below(int bound);
    if (bound <= 0)
      return 0;
    return int'(random64() % longint'(bound));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // CONFIGURATION HELD BY THE DESIGN
  int index_bits = 20;
  longint unsigned index_base = 0;
  longint unsigned container_base = 0;

  function automatic void config_reset();
    index_bits = 20;
    index_base = 0;
    container_base = 0;
  endfunction

  // FINGERPRINT FIELDS
  function automatic int slice_of(bit [255:0] hash);
    return int'(hash[255:254]);
  endfunction

  function automatic bit [57:0] key_of(bit [255:0] hash);
    return hash[255:198];
  endfunction

  function automatic longint unsigned index_bucket(bit [255:0] hash);
    longint unsigned number = longint'(hash[160:129]);
    if (index_bits >= 32)
      return number;
    return number & ((64'd1 << index_bits) - 64'd1);
  endfunction

  // DRAM IMAGE
  bit [511:0] index_words[longint unsigned];
  int index_used[longint unsigned];
  bit [255:0] container_entries[bit [46:0]];     // by {container, entry}
  bit container_known[bit [39:0]];
  bit [46:0] stored_at[bit [255:0]];              // every stored fingerprint, exactly once
  bit [39:0] containers[$];
  bit index_error[longint unsigned];              // buckets whose read answers with an error
  int container_error_beat[bit [39:0]];           // containers whose read fails on this beat
  int container_latency[bit [39:0]];
  int index_latency[longint unsigned];


  function automatic void index_add(longint unsigned bucket, bit [47:0] signature,
                                    bit [39:0] container, bit [6:0] entry, bit valid);
    bit [127:0] item;
    int position;
    if (!index_words.exists(bucket)) begin
      bit [511:0] word = {random64(), random64(), random64(), random64(),
                          random64(), random64(), random64(), random64()};
      for (int e = 0; e < 4; e++)
        word[128 * e + 127] = 1'b0;
      index_words[bucket] = word;
      index_used[bucket] = 0;
    end
    position = index_used[bucket];
    item = {random64(), random64()};
    item[47:0] = signature;
    item[87:48] = container;
    item[94:88] = entry;
    item[127] = valid;
    index_words[bucket][128 * position +: 128] = item;
    index_used[bucket] = position + 1;
  endfunction

  function automatic void make_room(inout bit [255:0] hash, input int need);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      longint unsigned bucket = index_bucket(hash);
      if (!index_used.exists(bucket) || index_used[bucket] + need <= 4)
        return;
      hash[160:129] = random64();
    end
    fail("bench: the DRAM index has no room left");
  endfunction

  // Entry k of a container is in slice k mod 4. Bulk entries go round the bucket
  // rows of their slice in turn, so 16 resident containers put at most three
  // signatures in any bucket. Rows from BULK_BUCKETS up are kept for directed cases.
  localparam int BULK_BUCKETS = 250;
  int placed[4] = '{0, 0, 0, 0};

  function automatic void place(inout bit [255:0] hash, input int entry, input int bucket);
    int slice = entry % 4;
    hash[255:254] = 2'(slice);
    if (bucket >= 0)
      hash[253:246] = 8'(bucket);
    else begin
      hash[253:246] = 8'(placed[slice] % BULK_BUCKETS);
      placed[slice]++;
    end
  endfunction

  // The first `special` entries go to bucket row `special_bucket`.
  function automatic bit [39:0] new_container(int special = 0, int special_bucket = RESERVED_BUCKET,
                                              int decoy_percent = 10);
    bit [39:0] container;
    do
      container = random64();
    while (container == 0 || container_known.exists(container));
    container_known[container] = 1;
    containers.push_back(container);
    for (int entry = 0; entry < 128; entry++) begin
      bit [255:0] hash = random256();
      bit decoy = chance(decoy_percent);
      longint unsigned bucket;
      place(hash, entry, entry < special ? special_bucket : -1);
      while (stored_at.exists(hash))
        hash[128:0] = random256();
      make_room(hash, decoy ? 2 : 1);
      bucket = index_bucket(hash);
      if (decoy)
        index_add(bucket, hash[245:198], random64(), random64(), 1'b0);
      index_add(bucket, hash[245:198], container, entry, 1'b1);
      container_entries[{container, 7'(entry)}] = hash;
      stored_at[hash] = {container, 7'(entry)};
    end
    return container;
  endfunction

  // Replaces a stored fingerprint. A changed signature or index bucket gets an index
  // entry of its own, and the old entry is left to name a fingerprint nobody looks up.
  function automatic bit [255:0] put_entry(bit [39:0] container, int entry, bit [255:0] hash);
    bit [46:0] place = {container, 7'(entry)};
    bit [255:0] old = container_entries[place];
    if (hash[245:198] != old[245:198] || index_bucket(hash) != index_bucket(old)) begin
      make_room(hash, 1);
      index_add(index_bucket(hash), hash[245:198], container, 7'(entry), 1'b1);
    end
    stored_at.delete(old);
    container_entries[place] = hash;
    stored_at[hash] = place;
    return hash;
  endfunction

  function automatic bit [255:0] stored_hash(bit [39:0] container, int entry);
    return container_entries[{container, 7'(entry)}];
  endfunction

  function automatic bit [255:0] fresh_hash(int slice = -1);
    bit [255:0] hash = random256();
    if (slice >= 0)
      hash[255:254] = slice;
    if (hash[253:246] >= BULK_BUCKETS)
      hash[253:246] = 8'(below(BULK_BUCKETS));
    return hash;
  endfunction

  // Same slice, bucket and signature, everything else new.
  function automatic bit [255:0] key_collider(bit [255:0] hash);
    bit [255:0] other = random256();
    other[255:198] = hash[255:198];
    return other;
  endfunction

  // Same slice, bucket, signature, Bloom bits and index bucket.
  function automatic bit [255:0] full_collider(bit [255:0] hash);
    bit [255:0] other = hash;
    other[128:0] = random256();
    return other;
  endfunction

  // An unstored fingerprint whose first index match names another stored fingerprint.
  function automatic bit [255:0] stale_hash(int slice = -1);
    bit [255:0] hash = fresh_hash(slice);
    bit [39:0] container = containers[below(containers.size())];
    int entry = below(128);
    make_room(hash, 1);
    index_add(index_bucket(hash), hash[245:198], container, entry, 1'b1);
    return hash;
  endfunction

  function automatic void forget_dram();
    index_words.delete();
    index_used.delete();
    container_entries.delete();
    container_known.delete();
    stored_at.delete();
    containers.delete();
    index_error.delete();
    container_error_beat.delete();
    container_latency.delete();
    index_latency.delete();
  endfunction

  // STIMULUS
  typedef struct {
    bit [255:0] hash;
    bit [15:0] tag;
    int gap;
  } stimulus_t;

  stimulus_t stimulus[$];
  int tags_issued = 0;
  int tag_base = 0;

  function automatic bit [15:0] offer(bit [255:0] hash, int gap = 0);
    stimulus_t item;
    item.hash = hash;
    item.tag = 16'(tag_base + tags_issued);
    item.gap = gap;
    tags_issued++;
    stimulus.push_back(item);
    return item.tag;
  endfunction

  // driver settings
  int gap_percent = 0;          // chance of idle cycles before an offer
  int gap_longest = 0;
  int withdraw_percent = 0;     // chance of dropping an offer that was not taken
  int res_ready_percent = 100;
  int res_ready_stall = 0;      // chance per cycle of a long res_ready stall

  // SCOREBOARD STATE
  typedef struct {
    bit [255:0] hash;
    bit [15:0] tag;
    longint accept;
    int serial;
  } lookup_t;

  typedef struct {
    int serial;
    longint accept;
    longint depart;
    int latency;
    bit [1:0] kind;
    bit [39:0] container;
    bit [6:0] entry;
    bit [15:0] ref_tag;
  } record_t;

  lookup_t pending[$];
  record_t record_of[int];      // by tag
  longint clk_cycle = 0;
  int accepted_serial = 0;      // serial of the next lookup to be accepted
  int departed_serial = 0;      // serial of the oldest lookup without a verdict
  int epoch = 0;
  bit clk_reset_seen = 0;
  bit domain_ready = 0;         // fp_ready seen high since the last reset
  int lookups_counted = 0;
  int uniques_counted = 0;
  int duplicates_counted = 0;
  int copies_counted = 0;
  longint last_verdict_cycle = 0;
  int most_held[4] = '{0, 0, 0, 0};   // entries surely held in one slice

  // AXI MODEL STATE
  int memory_latency_least = 10;
  int memory_latency_most = 40;
  int arready_percent = 100;
  int beat_gap_percent = 0;
  bit interleave = 1;
  bit reorder = 1;
  int orphans_to_send = 0;
  bit orphan_on_waiting = 0;    // orphans go to the ID of a read address not yet taken
  int index_reads_seen = 0;
  int container_reads_seen = 0;
  int error_beats_seen = 0;
  int orphan_beats_seen = 0;
  int reads_outstanding = 0;
  bit beat_waiting = 0;
  int reads_of_container[bit [39:0]];
  longint fill_done_cycle[bit [39:0]];

  // RING MASTER MAILBOX
  typedef struct {
    bit [47:0] frame;
    int offset;                 // ring_clk cycles after the burst starts
  } ring_launch_t;

  typedef struct {
    bit [47:0] frame;
    longint arrival;
  } ring_reply_t;

  ring_launch_t ring_launches[$];
  ring_reply_t ring_replies[$];
  longint ring_launched_at[$];
  real ring_first_launch_ns = 0.0;
  int ring_expected = 1;
  int ring_timeout = 20;
  bit ring_start = 0;
  bit ring_busy = 0;
  bit ring_finished = 0;

  function automatic bit [47:0] make_frame(bit write, bit [7:0] address, bit [31:0] data,
                                           bit [4:0] hop = 0, bit done = 0, bit error = 0);
    return {write, done, error, hop, address, data};
  endfunction

endpackage
