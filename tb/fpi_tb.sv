module fpi_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fpi_tb_pkg::*;
  import fpi_tb_rules::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  real rst_minimum_ns = 40.0;
  real ring_rst_minimum_ns = 40.0;
  string test_name = "workload";
  int seed = 1;

  // DESIGN PORTS
  logic fp_valid;
  logic fp_ready;
  logic [15:0] fp_tag;
  logic [255:0] fp_hash;
  logic res_valid;
  logic res_ready;
  logic [15:0] res_tag;
  logic [1:0] res_kind;
  logic [39:0] res_container;
  logic [6:0] res_entry;
  logic [15:0] res_ref_tag;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [20:0] scan_out;

  fpi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_tag(fp_tag),
    .fp_hash(fp_hash),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_kind(res_kind),
    .res_container(res_container),
    .res_entry(res_entry),
    .res_ref_tag(res_ref_tag),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // BENCH COMPONENTS
  fpi_tb_hash_driver u_driver (
    .clk(clk),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_tag(fp_tag),
    .fp_hash(fp_hash),
    .res_ready(res_ready)
  );

  fpi_tb_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_tag(fp_tag),
    .fp_hash(fp_hash),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_kind(res_kind),
    .res_container(res_container),
    .res_entry(res_entry),
    .res_ref_tag(res_ref_tag),
    .axi_arvalid(axi_arvalid),
    .axi_rready(axi_rready)
  );

  fpi_tb_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  fpi_tb_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN CONTROL
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A point between clk edges, for asynchronous events.
  task automatic off_edge();
    @(posedge clk);
    #(0.37 * period_ns);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!domain_ready) begin
      @(posedge clk);
      waited++;
      if (waited > READY_CYCLES + 200) begin
        fail("fp_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet(int settle = 40);
    int idle = 0;
    int waited = 0;
    while (idle < settle) begin
      @(posedge clk);
      waited++;
      if (stimulus.size() == 0 && pending.size() == 0 && reads_outstanding == 0
          && !beat_waiting && orphans_to_send == 0)
        idle++;
      else
        idle = 0;
      if (waited > 200000) begin
        fail($sformatf("no quiet point: %0d lookups waiting, %0d lookups not offered, %0d reads outstanding",
                       pending.size(), stimulus.size(), reads_outstanding));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int count);
    int waited = 0;
    while (lookups_counted < count && stimulus.size() > 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic void memory_defaults();
    memory_latency_least = 10;
    memory_latency_most = 40;
    arready_percent = 100;
    beat_gap_percent = 0;
    interleave = 1;
    reorder = 1;
    container_latency.delete();
    index_latency.delete();
  endfunction

  function automatic void driver_defaults();
    gap_percent = 0;
    gap_longest = 0;
    withdraw_percent = 0;
    res_ready_percent = 100;
    res_ready_stall = 0;
  endfunction

  // RING ACCESS
  task automatic ring_run(int expected, int timeout = 20);
    ring_expected = expected;
    ring_timeout = timeout;
    ring_finished = 0;
    ring_start = 1;
    while (!ring_finished)
      @(posedge clk);
  endtask

  // Clears the last burst's record, so that a wait on the launch sees this burst's.
  function automatic void ring_prepare();
    ring_launches.delete();
    ring_launched_at.delete();
    ring_replies.delete();
  endfunction

  task automatic wait_until(real when_ns);
    if (when_ns > $realtime)
      #(when_ns - $realtime);
  endtask

  function automatic void ring_add(bit [47:0] frame, int offset);
    ring_launch_t launch;
    launch.frame = frame;
    launch.offset = offset;
    ring_launches.push_back(launch);
  endfunction

  function automatic void check_taken(bit [47:0] sent, bit [47:0] reply, int latency, string what);
    if (reply[46] !== 1'b1)
      fail($sformatf("%s: the returned frame %012h does not have done set", what, reply));
    if (reply[44:40] != 5'd0 || reply[47] != sent[47] || reply[39:32] != sent[39:32])
      fail($sformatf("%s: returned frame %012h does not match the frame sent, %012h", what, reply, sent));
    if (latency > RING_TAKEN_CYCLES)
      fail($sformatf("%s: the frame came back after %0d ring_clk cycles", what, latency));
  endfunction

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data,
                             output bit returned, output bit [47:0] reply);
    bit [47:0] sent = make_frame(write, address, data);
    ring_prepare();
    ring_add(sent, 0);
    ring_run(1);
    returned = ring_replies.size() > 0;
    reply = '0;
    if (returned) begin
      reply = ring_replies[0].frame;
      check_taken(sent, reply, int'(ring_replies[0].arrival - ring_launched_at[0]),
                  $sformatf("%s of register %02h", write ? "write" : "read", address));
    end
    if (ring_replies.size() > 1)
      fail($sformatf("%0d frames came back for one access to register %02h", ring_replies.size(), address));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    bit returned;
    bit [47:0] reply;
    ring_access(1'b0, address, 32'd0, returned, reply);
    data = reply[31:0];
    if (!returned)
      fail($sformatf("read of register %02h: the frame never came back", address));
    else if (reply[45])
      fail($sformatf("read of register %02h answered with error", address));
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit returned;
    bit [47:0] reply;
    ring_access(1'b1, address, data, returned, reply);
    if (!returned)
      fail($sformatf("write of register %02h: the frame never came back", address));
    else if (reply[45])
      fail($sformatf("write of register %02h answered with error", address));
    else if (reply[31:0] != data)
      fail($sformatf("write of %08h to register %02h came back with data %08h", data, address, reply[31:0]));
  endtask

  task automatic expect_register(bit [7:0] address, string name, longint least, longint most,
                                 string where = "");
    bit [31:0] value;
    ring_read(address, value);
    if (longint'(value) < least || longint'(value) > most) begin
      if (least == most)
        fail($sformatf("%s%s reads %0d, expected %0d", where, name, value, least));
      else
        fail($sformatf("%s%s reads %0d, expected %0d to %0d", where, name, value, least, most));
    end
  endtask

  task automatic configure(int bits, longint unsigned new_index_base, longint unsigned new_container_base);
    ring_write(REG_INDEX_BITS, bits);
    ring_write(REG_INDEX_BASE_LO, new_index_base[31:0]);
    ring_write(REG_INDEX_BASE_HI, new_index_base[63:32]);
    ring_write(REG_CONTAINER_BASE_LO, new_container_base[31:0]);
    ring_write(REG_CONTAINER_BASE_HI, new_container_base[63:32]);
    index_bits = bits;
    index_base = new_index_base & ~64'd63;
    container_base = new_container_base & ~64'd4095;
  endtask

  task automatic check_configuration(string where);
    expect_register(REG_INDEX_BITS, "INDEX_BITS", index_bits, index_bits, where);
    expect_register(REG_INDEX_BASE_LO, "INDEX_BASE_LO", index_base[31:0], index_base[31:0], where);
    expect_register(REG_INDEX_BASE_HI, "INDEX_BASE_HI", index_base[63:32], index_base[63:32], where);
    expect_register(REG_CONTAINER_BASE_LO, "CONTAINER_BASE_LO", container_base[31:0], container_base[31:0], where);
    expect_register(REG_CONTAINER_BASE_HI, "CONTAINER_BASE_HI", container_base[63:32], container_base[63:32], where);
  endtask

  // Counters at a quiet point against the bench's own counts since rst_n.
  task automatic check_counters(string where);
    string at = {where, ": "};
    expect_register(REG_LOOKUPS, "LOOKUPS", lookups_counted, lookups_counted, at);
    expect_register(REG_UNIQUES, "UNIQUES", uniques_counted, uniques_counted, at);
    expect_register(REG_DUPLICATES, "DUPLICATES", duplicates_counted, duplicates_counted, at);
    expect_register(REG_COPIES, "COPIES", copies_counted, copies_counted, at);
    expect_register(REG_INDEX_READS, "INDEX_READS", index_reads_seen, index_reads_seen, at);
    expect_register(REG_CONTAINER_READS, "CONTAINER_READS", container_reads_seen, container_reads_seen, at);
    expect_register(REG_AXI_ERRORS, "AXI_ERRORS", error_beats_seen + orphan_beats_seen,
                    error_beats_seen + orphan_beats_seen, at);
    expect_register(REG_LOST_SIGNATURE, "LOST_SIGNATURE", lost_signature_least, lost_signature_most, at);
    expect_register(REG_LOST_AXI, "LOST_AXI", lost_axi_least, lost_axi_most, at);
    expect_register(REG_FALSE_MATCHES, "FALSE_MATCHES", false_match_least, false_match_most, at);
    expect_register(REG_STALE_WAYS, "STALE_WAYS", 0, stale_way_most, at);
    expect_register(REG_BLOOM_CLEARS, "BLOOM_CLEARS", bloom_clears_requested, bloom_clears_requested, at);
    expect_register(REG_STATUS, "STATUS", 1, 1, at);
    expect_register(REG_CONTROL, "CONTROL", 0, 0, at);
  endtask

  task automatic read_counter(bit [7:0] address, output int value);
    bit [31:0] data;
    ring_read(address, data);
    value = int'(data);
  endtask

  // RESETS
  task automatic start_up();
    // Both resets are low from time 0 and rise together at their minimum length,
    // whatever state the design starts in.
    #(rst_minimum_ns - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic clk_reset_pulse(real length_ns, bit offer_first = 1);
    off_edge();
    rst_n = 1'b0;
    stimulus.delete();
    #(length_ns);
    rst_n = 1'b1;
    config_reset();
    // the first lookup is offered in the first cycle after rst_n rises
    if (offer_first)
      void'(offer(fresh_hash()));
  endtask

  // TRAFFIC
  int mix[8] = '{28, 24, 12, 6, 5, 12, 5, 8};
  bit [255:0] seen_stored[$];
  bit [255:0] seen_other[$];
  bit [255:0] recent[$];
  bit seen_before[bit [255:0]];

  function automatic void remember(bit [255:0] hash);
    if (!seen_before.exists(hash)) begin
      seen_before[hash] = 1;
      if (stored_at.exists(hash))
        seen_stored.push_back(hash);
      else
        seen_other.push_back(hash);
    end
    recent.push_back(hash);
    if (recent.size() > 16)
      void'(recent.pop_front());
  endfunction

  function automatic bit [255:0] pick(ref bit [255:0] list[$]);
    return list[below(list.size())];
  endfunction

  function automatic bit [255:0] traffic_hash();
    int roll = below(100);
    int total = 0;
    int kind;
    bit [255:0] hash;
    for (kind = 0; kind < 7; kind++) begin
      total += mix[kind];
      if (roll < total)
        break;
    end
    if ((kind == 1 || kind == 3) && seen_stored.size() == 0)
      kind = 0;
    if ((kind == 2 || kind == 4) && recent.size() == 0)
      kind = 0;
    if (kind == 7 && seen_other.size() == 0)
      kind = 5;
    case (kind)
      0: hash = stored_hash(containers[below(containers.size())], below(128));
      1: hash = pick(seen_stored);
      2: hash = recent[recent.size() - 1 - below(recent.size() < 8 ? recent.size() : 8)];
      3: hash = full_collider(pick(seen_stored));
      4: hash = key_collider(recent[recent.size() - 1 - below(recent.size() < 8 ? recent.size() : 8)]);
      5: hash = fresh_hash();
      6: hash = stale_hash();
      default: hash = pick(seen_other);
    endcase
    remember(hash);
    return hash;
  endfunction

  task automatic push_traffic(int count);
    for (int i = 0; i < count; i++)
      void'(offer(traffic_hash()));
  endtask

  function automatic void make_containers(int count);
    for (int i = 0; i < count; i++)
      void'(new_container());
  endfunction

  // WORKLOAD
  task automatic test_workload();
    bit [39:0] group[8];
    bit [255:0] batch[64];
    bit [255:0] fetchers[8];
    bit [15:0] tags[64];
    int reads_before;
    longint first_accept;
    longint last_depart;
    int worst = 0;
    int batch_cycles;

    start_up();
    configure(20, 64'h0000_0010_0000_0000, 64'h0000_0200_0000_0000);
    for (int c = 0; c < 8; c++)
      group[c] = new_container();
    // evenly over the slices: entry k of a bulk container is in slice k mod 4
    for (int i = 0; i < 64; i++)
      batch[i] = stored_hash(group[i % 8], 4 * (i / 8) + i % 4);
    for (int c = 0; c < 8; c++)
      fetchers[c] = stored_hash(group[c], 100 + c);
    memory_latency_least = 20;
    memory_latency_most = 60;

    // warm-up: the first sightings set the Bloom bits, the second sightings fetch the containers
    for (int i = 0; i < 64; i++)
      void'(offer(batch[i]));
    for (int c = 0; c < 8; c++)
      void'(offer(fetchers[c]));
    wait_quiet();
    for (int c = 0; c < 8; c++)
      void'(offer(fetchers[c]));
    wait_quiet();

    // the batch, with fp_valid and res_ready held at 1
    reads_before = index_reads_seen + container_reads_seen;
    for (int i = 0; i < 64; i++)
      tags[i] = offer(batch[i]);
    wait_quiet(20);
    first_accept = record_of[int'(tags[0])].accept;
    last_depart = record_of[int'(tags[63])].depart;
    for (int i = 0; i < 64; i++) begin
      record_t record = record_of[int'(tags[i])];
      if (record.latency > worst)
        worst = record.latency;
      if (record.kind != KIND_DUPLICATE)
        fail($sformatf("batch lookup %0d (tag %04h) is not a duplicate", i, tags[i]));
    end
    if (index_reads_seen + container_reads_seen != reads_before)
      fail($sformatf("the batch read DRAM %0d times, so it was not all hits",
                     index_reads_seen + container_reads_seen - reads_before));
    batch_cycles = int'(last_depart - first_accept);
    $display("FIGURE batch_cycles %0d", batch_cycles);
    $display("FIGURE hit_latency %0d", worst);
    $display("FIGURE batch_start_ns %0.1f", (real'(first_accept) - 0.5) * period_ns);
    $display("FIGURE batch_end_ns %0.1f", (real'(last_depart) - 0.5) * period_ns);
    if (batch_cycles > 80)
      fail($sformatf("the 64-lookup batch took %0d cycles, the specification allows 80", batch_cycles));
    if (worst > 16)
      fail($sformatf("a hit took %0d cycles from acceptance to res_valid, the specification allows 16", worst));
    check_counters("after the batch");
  endtask

  // MIXED TRAFFIC
  task automatic test_traffic();
    bit odd = seed % 2;
    start_up();
    if (odd)
      configure(20, 64'h0000_1234_5678_0000, 64'h0000_0040_0000_0000);
    else
      // container addresses wrap past 2^64
      configure(12, 64'h0000_0000_8000_0000, 64'hFFFF_FFF0_0000_0000);
    make_containers(22);
    memory_latency_least = 5;
    memory_latency_most = odd ? 120 : 60;
    arready_percent = 70;
    beat_gap_percent = 20;
    interleave = odd;
    reorder = 1;
    gap_percent = 25;
    gap_longest = 6;
    withdraw_percent = 10;
    res_ready_percent = odd ? 75 : 50;
    res_ready_stall = odd ? 2 : 6;
    if (!odd)
      mix = '{20, 22, 20, 8, 8, 8, 6, 8};
    for (int chunk = 0; chunk < 3; chunk++) begin
      push_traffic(500);
      wait_quiet();
      check_counters($sformatf("after traffic chunk %0d", chunk));
    end
  endtask

  // DESIGN REVIEW CASES

  // DR-01: a lookup equal to an earlier one, at every acceptance offset up to
  // the earlier one's departure, must be a copy.
  task automatic case_release_overtake(bit with_stalls);
    bit [255:0] older[$];
    bit [39:0] pool[$];
    int gap = 0;
    int after = 0;
    int least = 1000;
    int most = -1000;
    int departs = 0;
    memory_latency_least = with_stalls ? 8 : 24;
    memory_latency_most = memory_latency_least;
    if (with_stalls)
      for (int i = 0; i < 20; i++)
        pool.push_back(new_container());
    // older misses: seen once, so their second sighting goes to DRAM
    for (int i = 0; i < 256; i++) begin
      bit [255:0] miss = with_stalls ? stored_hash(pool[i % 20], 4 * (i / 20) + 1) : fresh_hash(0);
      older.push_back(miss);
      void'(offer(miss));
    end
    wait_quiet();
    for (int i = 0; i < 256 && after < 2; i++) begin
      bit [255:0] twin = fresh_hash(1);
      bit [15:0] first_tag;
      bit [15:0] twin_tag;
      int offset;
      void'(offer(older[i]));
      first_tag = offer(twin);
      // fill the slice's queue; the container fill behind the older miss stalls S0 with inserts
      if (with_stalls)
        for (int j = 0; j < 6; j++)
          void'(offer(fresh_hash(1)));
      twin_tag = offer(twin, gap);
      wait_quiet(16);
      offset = int'(record_of[int'(twin_tag)].accept - record_of[int'(first_tag)].accept);
      departs = int'(record_of[int'(first_tag)].depart - record_of[int'(first_tag)].accept);
      if (offset < least)
        least = offset;
      if (offset > most)
        most = offset;
      if (offset >= departs)
        after++;
      gap++;
    end
    note($sformatf("DR-01%s: twin offsets %0d to %0d cycles, first verdict left after %0d",
                   with_stalls ? " with stalls" : "", least, most, departs));
    if (after < 2)
      fail("bench: DR-01 did not reach the departure of the first lookup");
    memory_defaults();
  endtask

  // DR-02: back-to-back Bloom sets on one word lose no bits.
  task automatic case_bloom_pairs();
    bit [39:0] container = new_container();
    bit [255:0] lookups[$];
    // entries 4 apart share a slice; give them one Bloom word
    for (int entry = 0; entry < 128; entry += 4) begin
      bit [255:0] hash = stored_hash(container, entry);
      bit [46:0] place = stored_at[hash];
      stored_at.delete(hash);
      hash[197:189] = 9'h0A5;
      container_entries[place] = hash;
      stored_at[hash] = place;
    end
    for (int gap = 0; gap < 4; gap++) begin
      void'(offer(stored_hash(container, 16 * gap)));
      void'(offer(stored_hash(container, 16 * gap + 4), gap));
      lookups.push_back(stored_hash(container, 16 * gap));
      lookups.push_back(stored_hash(container, 16 * gap + 4));
    end
    for (int entry = 64; entry < 88; entry += 4) begin
      void'(offer(stored_hash(container, entry)));
      lookups.push_back(stored_hash(container, entry));
    end
    wait_quiet();
    foreach (lookups[i])
      void'(offer(lookups[i]));
    wait_quiet();
  endtask

  // DR-03: two misses in one slice answered in reverse order.
  task automatic case_reverse_fills();
    bit [39:0] first = new_container();
    bit [39:0] second = new_container();
    bit [39:0] third = new_container();
    bit [255:0] hashes[3];
    hashes[0] = stored_hash(first, 0);
    hashes[1] = stored_hash(second, 4);
    hashes[2] = stored_hash(third, 8);
    foreach (hashes[i])
      void'(offer(hashes[i]));
    wait_quiet();
    memory_latency_least = 6;
    memory_latency_most = 6;
    container_latency[first] = 160;
    container_latency[second] = 90;
    container_latency[third] = 4;
    foreach (hashes[i])
      void'(offer(hashes[i]));
    wait_quiet();
    if (!(fill_done_cycle.exists(first) && fill_done_cycle.exists(third)
          && fill_done_cycle[third] < fill_done_cycle[first]))
      fail("bench: DR-03 did not return the containers in reverse order");
    memory_defaults();
  endtask

  // DR-04: a way that points to a refilled slot; duplicate and one read of the container.
  task automatic case_stale_way();
    bit [39:0] home = new_container(2);
    bit [255:0] target = stored_hash(home, 0);
    bit [255:0] opener = stored_hash(home, 5);
    bit [255:0] others[$];
    int stale_before;
    int stale_after;
    int reads_before;
    for (int i = 0; i < 20; i++)
      others.push_back(stored_hash(new_container(), 0));
    void'(offer(target));
    void'(offer(opener));
    foreach (others[i])
      void'(offer(others[i]));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    // twenty more containers take every slot in turn
    foreach (others[i])
      void'(offer(others[i]));
    wait_quiet();
    read_counter(REG_STALE_WAYS, stale_before);
    reads_before = reads_of_container[home];
    void'(offer(target));
    wait_quiet();
    read_counter(REG_STALE_WAYS, stale_after);
    if (reads_of_container[home] != reads_before + 1)
      fail($sformatf("DR-04: container read %0d times for the stale way, expected once",
                     reads_of_container[home] - reads_before));
    if (stale_after != stale_before + 1)
      fail($sformatf("DR-04: STALE_WAYS rose by %0d, expected 1", stale_after - stale_before));
  endtask

  // DR-05: one container's fingerprints on a cold cache; one read of the container.
  task automatic case_one_container_stream();
    bit [39:0] container = new_container();
    for (int entry = 0; entry < 128; entry++)
      void'(offer(stored_hash(container, entry)));
    wait_quiet();
    memory_latency_least = 60;
    memory_latency_most = 60;
    for (int entry = 0; entry < 128; entry++)
      void'(offer(stored_hash(container, entry)));
    wait_quiet();
    if (!reads_of_container.exists(container) || reads_of_container[container] != 1)
      fail($sformatf("DR-05: the container was read %0d times, expected once",
                     reads_of_container.exists(container) ? reads_of_container[container] : 0));
    memory_defaults();
  endtask

  // SR-5: an insert ages the other ways of its bucket, so the oldest way is
  // replaced first. Seen through the index reads of the lookups that lost theirs.
  task automatic case_way_ageing();
    bit [39:0] group[6];
    bit [255:0] fetchers[6];
    int reads_before;
    for (int i = 0; i < 6; i++) begin
      group[i] = new_container(4, RESERVED_BUCKET - 1);
      fetchers[i] = stored_hash(group[i], 64 + i);
      void'(offer(fetchers[i]));
      for (int slice = 0; slice < 4; slice++)
        void'(offer(stored_hash(group[i], slice)));
    end
    wait_quiet();
    // six fills, one at a time, each with one signature for that row of every slice
    for (int i = 0; i < 6; i++) begin
      void'(offer(fetchers[i]));
      wait_quiet();
    end
    // the last four kept their ways, the first two lost theirs to the fifth and sixth
    for (int i = 5; i >= 0; i--)
      for (int slice = 0; slice < 4; slice++) begin
        reads_before = index_reads_seen;
        void'(offer(stored_hash(group[i], slice)));
        wait_quiet();
        if (index_reads_seen - reads_before != (i < 2 ? 1 : 0))
          fail($sformatf("SR-5: container %0d of 6 in slice %0d made %0d index reads, expected %0d",
                         i + 1, slice, index_reads_seen - reads_before, i < 2 ? 1 : 0));
      end
  endtask

  // Three or four inserts of one fill into one bucket of each slice, two beats apart. Each
  // insert must see the ways written by the one before it, so all of them stay cached.
  task automatic case_bucket_burst(int row, int count);
    bit [39:0] container = new_container(4 * count, row);
    bit [255:0] fetcher = stored_hash(container, 100);
    int index_before;
    int container_before;
    for (int entry = 0; entry < 4 * count; entry++)
      void'(offer(stored_hash(container, entry)));
    void'(offer(fetcher));
    wait_quiet();
    void'(offer(fetcher));
    wait_quiet();
    for (int entry = 0; entry < 4 * count; entry++) begin
      index_before = index_reads_seen;
      container_before = container_reads_seen;
      void'(offer(stored_hash(container, entry)));
      wait_quiet(8);
      if (index_reads_seen != index_before || container_reads_seen != container_before)
        fail($sformatf("bucket burst: entry %0d of a resident container read DRAM, so its way was lost", entry));
    end
  endtask

  // Seventeen containers fetched one after another. The victims go round the slots, so the
  // seventeenth replaces the first and the other sixteen stay resident.
  task automatic case_victim_order();
    bit [39:0] group[17];
    bit [255:0] fetchers[17];
    int reads_before;
    for (int i = 0; i < 17; i++) begin
      group[i] = new_container();
      fetchers[i] = stored_hash(group[i], 40 + i);
      void'(offer(fetchers[i]));
    end
    wait_quiet();
    for (int i = 0; i < 17; i++) begin
      void'(offer(fetchers[i]));
      wait_quiet();
    end
    reads_before = container_reads_seen;
    for (int i = 16; i >= 1; i--) begin
      void'(offer(fetchers[i]));
      wait_quiet(8);
      if (container_reads_seen != reads_before) begin
        fail($sformatf("victim order: container %0d of 17 was read again, so it was replaced before the first", i + 1));
        reads_before = container_reads_seen;
      end
    end
  endtask

  // MC-1: every slot bound to a waiter whose replay is still to come, then two misses
  // in different slices naming one container. One read of it, and both duplicates.
  task automatic case_two_index_results(int skew);
    bit [39:0] bound[16];
    bit [255:0] waiters[16];
    bit [39:0] shared = new_container();
    bit [255:0] first = stored_hash(shared, 0);
    bit [255:0] second = stored_hash(shared, 1 + 4 * skew);
    bit [15:0] first_tag;
    bit [15:0] second_tag;
    for (int i = 0; i < 16; i++) begin
      bound[i] = new_container();
      waiters[i] = stored_hash(bound[i], 8 + i);
      void'(offer(waiters[i]));
    end
    void'(offer(first));
    void'(offer(second));
    wait_quiet();
    memory_latency_least = 12;
    memory_latency_most = 12;
    for (int i = 0; i < 16; i++)
      container_latency[bound[i]] = 200 + 2 * i;
    index_latency[index_bucket(second)] = 12 + skew;
    foreach (waiters[i])
      void'(offer(waiters[i]));
    first_tag = offer(first);
    second_tag = offer(second);
    wait_quiet();
    if (reads_of_container[shared] != 1)
      fail($sformatf("MC-1 (skew %0d): the shared container was read %0d times, expected once",
                     skew, reads_of_container[shared]));
    if (record_of[int'(first_tag)].kind != KIND_DUPLICATE || record_of[int'(second_tag)].kind != KIND_DUPLICATE)
      fail($sformatf("MC-1 (skew %0d): the two misses are not both duplicates", skew));
    memory_defaults();
  endtask

  // MC-2: X and Y share slice, bucket and signature, in containers A and B. While X's
  // fill-done is due after its targeted insert into resident A, the fill of B (fetched
  // for Z in another slice) inserts Y on the same key. X stays a duplicate in A.
  task automatic case_key_insert_race(int offset);
    bit [39:0] home = new_container();
    bit [39:0] rival = new_container();
    bit [255:0] target = stored_hash(home, 4);
    bit [255:0] opener = stored_hash(home, 9);
    bit [255:0] other = key_collider(target);
    bit [255:0] fetcher = stored_hash(rival, 1);
    bit [15:0] target_tag;
    void'(put_entry(rival, 20, key_collider(target)));
    void'(offer(target));
    void'(offer(opener));
    void'(offer(other));
    void'(offer(fetcher));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    // the unequal compare clears the target's way, so its next lookup misses
    void'(offer(other));
    wait_quiet();
    memory_latency_least = 10;
    memory_latency_most = 10;
    container_latency[rival] = 20;
    // entry 20 of the rival arrives in beat 10, about 40 cycles after the fetcher is taken
    index_latency[index_bucket(target)] = 30 + offset;
    void'(offer(fetcher));
    target_tag = offer(target);
    wait_quiet();
    if (record_of[int'(target_tag)].kind != KIND_DUPLICATE || record_of[int'(target_tag)].container != home)
      fail($sformatf("MC-2 (offset %0d): the lookup is not a duplicate in its own container", offset));
    memory_defaults();
  endtask

  // A waiter's replay taken at S0 in the cycle after a lookup that matches its entry at S1 and
  // is then rejected by the full compare. The replay goes back to its pending flag and runs
  // once, so the waiter gets exactly one verdict, a duplicate.
  task automatic case_replay_behind_match(int slice, int delay);
    bit [39:0] container = new_container();
    bit [255:0] waiter;
    bit [255:0] rival;
    bit [15:0] waiter_tag;
    int entry = 0;
    while (slice_of(stored_hash(container, entry)) != slice)
      entry++;
    waiter = stored_hash(container, entry);
    rival = key_collider(waiter);
    void'(offer(waiter));
    wait_quiet();
    memory_latency_least = 10;
    memory_latency_most = 10;
    waiter_tag = offer(waiter);
    void'(offer(rival, delay));
    wait_quiet();
    if (record_of[int'(waiter_tag)].kind != KIND_DUPLICATE)
      fail($sformatf("replay behind a rejected match (slice %0d, delay %0d): the waiter is %s, expected a duplicate",
                     slice, delay, describe(record_of[int'(waiter_tag)].kind, 0, 0)));
    memory_defaults();
  endtask

  task automatic test_review();
    start_up();
    configure(20, 64'h0000_0000_4000_0000, 64'h0000_0100_0000_0000);
    case_release_overtake(0);
    case_release_overtake(1);
    case_bloom_pairs();
    case_reverse_fills();
    case_stale_way();
    case_one_container_stream();
    case_way_ageing();
    case_bucket_burst(RESERVED_BUCKET - 2, 4);
    case_bucket_burst(RESERVED_BUCKET - 4, 3);
    case_bucket_burst(RESERVED_BUCKET - 5, 4);
    case_victim_order();
    for (int skew = 0; skew < 3; skew++)
      case_two_index_results(skew);
    for (int offset = -8; offset <= 8; offset += 2)
      case_key_insert_race(offset);
    for (int delay = 136; delay < 176; delay++)
      case_replay_behind_match(3, delay);
    // a whole turn of the reorder buffer, which meets any completion left behind by a verdict
    for (int i = 0; i < ROB_SLOTS + 8; i++)
      void'(offer(fresh_hash(i % 4)));
    wait_quiet();
    check_counters("after the review cases");
  endtask

  // DR-07: three fingerprints on one key and a copy of the third.
  task automatic case_three_on_one_key(bit same_bloom);
    bit [255:0] slow = fresh_hash(0);
    bit [255:0] first = fresh_hash(2);
    bit [255:0] second = same_bloom ? full_collider(first) : key_collider(first);
    bit [255:0] third = same_bloom ? full_collider(first) : key_collider(first);
    int matches_before;
    int matches_after;
    memory_latency_least = 40;
    memory_latency_most = 40;
    void'(offer(slow));
    wait_quiet();
    read_counter(REG_FALSE_MATCHES, matches_before);
    void'(offer(slow));
    void'(offer(first));
    void'(offer(second));
    void'(offer(third));
    void'(offer(third));
    wait_quiet();
    read_counter(REG_FALSE_MATCHES, matches_after);
    if (matches_after - matches_before < 3 || matches_after - matches_before > 5)
      fail($sformatf("DR-07: FALSE_MATCHES rose by %0d, expected 3 to 5", matches_after - matches_before));
    memory_defaults();
  endtask

  // DR-08: sixteen misses on new containers while every slot is taken.
  task automatic case_full_cache_refill();
    bit [255:0] resident[$];
    bit [255:0] newcomers[$];
    for (int i = 0; i < 16; i++)
      resident.push_back(stored_hash(new_container(), 2));
    for (int i = 0; i < 20; i++) begin
      bit [39:0] container = new_container();
      newcomers.push_back(stored_hash(container, 3));
      if (i < 4)
        newcomers.push_back(stored_hash(container, 7));
    end
    foreach (resident[i])
      void'(offer(resident[i]));
    foreach (newcomers[i])
      void'(offer(newcomers[i]));
    wait_quiet();
    foreach (resident[i])
      void'(offer(resident[i]));
    wait_quiet();
    memory_latency_least = 40;
    memory_latency_most = 40;
    interleave = 0;
    for (int i = 0; i < newcomers.size(); i++) begin
      void'(offer(newcomers[i]));
      if (i < resident.size())
        void'(offer(resident[i]));
    end
    wait_quiet();
    memory_defaults();
    foreach (newcomers[i])
      void'(offer(newcomers[i]));
    foreach (resident[i])
      void'(offer(resident[i]));
    wait_quiet();
  endtask

  // DR-11: slice 0 full of waiters with its lookups arriving back to back.
  task automatic case_full_slice();
    bit [255:0] waiters[$];
    for (int i = 0; i < fpi_pkg::INFLIGHT_ENTRIES + 8; i++)
      waiters.push_back(stored_hash(new_container(), 4 * (i % 8)));
    foreach (waiters[i])
      void'(offer(waiters[i]));
    wait_quiet();
    memory_latency_least = 150;
    memory_latency_most = 150;
    foreach (waiters[i])
      void'(offer(waiters[i]));
    for (int i = 0; i < 12; i++)
      void'(offer(fresh_hash(1 + i % 3)));
    wait_quiet();
    note($sformatf("DR-11: slice 0 held up to %0d of its %0d in-flight entries",
                   most_held[0], fpi_pkg::INFLIGHT_ENTRIES));
    memory_defaults();
  endtask

  // Entry reservation with a full slice, and identical lookups racing their releases.
  task automatic case_reservation();
    bit [255:0] hashes[$];
    for (int i = 0; i < 96; i++) begin
      hashes.push_back(fresh_hash(0));
      void'(offer(hashes[i]));
      if (i >= 12)
        void'(offer(hashes[i - 12 + (i % 5)]));
    end
    wait_quiet();
  endtask

  // A lookup sent back by a rejected in-flight compare while the identical
  // earlier lookup's release arrives must be a copy.
  task automatic case_rejected_then_release(bit reversed);
    bit [255:0] older[$];
    int departs = 0;
    int low_gap = 0;
    int high_gap = 0;
    int least = 1000;
    int most = -1000;
    memory_latency_least = 24;
    memory_latency_most = 24;
    for (int i = 0; i < 16; i++) begin
      older.push_back(fresh_hash(0));
      void'(offer(older[i]));
    end
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      bit [255:0] earlier = fresh_hash(3);
      bit [255:0] other = key_collider(earlier);
      bit [15:0] earlier_tag;
      bit [15:0] later_tag;
      int gap = (i == 0) ? 0 : low_gap + i - 1;
      int offset;
      void'(offer(older[i]));
      if (reversed) begin
        earlier_tag = offer(earlier);
        void'(offer(other));
      end else begin
        void'(offer(other));
        earlier_tag = offer(earlier);
      end
      later_tag = offer(earlier, gap);
      wait_quiet(16);
      offset = int'(record_of[int'(later_tag)].accept - record_of[int'(earlier_tag)].accept);
      departs = int'(record_of[int'(earlier_tag)].depart - record_of[int'(earlier_tag)].accept);
      if (i == 0)
        low_gap = (departs > 10) ? departs - 10 : 0;
      if (offset - departs < least)
        least = offset - departs;
      if (offset - departs > most)
        most = offset - departs;
    end
    note($sformatf("rejected compare%s: identical lookups accepted %0d to %0d cycles from the earlier verdict's departure",
                   reversed ? ", other entry second" : "", least, most));
    memory_defaults();
  endtask

  // A miss that joins a filling container returns duplicate; one read.
  task automatic case_join_filling();
    for (int round = 0; round < 5; round++) begin
      bit [39:0] container = new_container();
      bit [255:0] first = stored_hash(container, 0);
      bit [255:0] second = stored_hash(container, 1 + round);
      void'(offer(first));
      void'(offer(second));
      wait_quiet();
      memory_latency_least = 10;
      memory_latency_most = 10;
      container_latency[container] = 100;
      void'(offer(first));
      void'(offer(second, 25 * round));
      wait_quiet();
      if (reads_of_container[container] != 1)
        fail($sformatf("a miss that joined a filling container read it %0d times", reads_of_container[container]));
      memory_defaults();
    end
  endtask

  // A miss that joins a resident container returns duplicate; no read.
  task automatic case_join_resident();
    bit [39:0] container = new_container();
    bit [255:0] target = stored_hash(container, 0);
    bit [255:0] opener = stored_hash(container, 1);
    bit [255:0] other = key_collider(target);
    int reads_before;
    void'(offer(target));
    void'(offer(opener));
    void'(offer(other));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    // the unequal compare clears the target's way
    void'(offer(other));
    wait_quiet();
    reads_before = reads_of_container[container];
    void'(offer(target));
    wait_quiet();
    if (reads_of_container[container] != reads_before)
      fail("a miss that joined a resident container read it again");
  endtask

  // A slice full of lookups, its last entry a waiter, then more waiters of the same fill in
  // the entries that the others gave back. Another container's fill streams its inserts
  // into the slice while their fill-dones come, and every waiter is a duplicate of its own
  // entry.
  task automatic case_late_joiners(int slice, int rival_latency);
    bit [39:0] container = new_container();
    bit [39:0] rival = new_container();
    bit [255:0] last = stored_hash(container, slice);
    bit [255:0] fetcher = stored_hash(rival, (slice + 1) % 4);
    bit [255:0] joiners[4];
    void'(offer(last));
    void'(offer(fetcher));
    foreach (joiners[i]) begin
      joiners[i] = stored_hash(container, slice + 4 * (i + 1));
      void'(offer(joiners[i]));
    end
    wait_quiet();
    memory_latency_least = 10;
    memory_latency_most = 10;
    interleave = 0;
    container_latency[container] = 150;
    container_latency[rival] = rival_latency;
    for (int i = 0; i < fpi_pkg::INFLIGHT_ENTRIES - 1; i++)
      void'(offer(fresh_hash(slice)));
    void'(offer(last));
    void'(offer(fetcher));
    foreach (joiners[i])
      void'(offer(joiners[i], i == 0 ? 40 : 0));
    wait_quiet();
    memory_defaults();
  endtask

  // A stale way found by the lookup that takes the slice's last free entry. The unequal
  // compare clears exactly that way, once.
  task automatic case_last_entry_stale(int slice);
    bit [39:0] container = new_container();
    bit [255:0] holder = stored_hash(container, slice + 12);
    bit [255:0] opener = stored_hash(container, slice + 28);
    bit [255:0] rival = key_collider(holder);
    int stale_before;
    int stale_after;
    void'(offer(holder));
    void'(offer(opener));
    void'(offer(rival));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    read_counter(REG_STALE_WAYS, stale_before);
    for (int i = 0; i < fpi_pkg::INFLIGHT_ENTRIES - 1; i++)
      void'(offer(fresh_hash(slice)));
    void'(offer(rival));
    wait_quiet();
    read_counter(REG_STALE_WAYS, stale_after);
    if (stale_after != stale_before + 1)
      fail($sformatf("last entry of slice %0d: STALE_WAYS rose by %0d after a stale way was found, expected 1",
                     slice, stale_after - stale_before));
    // the way is gone, so the next lookup goes to DRAM and clears nothing
    void'(offer(rival));
    wait_quiet();
    expect_register(REG_STALE_WAYS, "STALE_WAYS", stale_after, stale_after,
                    $sformatf("last entry of slice %0d, the stale way found again: ", slice));
  endtask

  // A candidate's compare outstanding in one entry while a waiter in the entry beside it
  // replays. The unequal compare still clears the way and sends the candidate to DRAM.
  task automatic case_replay_beside_verify(int delay);
    bit [39:0] resident = new_container();
    bit [39:0] fetched = new_container();
    bit [255:0] opener = stored_hash(resident, 2);
    bit [255:0] holder = stored_hash(resident, 5);
    bit [255:0] rival = key_collider(holder);
    bit [255:0] waiter = stored_hash(fetched, 9);
    bit [255:0] filler = fresh_hash(1);
    void'(offer(opener));
    void'(offer(holder));
    void'(offer(rival));
    void'(offer(waiter));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    memory_latency_least = 10;
    memory_latency_most = 10;
    // the filler takes the slice's first entry and gives it back before the rival comes
    void'(offer(filler));
    void'(offer(waiter));
    void'(offer(rival, delay));
    wait_quiet();
    memory_defaults();
  endtask

  // MC-3: two probes of one Bloom word with different bits, 1 to 4 cycles apart on an
  // idle block. Both sets survive, so both fingerprints are found again.
  task automatic case_bloom_gap();
    for (int apart = 1; apart <= 4; apart++) begin
      bit [39:0] container = new_container();
      bit [255:0] first = stored_hash(container, 0);
      bit [255:0] second = stored_hash(container, 4);
      bit [15:0] tags[2];
      second[197:189] = first[197:189];
      for (int which = 0; which < 4; which++) begin
        bit [6:0] position;
        bit taken;
        do begin
          position = 7'(random64());
          taken = 0;
          for (int other = 0; other < 4; other++)
            if (first[188 - 7 * other -: 7] == position)
              taken = 1;
        end while (taken);
        second[188 - 7 * which -: 7] = position;
      end
      second = put_entry(container, 4, second);
      wait_quiet();
      void'(offer(first));
      void'(offer(second, apart - 1));
      wait_quiet();
      tags[0] = offer(first);
      tags[1] = offer(second);
      wait_quiet();
      foreach (tags[i])
        if (record_of[int'(tags[i])].kind == KIND_UNIQUE)
          fail($sformatf("MC-3 (%0d cycles apart): fingerprint %0d came back unique, its Bloom set was lost",
                         apart, i));
    end
  endtask

  // MC-4: the reorder buffer full behind a slow miss at its head, and 256 lookups after the
  // head a new lookup N, which takes the head's seq in the head's slice as soon as there is
  // room. An identical lookup accepted behind N, before N's verdict leaves, is a copy of N.
  task automatic case_rob_wrap(int slice);
    bit [39:0] container = new_container();
    bit [255:0] head = stored_hash(container, slice + 4 * below(32));
    bit [255:0] newcomer = fresh_hash(slice);
    bit [15:0] head_tag;
    bit [15:0] newcomer_tag;
    bit [15:0] twin_tag;
    int most = 0;
    void'(offer(head));
    wait_quiet();
    memory_latency_least = 10;
    memory_latency_most = 10;
    container_latency[container] = 2000;
    head_tag = offer(head);
    for (int i = 1; i < ROB_SLOTS; i++)
      void'(offer(head));
    newcomer_tag = offer(newcomer);
    twin_tag = offer(newcomer);
    while (stimulus.size() > 0 && !record_of.exists(int'(head_tag))) begin
      @(posedge clk);
      if (pending.size() > most)
        most = pending.size();
    end
    wait_quiet();
    memory_defaults();
    note($sformatf("MC-4 (slice %0d): up to %0d lookups were without a verdict", slice, most));
    if (most != ROB_SLOTS)
      fail($sformatf("OW-1 (slice %0d): the reorder buffer filled to %0d behind the slow head, expected %0d",
                     slice, most, ROB_SLOTS));
    if (record_of[int'(twin_tag)].accept >= record_of[int'(newcomer_tag)].depart)
      fail($sformatf("MC-4 (slice %0d): the lookup behind N was accepted after N's verdict left", slice));
    if (record_of[int'(twin_tag)].kind != KIND_COPY || record_of[int'(twin_tag)].ref_tag != newcomer_tag)
      fail($sformatf("MC-4 (slice %0d): the lookup behind N is %s, expected a copy of N",
                     slice, describe(record_of[int'(twin_tag)].kind, 0, 0)));
  endtask

  // OW-1, OW-2: res_ready held at 0 and one unique followed by copies of it, all in one slice.
  // Lookups are taken until exactly 256 are without a verdict, and fp_ready is then 0. The
  // offers come back to back or one cycle apart, because the occupancy count in ingress lags
  // acceptance by a cycle.
  task automatic case_rob_full(int slice, int apart);
    bit [255:0] hash = fresh_hash(slice);
    int previous;
    int still = 0;
    int waited = 0;
    res_ready_percent = 0;
    for (int i = 0; i < ROB_SLOTS + 8; i++)
      void'(offer(hash, apart));
    while (still < 200 && waited < 20000) begin
      previous = pending.size();
      @(posedge clk);
      waited++;
      still = (pending.size() == previous) ? still + 1 : 0;
    end
    if (pending.size() != ROB_SLOTS || fp_ready !== 1'b0)
      fail($sformatf("OW-1, OW-2 (slice %0d, offers %0d apart): fp_ready %b with %0d lookups without a verdict, expected 0 with exactly %0d",
                     slice, apart, fp_ready, pending.size(), ROB_SLOTS));
    else
      note($sformatf("OW-1, OW-2 (slice %0d, offers %0d apart): fp_ready fell with %0d lookups without a verdict",
                     slice, apart, pending.size()));
    driver_defaults();
    wait_quiet();
  endtask

  // OW-3: misses of one slice with the memory holding every read beat, offered back to back or
  // one cycle apart. The ready register counts a lookup a cycle after its edge and keeps one
  // entry in hand for it, so the slice's last entry is taken only by lookups on consecutive
  // edges, and with a gap fp_ready falls while one entry is still free.
  task automatic case_entry_margin(int slice, int apart);
    bit [255:0] misses[$];
    bit [15:0] tags[$];
    int expected = (apart == 0) ? fpi_pkg::INFLIGHT_ENTRIES : fpi_pkg::INFLIGHT_ENTRIES - 1;
    int earlier_count;
    int taken;
    int still = 0;
    int waited = 0;
    longint start;

    // first pass sets their Bloom bits, so the second goes to DRAM
    for (int i = 0; i < fpi_pkg::INFLIGHT_ENTRIES + 2; i++) begin
      misses.push_back(stored_hash(new_container(), slice + 4 * i));
      void'(offer(misses[i]));
    end
    wait_quiet();

    // held misses
    beat_gap_percent = 100;
    earlier_count = lookups_counted;
    start = clk_cycle;
    foreach (misses[i])
      tags.push_back(offer(misses[i], apart));
    while (still < 64 && waited < 2000) begin
      taken = lookups_counted;
      @(posedge clk);
      waited++;
      still = (lookups_counted == taken) ? still + 1 : 0;
    end
    taken = lookups_counted - earlier_count;
    if (taken != expected || fp_ready !== 1'b0)
      fail($sformatf("OW-3 (slice %0d, offers %0d apart): %0d misses taken and fp_ready %b with the memory held, expected %0d and 0",
                     slice, apart, taken, fp_ready, expected));
    else
      note($sformatf("OW-3 (slice %0d, offers %0d apart): fp_ready fell after %0d misses of the slice's %0d entries",
                     slice, apart, taken, fpi_pkg::INFLIGHT_ENTRIES));

    // released memory
    memory_defaults();
    wait_quiet();
    foreach (tags[i]) begin
      record_t record;
      if (!record_of.exists(int'(tags[i])) || record_of[int'(tags[i])].accept <= start) begin
        fail($sformatf("OW-3 (slice %0d, offers %0d apart): miss %0d got no verdict", slice, apart, i));
        continue;
      end
      record = record_of[int'(tags[i])];
      if (record.kind != KIND_DUPLICATE)
        fail($sformatf("OW-3 (slice %0d, offers %0d apart): miss %0d is %s, expected a duplicate",
                       slice, apart, i, describe(record.kind, 0, 0)));
      if (i > 0 && i < expected && record.accept - record_of[int'(tags[i - 1])].accept != apart + 1)
        fail($sformatf("OW-3 (slice %0d, offers %0d apart): misses %0d and %0d were accepted %0d cycles apart",
                       slice, apart, i - 1, i, record.accept - record_of[int'(tags[i - 1])].accept));
    end
  endtask

  task automatic test_pipeline();
    start_up();
    configure(18, 64'h0000_0003_0000_0000, 64'h0000_0400_0000_0000);
    case_three_on_one_key(0);
    case_three_on_one_key(1);
    case_full_cache_refill();
    case_full_slice();
    case_reservation();
    case_rejected_then_release(0);
    case_rejected_then_release(1);
    case_join_filling();
    case_join_resident();
    for (int slice = 0; slice < 4; slice++)
      case_late_joiners(slice, 200 + 16 * slice);
    for (int slice = 0; slice < 4; slice++)
      case_last_entry_stale(slice);
    for (int delay = 60; delay < 150; delay += 3)
      case_replay_beside_verify(delay);
    case_bloom_gap();
    case_rob_wrap(0);
    case_rob_wrap(3);
    case_rob_full(1, 0);
    case_rob_full(2, 1);
    case_entry_margin(0, 0);
    case_entry_margin(3, 1);
    check_counters("after the pipeline cases");
  endtask

  // RESET CASES
  task automatic test_clk_reset();
    bit returned;
    bit [47:0] reply;
    start_up();
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    make_containers(18);
    memory_latency_least = 10;
    memory_latency_most = 80;
    gap_percent = 10;
    gap_longest = 4;
    res_ready_percent = 80;

    // rst_n alone at its minimum length in mid-traffic
    push_traffic(400);
    wait_accepted(150);
    clk_reset_pulse(rst_minimum_ns);
    wait_ready();
    wait_quiet();
    expect_register(REG_INDEX_BITS, "INDEX_BITS", 20, 20, "after rst_n: ");
    expect_register(REG_INDEX_BASE_LO, "INDEX_BASE_LO", 0, 0, "after rst_n: ");
    expect_register(REG_INDEX_BASE_HI, "INDEX_BASE_HI", 0, 0, "after rst_n: ");
    expect_register(REG_CONTAINER_BASE_LO, "CONTAINER_BASE_LO", 0, 0, "after rst_n: ");
    expect_register(REG_CONTAINER_BASE_HI, "CONTAINER_BASE_HI", 0, 0, "after rst_n: ");
    check_counters("after rst_n alone");

    // a longer reset while reads are outstanding, with ring accesses during it
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    push_traffic(400);
    wait_accepted(200);
    while (reads_outstanding < 4 && stimulus.size() > 0)
      @(posedge clk);
    fork
      clk_reset_pulse(800.0);
      begin
        #(6.0 * ring_period_ns);
        ring_access(1'b0, REG_LOOKUPS, 32'd0, returned, reply);
        if (!returned || !reply[45] || reply[31:0] != 0)
          fail($sformatf("read of LOOKUPS during rst_n returned %012h, expected error and data 0", reply));
        ring_access(1'b0, REG_ID, 32'd0, returned, reply);
        if (!returned || reply[45] || reply[31:0] != ID_VALUE)
          fail($sformatf("read of ID during rst_n returned %012h, expected the identifier", reply));
        ring_access(1'b1, REG_INDEX_BITS, 32'd5, returned, reply);
        if (!returned || !reply[45] || reply[31:0] != 0)
          fail($sformatf("write of INDEX_BITS during rst_n returned %012h, expected error and data 0", reply));
        ring_access(1'b0, 8'h30, 32'd0, returned, reply);
        if (!returned || !reply[45] || reply[31:0] != 0)
          fail($sformatf("read of an unknown address during rst_n returned %012h, expected error", reply));
      end
    join
    // a ring frame in the first ring_clk cycle after rst_n rises
    ring_access(1'b0, REG_INDEX_BITS, 32'd0, returned, reply);
    if (!returned || (reply[45] && reply[31:0] != 0) || (!reply[45] && reply[31:0] != 20))
      fail($sformatf("read of INDEX_BITS right after rst_n returned %012h", reply));
    wait_ready();
    wait_quiet();
    check_counters("after a long rst_n");

    // minimum length again with sixteen reads outstanding
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    memory_latency_least = 200;
    memory_latency_most = 300;
    push_traffic(300);
    while (reads_outstanding < 12 && stimulus.size() > 0)
      @(posedge clk);
    clk_reset_pulse(rst_minimum_ns);
    memory_defaults();
    wait_ready();
    wait_quiet();
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    check_configuration("after reconfiguration: ");
    push_traffic(300);
    wait_quiet();
    check_counters("after traffic following rst_n");
    case_ways_after_reset();
    case_reset_in_clear(20);
    case_reset_in_clear(150);
    for (int spacing = 1; spacing <= 5; spacing++)
      for (int lead = 0; lead < 2; lead++)
        case_pairs_after_reset(spacing, lead);
  endtask

  // rst_n during a Bloom clear sweep, while lookups and releases wait in slice 0's queues,
  // then a stream of lookups and releases into that slice.
  task automatic case_reset_in_clear(int delay);
    bit [255:0] hashes[$];
    for (int i = 0; i < 400; i++)
      void'(offer(fresh_hash(0)));
    wait_accepted(lookups_counted + 60);
    clear_requested(departed_serial);
    ring_write(REG_CONTROL, 32'd1);
    cycles(delay);
    clk_reset_pulse(rst_minimum_ns, 0);
    wait_ready();
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    for (int i = 0; i < 300; i++) begin
      hashes.push_back((i % 4 == 3) ? hashes[below(hashes.size())] : fresh_hash(0));
      void'(offer(hashes[i]));
    end
    wait_quiet();
    check_counters($sformatf("after rst_n %0d cycles into a Bloom clear", delay));
  endtask

  // rst_n during a Bloom clear while releases wait in slice 0's order queue behind a held
  // lookup. After the reset the slice's lookups come a few cycles apart, so that a release and
  // a lookup reach it in one cycle while only a few lookups have arrived since the reset.
  // Every lookup gets exactly one verdict.
  task automatic case_pairs_after_reset(int spacing, int lead);
    for (int i = 0; i < 400; i++)
      void'(offer(fresh_hash(0)));
    wait_accepted(lookups_counted + 60);
    clear_requested(departed_serial);
    ring_write(REG_CONTROL, 32'd1);
    cycles(40);
    clk_reset_pulse(rst_minimum_ns, 0);
    wait_ready();
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    for (int i = 0; i < 24; i++)
      void'(offer(fresh_hash(0), (i == 0) ? 0 : (i == 1) ? lead : spacing));
    wait_quiet();
    check_counters($sformatf("after lookups %0d cycles apart following rst_n in a Bloom clear", spacing + 1));
  endtask

  // Ways written before rst_n are gone after its sweep. Four signatures fill every way of
  // one bucket in each slice, and after the reset, seen twice, they are fetched from DRAM
  // and no way is found stale.
  task automatic case_ways_after_reset();
    bit [39:0] container = new_container(16, RESERVED_BUCKET - 3);
    bit [255:0] opener = stored_hash(container, 64);
    for (int entry = 0; entry < 16; entry++)
      void'(offer(stored_hash(container, entry)));
    void'(offer(opener));
    wait_quiet();
    void'(offer(opener));
    wait_quiet();
    clk_reset_pulse(rst_minimum_ns, 0);
    wait_ready();
    configure(16, 64'h0000_0000_0100_0000, 64'h0000_0800_0000_0000);
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < 16; entry++)
        void'(offer(stored_hash(container, entry)));
      wait_quiet();
    end
    expect_register(REG_STALE_WAYS, "STALE_WAYS", 0, 0, "after rst_n and its sweep: ");
    check_counters("after ways written before rst_n");
  endtask

  // Ring reset in each ring_clk cycle of an access. The access is sampled by the
  // node at edge a; the reset falls a fraction of a cycle after edge a+k and
  // lasts its minimum length. A frame sent during the reset is dropped, and one
  // sent at the first edge after it rises is answered.
  task automatic ring_reset_at(int k, bit [31:0] index_bits_value, bit [31:0] base_value);
    real fraction = 0.1 + 0.8 * real'(below(1000)) / 1000.0;
    bit [47:0] doomed = make_frame(1'b0, REG_INDEX_BITS, 32'd0);
    bit [47:0] dropped = make_frame(1'b0, 8'h3C, 32'd0);
    bit [47:0] first = make_frame(1'b0, REG_CONTAINER_BASE_HI, 32'd0);
    int launched;
    bit saw_first = 0;
    ring_prepare();
    ring_add(doomed, 0);
    ring_add(dropped, k + 3);
    ring_add(first, k + 5);
    fork
      ring_run(2, 24);
      begin
        while (ring_launched_at.size() == 0)
          @(posedge clk);
        wait_until(ring_first_launch_ns + ring_period_ns * (0.5 + k + fraction));
        ring_rst_n = 1'b0;
        #(ring_rst_minimum_ns);
        ring_rst_n = 1'b1;
      end
    join
    launched = int'(ring_launched_at[0]);
    foreach (ring_replies[i]) begin
      bit [47:0] reply = ring_replies[i].frame;
      int when = int'(ring_replies[i].arrival) - launched;
      if (reply[39:32] == REG_INDEX_BITS) begin
        if (reply[45] || reply[31:0] != index_bits_value)
          fail($sformatf("ring reset at cycle %0d: the interrupted read returned %012h", k, reply));
        if (when > k + 2)
          fail($sformatf("ring reset at cycle %0d: a frame held in the node left after the reset", k));
      end else if (reply[39:32] == REG_CONTAINER_BASE_HI) begin
        saw_first = 1;
        // a frame kept through the node's first two cycles out of reset may leave two cycles late
        check_taken(first, reply, when - (k + 5) - 2, "first frame after ring_rst_n");
        if (reply[45] || reply[31:0] != base_value)
          fail($sformatf("ring reset at cycle %0d: the first frame after it returned %012h", k, reply));
      end else
        fail($sformatf("ring reset at cycle %0d: frame %012h sent during the reset came back", k, reply));
    end
    if (!saw_first)
      fail($sformatf("ring reset at cycle %0d: the frame sent in the first cycle after it was lost", k));
  endtask

  task automatic test_ring_reset();
    bit [31:0] value;
    bit returned;
    bit [47:0] reply;
    start_up();
    configure(16, 64'h0000_0000_0200_0000, 64'h0000_0900_0000_0000);
    make_containers(12);
    gap_percent = 30;
    gap_longest = 8;
    res_ready_percent = 80;

    // lookups go on through ring resets
    push_traffic(900);
    for (int k = 0; k < 10; k++)
      ring_reset_at(k, 16, 32'h0000_0900);
    wait_quiet();
    check_counters("after ring resets under traffic");

    // a write interrupted by a ring reset may or may not take effect
    ring_prepare();
    fork
      ring_access(1'b1, REG_INDEX_BITS, 32'd9, returned, reply);
      begin
        while (ring_launched_at.size() == 0)
          @(posedge clk);
        wait_until(ring_first_launch_ns + ring_period_ns * 1.6);
        ring_rst_n = 1'b0;
        #(ring_rst_minimum_ns);
        ring_rst_n = 1'b1;
      end
    join
    ring_read(REG_INDEX_BITS, value);
    if (value != 16 && value != 9)
      fail($sformatf("INDEX_BITS reads %0d after an interrupted write of 9 over 16", value));
    ring_write(REG_INDEX_BITS, 16);
    push_traffic(300);
    wait_quiet();
    check_counters("after an interrupted write");
  endtask

  task automatic test_reset_sweep();
    bit returned;
    bit [47:0] reply;
    int ring_latency;
    int last;
    start_up();
    configure(13, 64'h0000_0000_0300_0000, 64'h0000_0A00_0000_0000);

    // rst_n falling in each clk cycle of a register access
    ring_access(1'b0, REG_INDEX_BITS, 32'd0, returned, reply);
    ring_latency = int'(ring_replies[0].arrival - ring_launched_at[0]);
    last = int'(real'(ring_latency + 1) * ring_period_ns / period_ns);
    for (int k = 0; k <= last; k++) begin
      ring_prepare();
      ring_add(make_frame(1'b0, REG_INDEX_BITS, 32'd0), 0);
      fork
        ring_run(1, 20);
        begin
          while (ring_launched_at.size() == 0)
            @(posedge clk);
          wait_until(ring_first_launch_ns + 0.5 * ring_period_ns + (k + 0.37) * period_ns);
          rst_n = 1'b0;
          #(rst_minimum_ns);
          rst_n = 1'b1;
          config_reset();
        end
      join
      if (ring_replies.size() != 1)
        fail($sformatf("rst_n at cycle %0d of a register access: %0d frames came back, expected 1",
                       k, ring_replies.size()));
      else begin
        reply = ring_replies[0].frame;
        check_taken(make_frame(1'b0, REG_INDEX_BITS, 32'd0), reply,
                    int'(ring_replies[0].arrival - ring_launched_at[0]), "access interrupted by rst_n");
        if (reply[45] ? reply[31:0] != 0 : reply[31:0] != 13)
          fail($sformatf("rst_n at cycle %0d of a read of INDEX_BITS (13): returned %012h", k, reply));
      end
      // the node sees the end of the clk domain's reset within four ring_clk cycles
      #(4.0 * ring_period_ns);
      ring_write(REG_INDEX_BITS, 13);
      index_bits = 13;
    end
    wait_ready();

    // ring_rst_n falling in each ring_clk cycle of a register access
    configure(13, 64'h0000_0000_0300_0000, 64'h0000_0A00_0000_0000);
    for (int k = 0; k <= ring_latency + 1; k++)
      ring_reset_at(k, 13, 32'h0000_0A00);

    // both resets together at their minimum length, in mid-traffic
    configure(16, 64'h0000_0000_0300_0000, 64'h0000_0A00_0000_0000);
    make_containers(10);
    gap_percent = 20;
    gap_longest = 4;
    push_traffic(300);
    wait_accepted(120);
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stimulus.delete();
    #(rst_minimum_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    config_reset();
    void'(offer(fresh_hash()));
    ring_access(1'b0, REG_ID, 32'd0, returned, reply);
    if (!returned || reply[45] || reply[31:0] != ID_VALUE)
      fail($sformatf("read of ID in the first ring_clk cycle after both resets returned %012h", reply));
    wait_ready();
    wait_quiet();
    check_counters("after both resets");
    check_configuration("after both resets: ");
    configure(16, 64'h0000_0000_0300_0000, 64'h0000_0A00_0000_0000);
    push_traffic(300);
    wait_quiet();
    check_counters("after traffic following both resets");
  endtask

  // REGISTER RING
  task automatic test_ring();
    bit [31:0] value;
    bit returned;
    bit [47:0] reply;
    bit [7:0] unknown_addresses[$] = '{8'h08, 8'h0B, 8'h0F, 8'h1C, 8'h1D, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    start_up();

    // reset values
    expect_register(REG_ID, "ID", ID_VALUE, ID_VALUE);
    expect_register(REG_CONTROL, "CONTROL", 0, 0);
    expect_register(REG_STATUS, "STATUS", 1, 1);
    check_configuration("at reset: ");
    for (int address = REG_LOOKUPS; address <= REG_BLOOM_CLEARS; address++)
      expect_register(8'(address), $sformatf("counter %02h", address), 0, 0, "at reset: ");

    // read and write
    for (int bits = 0; bits < 32; bits += 1 + below(5)) begin
      ring_write(REG_INDEX_BITS, bits);
      expect_register(REG_INDEX_BITS, "INDEX_BITS", bits, bits);
    end
    ring_write(REG_INDEX_BITS, 31);
    expect_register(REG_INDEX_BITS, "INDEX_BITS", 31, 31);
    ring_write(REG_INDEX_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_INDEX_BASE_LO, "INDEX_BASE_LO", 32'hFFFF_FFC0, 32'hFFFF_FFC0);
    ring_write(REG_CONTAINER_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_CONTAINER_BASE_LO, "CONTAINER_BASE_LO", 32'hFFFF_F000, 32'hFFFF_F000);
    for (int round = 0; round < 3; round++) begin
      bit [31:0] pattern[4];
      foreach (pattern[i])
        pattern[i] = random64();
      ring_write(REG_INDEX_BASE_LO, pattern[0]);
      ring_write(REG_INDEX_BASE_HI, pattern[1]);
      ring_write(REG_CONTAINER_BASE_LO, pattern[2]);
      ring_write(REG_CONTAINER_BASE_HI, pattern[3]);
      expect_register(REG_INDEX_BASE_LO, "INDEX_BASE_LO", pattern[0] & ~32'h3F, pattern[0] & ~32'h3F);
      expect_register(REG_INDEX_BASE_HI, "INDEX_BASE_HI", pattern[1], pattern[1]);
      expect_register(REG_CONTAINER_BASE_LO, "CONTAINER_BASE_LO", pattern[2] & ~32'hFFF, pattern[2] & ~32'hFFF);
      expect_register(REG_CONTAINER_BASE_HI, "CONTAINER_BASE_HI", pattern[3], pattern[3]);
    end

    // writes to read-only registers change nothing and are not errors
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int address = REG_LOOKUPS; address <= REG_BLOOM_CLEARS; address++)
      ring_write(8'(address), 32'hA5A5_0000 + address);
    expect_register(REG_ID, "ID", ID_VALUE, ID_VALUE, "after a write: ");
    expect_register(REG_STATUS, "STATUS", 1, 1, "after a write: ");
    for (int address = REG_LOOKUPS; address <= REG_BLOOM_CLEARS; address++)
      expect_register(8'(address), $sformatf("counter %02h", address), 0, 0, "after a write: ");
    ring_write(REG_CONTROL, 32'd0);
    expect_register(REG_CONTROL, "CONTROL", 0, 0);

    // unknown addresses
    foreach (unknown_addresses[i]) begin
      ring_access(1'b0, unknown_addresses[i], 32'd0, returned, reply);
      if (!returned || !reply[45] || reply[31:0] != 0)
        fail($sformatf("read of unknown address %02h returned %012h, expected error and data 0",
                       unknown_addresses[i], reply));
      ring_access(1'b1, unknown_addresses[i], 32'hDEAD_BEEF, returned, reply);
      if (!returned || !reply[45] || reply[31:0] != 32'hDEAD_BEEF)
        fail($sformatf("write of unknown address %02h returned %012h, expected error and its own data",
                       unknown_addresses[i], reply));
    end

    // frames for other nodes pass with the hop count decremented, one cycle later
    for (int hop = 0; hop < 32; hop++) begin
      for (int done = 0; done < 2; done++) begin
        bit [47:0] sent;
        bit [47:0] expected;
        if (hop == 0 && done == 0)
          continue;
        sent = make_frame(1'(below(2)), 8'(below(256)), 32'(random64()), 5'(hop), 1'(done), 1'(below(2)));
        expected = sent;
        if (hop > 0)
          expected[44:40] = 5'(hop - 1);
        ring_prepare();
        ring_add(sent, 0);
        ring_run(1);
        if (ring_replies.size() != 1)
          fail($sformatf("passing frame %012h: %0d frames came back", sent, ring_replies.size()));
        else if (ring_replies[0].frame != expected)
          fail($sformatf("passing frame %012h came back as %012h, expected %012h",
                         sent, ring_replies[0].frame, expected));
        else if (ring_replies[0].arrival - ring_launched_at[0] != 1)
          fail($sformatf("passing frame %012h left %0d ring_clk cycles after it arrived, expected 1",
                         sent, ring_replies[0].arrival - ring_launched_at[0]));
      end
    end

    // a frame that arrives while the node holds one is dropped
    for (int round = 0; round < 4; round++) begin
      bit [47:0] held = make_frame(1'b0, REG_LOOKUPS, 32'd0);
      bit [47:0] intruder = (round % 2) ? make_frame(1'b0, REG_ID, 32'd0)
                                        : make_frame(1'b0, 8'(below(256)), 32'd0, 5'd3);
      ring_prepare();
      ring_add(held, 0);
      ring_add(intruder, 1 + round / 2);
      ring_run(1);
      if (ring_replies.size() != 1 || ring_replies[0].frame[39:32] != REG_LOOKUPS)
        fail($sformatf("a frame sent while the node held one was not dropped (%0d frames came back)",
                       ring_replies.size()));
      else
        check_taken(held, ring_replies[0].frame,
                    int'(ring_replies[0].arrival - ring_launched_at[0]), "held frame");
    end

    // counters with traffic, then back-to-back accesses
    configure(20, 64'h0000_0000_0500_0000, 64'h0000_0C00_0000_0000);
    check_configuration("after configuration: ");
    make_containers(6);
    push_traffic(200);
    wait_quiet();
    check_counters("after traffic");
    for (int i = 0; i < 20; i++) begin
      bit [7:0] address = 8'(REG_LOOKUPS + below(13));
      ring_prepare();
      ring_add(make_frame(1'b0, address, 32'd0), below(3));
      ring_run(1);
      if (ring_replies.size() != 1)
        fail($sformatf("read of register %02h: %0d frames came back", address, ring_replies.size()));
    end
  endtask

  // BLOOM CLEAR
  task automatic bloom_clear();
    bit [31:0] control;
    bit [31:0] status;
    int polls = 0;
    clear_requested(departed_serial);
    ring_write(REG_CONTROL, 32'd1);
    ring_read(REG_CONTROL, control);
    ring_read(REG_STATUS, status);
    if (control[0] != 1'b1)
      fail("CONTROL bit 0 reads 0 right after a Bloom clear was requested");
    if (status[1] != 1'b1)
      fail("STATUS bit 1 reads 0 right after a Bloom clear was requested");
    while (control[0] && polls < 40) begin
      ring_read(REG_CONTROL, control);
      polls++;
    end
    if (control[0])
      fail("the Bloom clear never finished");
    clear_finished(accepted_serial);
  endtask

  task automatic test_bloom_clear();
    bit [255:0] early[$];
    int target;
    start_up();
    configure(18, 64'h0000_0000_0600_0000, 64'h0000_0D00_0000_0000);
    make_containers(10);
    gap_percent = 15;
    gap_longest = 3;

    // a clear during a stream of first and second sightings
    for (int i = 0; i < 300; i++) begin
      bit [255:0] hash = stored_hash(containers[below(containers.size())], below(128));
      early.push_back(hash);
      void'(offer(hash));
    end
    for (int i = 0; i < 500; i++)
      void'(offer(early[below(early.size())]));
    wait_accepted(380);
    bloom_clear();
    wait_quiet();
    check_counters("after a clear during traffic");

    // a clear during a stream of uniques
    for (int i = 0; i < 400; i++)
      void'(offer(fresh_hash(i % 4)));
    wait_accepted(lookups_counted + 100);
    bloom_clear();
    wait_quiet();

    // a clear with nothing in flight, then the earlier fingerprints again
    bloom_clear();
    foreach (early[i])
      void'(offer(early[i]));
    wait_quiet();
    check_counters("after three clears");

    // a clear that meets probes in every slice, then fingerprints last seen before it
    make_containers(2);
    early.delete();
    for (int c = containers.size() - 2; c < containers.size(); c++)
      for (int entry = 0; entry < 128; entry++)
        early.push_back(stored_hash(containers[c], entry));
    target = lookups_counted + early.size() + 60;
    foreach (early[i])
      void'(offer(early[i]));
    for (int i = 0; i < 300; i++)
      void'(offer(fresh_hash(i % 4)));
    wait_accepted(target);
    bloom_clear();
    wait_quiet();
    foreach (early[i])
      void'(offer(early[i]));
    wait_quiet();
    check_counters("after a clear that met probes");
  endtask

  // AXI ERRORS
  // A beat on the ID of a read whose address the fabric has not yet taken. No read is
  // outstanding on that ID, so the beat is dropped and counted, and the read that follows
  // gets its own data: a stored fingerprint stays a duplicate, and one whose index names
  // another fingerprint stays a lost signature.
  task automatic case_orphan_on_waiting_id();
    bit [255:0] hashes[$];
    bit [15:0] tag;
    make_containers(4);
    for (int i = 0; i < 4; i++) begin
      hashes.push_back(stored_hash(containers[containers.size() - 1 - i], 5 * i));
      hashes.push_back(stale_hash(i));
    end
    foreach (hashes[i])
      void'(offer(hashes[i]));
    wait_quiet();
    memory_defaults();
    orphan_on_waiting = 1;
    foreach (hashes[i]) begin
      orphans_to_send = 1;
      tag = offer(hashes[i]);
      while (!record_of.exists(int'(tag)))
        @(posedge clk);
      if (!beat_waiting)
        orphans_to_send = 0;
      wait_quiet();
    end
    orphan_on_waiting = 0;
    check_counters("after beats on waiting read IDs");
  endtask

  task automatic test_axi_errors();
    start_up();
    configure(16, 64'h0000_0000_0700_0000, 64'h0000_0E00_0000_0000);
    make_containers(14);
    container_error_beat[containers[0]] = below(64);
    container_error_beat[containers[1]] = below(64);
    for (int i = 0; i < 40; i++)
      index_error[index_bucket(stored_hash(containers[2 + below(12)], below(128)))] = 1;
    memory_latency_least = 5;
    memory_latency_most = 80;
    arready_percent = 80;
    beat_gap_percent = 10;
    gap_percent = 10;
    gap_longest = 3;
    res_ready_percent = 85;
    mix = '{26, 30, 10, 8, 4, 10, 6, 6};
    orphans_to_send = 6;
    push_traffic(700);
    wait_quiet();
    check_counters("after AXI errors");
    orphans_to_send = 4;
    push_traffic(300);
    wait_quiet();
    check_counters("after more AXI errors");
    case_orphan_on_waiting_id();
  endtask

  // SEQUENCER
  initial begin : sequencer
    real limit_ns;
    int name_code;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period = period_ns;
    name_code = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_code = name_code * 31 + test_name[i];
    seed_streams(seed ^ name_code);
    // the ring runs ten times slower than clk, at an offset that is not a whole clk period
    ring_period_ns = 10.0 * period_ns;
    ring_phase_ns = (0.13 + 0.71 * real'(below(1000)) / 1000.0 + real'(below(9))) * period_ns;
    ring_rst_minimum_ns = 4.0 * ring_period_ns;
    rst_minimum_ns = (ring_rst_minimum_ns > 16.0 * period_ns) ? ring_rst_minimum_ns : 16.0 * period_ns;
    tag_base = below(65536);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    limit_ns = 400000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run took longer than %0.0f ns", limit_ns));
        finish_run();
      end
    join_none

    $display("test %s seed %0d: clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns",
             test_name, seed, period_ns, ring_period_ns, ring_phase_ns);
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "review": test_review();
      "pipeline": test_pipeline();
      "clk_reset": test_clk_reset();
      "ring_reset": test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "ring": test_ring();
      "bloom_clear": test_bloom_clear();
      "axi_errors": test_axi_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    finish_run();
  end

  // No verdict for a long time while lookups wait is a hang.
  initial begin : stall_watch
    int quiet_checks;
    int last_count;
    quiet_checks = 0;
    last_count = 0;
    forever begin
      #(1000.0 * period_ns);
      if (pending.size() > 0 && lookups_counted + uniques_counted + duplicates_counted + copies_counted == last_count)
        quiet_checks++;
      else
        quiet_checks = 0;
      last_count = lookups_counted + uniques_counted + duplicates_counted + copies_counted;
      if (quiet_checks >= 20) begin
        fail($sformatf("no verdict for 20000 cycles with %0d lookups waiting", pending.size()));
        finish_run();
      end
    end
  end

endmodule
