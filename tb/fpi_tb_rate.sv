module fpi_tb_rate;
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
  string test_name = "orders";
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

  // Sign-off's mutant runs flatten the design, so no slice port is left to force. Their build
  // defines FPI_TB_UNFORCED and gets a hold that forces nothing.
`ifdef FPI_TB_UNFORCED
  fpi_tb_result_free u_hold (
    .clk(clk)
  );
`else
  fpi_tb_result_hold u_hold (
    .clk(clk)
  );
`endif

  // LIMITS OF THE SPECIFICATION
  localparam int BATCH = 64;
  localparam int BATCH_CYCLES = 80;
  localparam int HIT_CYCLES = 16;

  // A wait costs its bubble where it happens, at least 100 verdicts before any window below
  // starts, so every window must leave on consecutive edges. No bubble is allowed.
  localparam int WINDOW_BUBBLES = 0;

  // REORDER BUFFER MACRO
  // Counted by the monitor bound into the macros below, so that a drain case can show that
  // its verdicts went through the macro.
  int rob_macros = 0;
  int rob_macro_writes = 0;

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
      if (stimulus.size() == 0 && pending.size() == 0 && reads_outstanding == 0 && !beat_waiting)
        idle++;
      else
        idle = 0;
      if (waited > 50000) begin
        fail($sformatf("no quiet point: %0d lookups waiting, %0d lookups not offered, %0d reads outstanding",
                       pending.size(), stimulus.size(), reads_outstanding));
        finish_run();
      end
    end
    if (!u_hold.idle())
      fail("bench: a forced wait was armed but its result never reached the slice's port");
  endtask

  // RING ACCESS
  task automatic ring_run(int expected, int timeout = 20);
    ring_expected = expected;
    ring_timeout = timeout;
    ring_finished = 0;
    ring_start = 1;
    while (!ring_finished)
      @(posedge clk);
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data,
                             output bit returned, output bit [47:0] reply);
    ring_launch_t launch;
    ring_launches.delete();
    ring_launched_at.delete();
    ring_replies.delete();
    launch.frame = make_frame(write, address, data);
    launch.offset = 0;
    ring_launches.push_back(launch);
    ring_run(1);
    returned = ring_replies.size() == 1;
    reply = returned ? ring_replies[0].frame : '0;
    if (returned && (reply[46] !== 1'b1 || reply[45] !== 1'b0))
      fail($sformatf("%s of register %02h came back as %012h", write ? "write" : "read", address, reply));
    if (!returned)
      fail($sformatf("%s of register %02h: %0d frames came back", write ? "write" : "read", address,
                     ring_replies.size()));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    bit returned;
    bit [47:0] reply;
    ring_access(1'b0, address, 32'd0, returned, reply);
    data = reply[31:0];
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit returned;
    bit [47:0] reply;
    ring_access(1'b1, address, data, returned, reply);
  endtask

  task automatic expect_register(bit [7:0] address, string name, longint least, longint most, string where);
    bit [31:0] value;
    ring_read(address, value);
    if (longint'(value) < least || longint'(value) > most)
      fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, name, value, least, most));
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

  // Counters at a quiet point against the bench's own counts since rst_n.
  task automatic check_counters(string where);
    expect_register(REG_LOOKUPS, "LOOKUPS", lookups_counted, lookups_counted, where);
    expect_register(REG_UNIQUES, "UNIQUES", uniques_counted, uniques_counted, where);
    expect_register(REG_DUPLICATES, "DUPLICATES", duplicates_counted, duplicates_counted, where);
    expect_register(REG_COPIES, "COPIES", copies_counted, copies_counted, where);
    expect_register(REG_INDEX_READS, "INDEX_READS", index_reads_seen, index_reads_seen, where);
    expect_register(REG_CONTAINER_READS, "CONTAINER_READS", container_reads_seen, container_reads_seen, where);
    expect_register(REG_LOST_SIGNATURE, "LOST_SIGNATURE", lost_signature_least, lost_signature_most, where);
    expect_register(REG_FALSE_MATCHES, "FALSE_MATCHES", false_match_least, false_match_most, where);
    expect_register(REG_STALE_WAYS, "STALE_WAYS", 0, stale_way_most, where);
  endtask

  // START-UP
  task automatic start_up(bit forced_waits);
    #(rst_minimum_ns - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready();
    if (rob_macros != 1)
      fail($sformatf("bench: %0d reorder buffer macros found, expected one", rob_macros));
    if (forced_waits)
      u_hold.probe_ports();
    configure(20, 64'h0000_0010_0000_0000, 64'h0000_0200_0000_0000);
    memory_latency_least = 20;
    memory_latency_most = 60;
  endtask

  // WARM-UP
  // Every fingerprint used later is seen once, so its Bloom bits are set. A second sighting of
  // one fetcher a container then makes that container resident, with all its entries cached.
  bit [39:0] group[$];

  task automatic warm_up(int count, int entries, ref bit [255:0] also[$]);
    bit [255:0] fetchers[$];
    for (int c = 0; c < count; c++) begin
      group.push_back(new_container());
      fetchers.push_back(stored_hash(group[c], 100 + c));
    end
    for (int c = 0; c < count; c++)
      for (int entry = 0; entry < entries; entry++)
        void'(offer(stored_hash(group[c], entry)));
    foreach (also[i])
      void'(offer(also[i]));
    foreach (fetchers[c])
      void'(offer(fetchers[c]));
    wait_quiet();
    foreach (fetchers[c])
      void'(offer(fetchers[c]));
    wait_quiet();
    check_counters("after the warm-up");
  endtask

  // SLICE ORDERS
  localparam int INTERLEAVED[8] = '{0, 1, 2, 0, 3, 1, 2, 3};

  function automatic int slice_in_order(string order, int i);
    case (order)
      "pairs": return (i / 2) % 4;
      "interleaved": return INTERLEAVED[i % 8];
      "blocks": return i / 16;
      default: return i % 4;
    endcase
  endfunction

  // Hits from the resident containers, back to back in a slice order. A slice's n-th lookup
  // takes entry 4 (n / 8 mod 16) + slice of container n mod 8, so no fingerprint comes back
  // within 128 lookups of its slice. The lookup at `miss_at`, if any, is `miss` instead.
  task automatic offer_stream(string order, int count, ref bit [15:0] tags[$], input int miss_at = -1,
                              input bit [255:0] miss = '0);
    int used[4] = '{0, 0, 0, 0};
    for (int j = 0; j < count; j++) begin
      int slice = slice_in_order(order, j);
      int n = used[slice];
      used[slice]++;
      tags.push_back(offer(j == miss_at ? miss : stored_hash(group[n % 8], 4 * ((n / 8) % 16) + slice)));
    end
  endtask

  // A fingerprint of slice 0 whose container is stored in DRAM only.
  function automatic bit [255:0] miss_hash();
    return stored_hash(new_container(), 0);
  endfunction

  // RESULT PORT STALL
  // Called just after an edge; res_ready is 0 at the next `length` edges.
  task automatic stall_results(int length);
    res_ready_percent = 0;
    cycles(length);
    res_ready_percent = 100;
  endtask

  // The edge after which the verdict of `tag` is first offered on res_*.
  task automatic wait_offered(bit [15:0] tag, output bit found);
    int waited = 0;
    found = 0;
    while (!found && waited < 5000) begin
      @(posedge clk);
      #(0.1 * period_ns);
      waited++;
      found = res_valid === 1'b1 && res_tag === tag;
    end
  endtask

  function automatic int span(bit [15:0] first, bit [15:0] last);
    return int'(record_of[int'(last)].depart - record_of[int'(first)].depart);
  endfunction

  // Every verdict a duplicate, with `reads` DRAM reads since `reads_before`.
  function automatic void expect_duplicates(bit [15:0] tags[$], int reads_before, int reads, string what);
    int others = 0;
    int made = index_reads_seen + container_reads_seen - reads_before;
    foreach (tags[i])
      if (!record_of.exists(int'(tags[i])) || record_of[int'(tags[i])].kind != KIND_DUPLICATE)
        others++;
    if (others > 0)
      fail($sformatf("%s: %0d of %0d verdicts are not duplicates", what, others, tags.size()));
    if (made != reads)
      fail($sformatf("%s made %0d DRAM reads, expected %0d", what, made, reads));
  endfunction

  // BATCH IN ONE SLICE ORDER
  task automatic batch_in_order(string order, string name, int held = -1, int wait_cycles = 0);
    bit [15:0] tags[$];
    int reads_before = index_reads_seen + container_reads_seen;
    int worst = 0;
    int batch_cycles;
    for (int i = 0; i < BATCH; i++)
      tags.push_back(offer(stored_hash(group[i % 8], 4 * (i / 8) + slice_in_order(order, i))));
    if (held >= 0)
      u_hold.arm(slice_in_order(order, held), tags[held], wait_cycles);
    wait_quiet(20);

    foreach (tags[i])
      if (record_of[int'(tags[i])].latency > worst)
        worst = record_of[int'(tags[i])].latency;
    batch_cycles = int'(record_of[int'(tags[BATCH - 1])].depart - record_of[int'(tags[0])].accept);
    expect_duplicates(tags, reads_before, 0, $sformatf("the batch in order %s", name));
    $display("FIGURE batch_cycles_%s %0d", name, batch_cycles);
    $display("FIGURE hit_latency_%s %0d", name, worst);
    if (order == "blocks")
      note($sformatf("blocks of 16 a slice are reported only and not held to %0d and %0d, because each slice then gets one lookup a cycle for 16 cycles and the batch is not spread evenly in time",
                     BATCH_CYCLES, HIT_CYCLES));
    else begin
      if (batch_cycles > BATCH_CYCLES)
        fail($sformatf("order %s: the batch took %0d cycles, the specification allows %0d", name, batch_cycles,
                       BATCH_CYCLES));
      if (worst > HIT_CYCLES)
        fail($sformatf("order %s: a hit took %0d cycles to res_valid, the specification allows %0d", name, worst,
                       HIT_CYCLES));
    end
  endtask

  task automatic test_orders();
    bit [255:0] none[$];
    start_up(1);
    warm_up(8, 64, none);
    batch_in_order("round_robin", "round_robin");
    batch_in_order("pairs", "pairs");
    batch_in_order("interleaved", "interleaved");
    batch_in_order("blocks", "blocks");
    // slice 0's second lookup waits one cycle
    batch_in_order("round_robin", "round_robin_wait", 4, 1);
    batch_in_order("interleaved", "interleaved_wait", 3, 1);
    check_counters("after the batches");
  endtask

  // LONG STREAM WITH ONE WAIT
  localparam int STREAM = 512;
  localparam int STREAM_WINDOW = 256;

  task automatic test_stream();
    bit [255:0] none[$];
    bit [15:0] tags[$];
    string order = "round_robin";
    int reads_before;
    int window_cycles;
    void'($value$plusargs("order=%s", order));
    start_up(1);
    warm_up(8, 64, none);
    reads_before = index_reads_seen + container_reads_seen;
    offer_stream(order, STREAM, tags);
    // slice 0's fourth lookup waits one cycle
    for (int j = 0, seen = 0; j < 32; j++)
      if (slice_in_order(order, j) == 0) begin
        seen++;
        if (seen == 4)
          u_hold.arm(0, tags[j], 1);
      end
    wait_quiet(20);

    expect_duplicates(tags, reads_before, 0, "the stream");
    window_cycles = span(tags[STREAM - STREAM_WINDOW], tags[STREAM - 1]);
    $display("FIGURE stream_cycles_%s %0d", order,
             int'(record_of[int'(tags[STREAM - 1])].depart - record_of[int'(tags[0])].accept));
    $display("FIGURE window_cycles_%s %0d", order, window_cycles);
    $display("FIGURE window_bubbles_%s %0d", order, window_cycles - (STREAM_WINDOW - 1));
    if (window_cycles - (STREAM_WINDOW - 1) > WINDOW_BUBBLES)
      fail($sformatf("the last %0d verdicts of the stream took %0d cycles, %0d bubbles where %0d are allowed",
                     STREAM_WINDOW, window_cycles, window_cycles - (STREAM_WINDOW - 1), WINDOW_BUBBLES));
    check_counters("after the stream");
  endtask

  // DRAIN OF THE REORDER BUFFER'S MACRO
  // Eight hits, the late lookup in slice 0, then 100 hits and a tail of 64 that must leave on
  // consecutive edges. The res_ready stall starts as the late verdict reaches the port, while
  // the verdicts behind it are still in the macro.
  localparam int LEAD = 8;
  localparam int FOLLOW = 100;
  localparam int TAIL = 64;

  task automatic drain_case(string name, int wait_cycles, bit [255:0] miss, int stall);
    bit [15:0] tags[$];
    bit found;
    int reads_before = index_reads_seen + container_reads_seen;
    int writes_before = rob_macro_writes;
    int tail_cycles;
    string label = $sformatf("%s_stall%0d", name, stall);
    if (wait_cycles > 0) begin
      offer_stream("round_robin", LEAD + 1 + FOLLOW + TAIL, tags);
      u_hold.arm(0, tags[LEAD], wait_cycles);
    end else
      offer_stream("round_robin", LEAD + 1 + FOLLOW + TAIL, tags, LEAD, miss);

    wait_offered(tags[LEAD], found);
    if (!found)
      fail($sformatf("case %s: the late verdict never reached the port", label));
    else
      stall_results(stall);
    wait_quiet(20);

    $display("FIGURE macro_writes_%s %0d", label, rob_macro_writes - writes_before);
    if (rob_macro_writes == writes_before) begin
      if (wait_cycles == 2)
        note($sformatf("case %s wrote no verdict to the reorder buffer's macro", label));
      else
        fail($sformatf("case %s wrote no verdict to the reorder buffer's macro, so it tested no drain", label));
    end

    // a miss reads its index bucket and its container
    expect_duplicates(tags, reads_before, wait_cycles > 0 ? 0 : 2, $sformatf("case %s", label));
    tail_cycles = span(tags[tags.size() - TAIL], tags[tags.size() - 1]);
    $display("FIGURE tail_cycles_%s %0d", label, tail_cycles);
    if (tail_cycles - (TAIL - 1) > WINDOW_BUBBLES)
      fail($sformatf("case %s: the last %0d verdicts took %0d cycles, so the rate did not recover after the drain",
                     label, TAIL, tail_cycles));
  endtask

  task automatic test_drain();
    bit [255:0] misses[$];
    for (int stall = 1; stall <= 4; stall++)
      misses.push_back(miss_hash());
    start_up(1);
    warm_up(8, 64, misses);
    for (int stall = 1; stall <= 4; stall++) begin
      drain_case("wait2", 2, '0, stall);
      drain_case("wait16", 16, '0, stall);
      drain_case("miss", 0, misses[stall - 1], stall);
    end
    check_counters("after the drain cases");
  endtask

  // LONG res_ready STALL UNDER A STEADY STREAM
  localparam int STALL_STREAM = 320;
  localparam int STALL_CYCLES = 64;

  task automatic test_stall();
    bit [255:0] misses[$];
    bit [15:0] tags[$];
    int reads_before;
    int start_count;
    longint stall_end;
    int first;
    int recover;
    misses.push_back(miss_hash());
    start_up(0);
    warm_up(8, 64, misses);
    reads_before = index_reads_seen + container_reads_seen;
    start_count = lookups_counted;
    offer_stream("round_robin", STALL_STREAM, tags, 4, misses[0]);

    while (lookups_counted < start_count + STALL_STREAM / 2 && stimulus.size() > 0)
      @(posedge clk);
    stall_results(STALL_CYCLES);
    #(0.1 * period_ns);
    stall_end = clk_cycle + 1;
    wait_quiet(20);

    expect_duplicates(tags, reads_before, 2, "the stall stream");
    // from the first edge with res_ready high again to the first of the verdicts that leave
    // back to back up to the end of the stream
    first = tags.size() - 1;
    while (first > 0 && record_of[int'(tags[first - 1])].depart >= stall_end
           && record_of[int'(tags[first])].depart - record_of[int'(tags[first - 1])].depart == 1)
      first--;
    recover = int'(record_of[int'(tags[first])].depart - stall_end);
    $display("FIGURE stall_recover_cycles %0d", recover);
    // Up to one hit latency is allowed. Lookups refused while every entry was reserved are
    // taken again only as releases free entries, and their verdicts need up to 16 cycles.
    if (recover > HIT_CYCLES)
      fail($sformatf("stall: the verdicts left at one a cycle only %0d cycles after res_ready rose", recover));
    check_counters("after the stall");
  endtask

  // STALE WAYS COUNTED ONE BY ONE
  // One container more than the cache has slots. Each puts its entries 0 to 3 into one of the six
  // rows above the bulk rows and has one of them as its target. A row then holds at most three
  // signatures in each slice, so no target's way is ever replaced by an insert.
  localparam int ROTATION = fpi_pkg::SLOTS + 1;
  localparam int STALE_ROUNDS = 2;
  localparam int STALE_LEAST = 17;

  // Every counter exactly. No lookup here meets another or reads past an error.
  task automatic expect_counters(int stale, string where);
    expect_register(REG_LOOKUPS, "LOOKUPS", lookups_counted, lookups_counted, where);
    expect_register(REG_UNIQUES, "UNIQUES", uniques_counted, uniques_counted, where);
    expect_register(REG_DUPLICATES, "DUPLICATES", duplicates_counted, duplicates_counted, where);
    expect_register(REG_COPIES, "COPIES", 0, 0, where);
    expect_register(REG_INDEX_READS, "INDEX_READS", index_reads_seen, index_reads_seen, where);
    expect_register(REG_CONTAINER_READS, "CONTAINER_READS", container_reads_seen, container_reads_seen, where);
    expect_register(REG_AXI_ERRORS, "AXI_ERRORS", 0, 0, where);
    expect_register(REG_LOST_SIGNATURE, "LOST_SIGNATURE", 0, 0, where);
    expect_register(REG_LOST_AXI, "LOST_AXI", 0, 0, where);
    expect_register(REG_FALSE_MATCHES, "FALSE_MATCHES", 0, 0, where);
    expect_register(REG_STALE_WAYS, "STALE_WAYS", stale, stale, where);
    expect_register(REG_BLOOM_CLEARS, "BLOOM_CLEARS", 0, 0, where);
  endtask

  task automatic test_counters();
    bit [39:0] rotation[$];
    bit [255:0] targets[$];
    int stale = 0;
    start_up(0);
    for (int i = 0; i < ROTATION; i++) begin
      rotation.push_back(new_container(4, BULK_BUCKETS + i % 6));
      targets.push_back(stored_hash(rotation[i], i % 4));
    end

    // first sightings set the Bloom bits
    foreach (targets[i])
      void'(offer(targets[i]));
    wait_quiet();
    expect_counters(stale, "after the first sightings");

    // The first read of a container inserts its target's way. A later read of the same container
    // means that it had been evicted, so its target's way named a slot that now holds another
    // container and must have been cleared and counted.
    for (int n = 0; n < (STALE_ROUNDS + 1) * ROTATION; n++) begin
      int i = n % ROTATION;
      bit [39:0] container = rotation[i];
      int reads_before = reads_of_container.exists(container) ? reads_of_container[container] : 0;
      int reads;
      bit [15:0] tag = offer(targets[i]);
      wait_quiet();
      reads = reads_of_container.exists(container) ? reads_of_container[container] - reads_before : 0;
      if (record_of[int'(tag)].kind != KIND_DUPLICATE)
        fail($sformatf("sighting %0d of target %0d is not a duplicate", n / ROTATION + 2, i));
      if (reads > 1)
        fail($sformatf("sighting %0d of target %0d read its container %0d times", n / ROTATION + 2, i, reads));
      if (reads == 1 && reads_before > 0)
        stale++;
      expect_register(REG_STALE_WAYS, "STALE_WAYS", stale, stale,
                      $sformatf("sighting %0d of target %0d", n / ROTATION + 2, i));
      if (n == ROTATION - 1)
        expect_counters(stale, "after every container was fetched once");
    end

    $display("FIGURE stale_ways %0d", stale);
    if (stale < STALE_LEAST)
      fail($sformatf("only %0d stale ways were found, at least %0d are needed to carry STALE_WAYS past 16", stale,
                     STALE_LEAST));
    expect_counters(stale, "after the stale ways");
  endtask

  // LOOKUP BEHIND ITS TWIN'S RELEASE
  // A fresh fingerprint is Bloom negative and leaves as unique within a few cycles. Lookups with
  // its key, Bloom bits and index bucket but other low bits follow it, and each tries every
  // in-flight entry of the key before it allocates, so the slice's match lock is held for tens
  // of cycles while their index reads take 400. The first fingerprint's release waits behind
  // that lock, and the same fingerprint offered again after the verdict reaches the slice right
  // behind the release. The rules then forbid a copy, since the verdict had left.
  localparam int RELEASED_CASES = 40;
  localparam int RELEASED_LEAST = 30;
  localparam int RELEASED_LATENCY = 400;

  task automatic test_released();
    int after = 0;
    int copies = 0;
    start_up(0);
    memory_latency_least = RELEASED_LATENCY;
    memory_latency_most = RELEASED_LATENCY;
    for (int c = 0; c < RELEASED_CASES; c++) begin
      bit [255:0] first = fresh_hash(below(4));
      int keyed = 3 + below(4);
      bit [15:0] first_tag;
      bit [15:0] again_tag;
      record_t first_record;
      record_t again_record;
      first_tag = offer(first);
      for (int k = 0; k < keyed; k++)
        void'(offer(full_collider(first)));
      again_tag = offer(first, 10 + below(8 * keyed));
      wait_quiet();

      first_record = record_of[int'(first_tag)];
      again_record = record_of[int'(again_tag)];
      if (first_record.kind != KIND_UNIQUE)
        note($sformatf("case %0d: the first fingerprint was not unique, so it tests nothing", c));
      else if (again_record.accept > first_record.depart) begin
        after++;
        if (again_record.kind == KIND_COPY) begin
          copies++;
          fail($sformatf("case %0d: tag %04h, accepted %0d cycles after the verdict of tag %04h left, is a copy of it",
                         c, again_tag, again_record.accept - first_record.depart, first_tag));
        end
      end
    end

    $display("FIGURE released_after %0d", after);
    $display("FIGURE released_copies %0d", copies);
    if (after < RELEASED_LEAST)
      fail($sformatf("only %0d of %0d cases offered the fingerprint again after its verdict, at least %0d are needed",
                     after, RELEASED_CASES, RELEASED_LEAST));
    check_counters("after the released cases");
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
    ring_period_ns = 10.0 * period_ns;
    ring_phase_ns = (0.13 + 0.71 * real'(below(1000)) / 1000.0 + real'(below(9))) * period_ns;
    rst_minimum_ns = (4.0 * ring_period_ns > 16.0 * period_ns) ? 4.0 * ring_period_ns : 16.0 * period_ns;
    tag_base = below(65536);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    limit_ns = 60000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run took longer than %0.0f ns", limit_ns));
        finish_run();
      end
    join_none

    $display("test %s seed %0d: clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "orders": test_orders();
      "stream": test_stream();
      "drain": test_drain();
      "stall": test_stall();
      "counters": test_counters();
      "released": test_released();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("at most %0d results of a slice were queued behind a forced wait", u_hold.most_queued));
    cycles(10);
    finish_run();
  end

endmodule

module fpi_tb_rob_macro (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import fpi_tb_pkg::*;

  bit rob;

  initial begin
    rob = path_has($sformatf("%m"), "u_rob");
    if (rob)
      fpi_tb_rate.rob_macros++;
  end

  always @(posedge clk)
    if (rob && ce_in === 1'b1 && we_in === 1'b1)
      fpi_tb_rate.rob_macro_writes++;

endmodule

bind fakeram_256x64 fpi_tb_rob_macro u_write_count (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in)
);

module fpi_tb_result_free (
  input logic clk
);
  import fpi_tb_pkg::*;

  int most_queued = 0;

  task automatic probe_ports();
    fail("bench: this build forces no wait, so its ports cannot be probed");
  endtask

  function automatic void arm(int slice, bit [15:0] tag, int cycles);
    fail($sformatf("bench: no wait forced in slice %0d, this build forces none", slice));
  endfunction

  function automatic bit idle();
    return 1;
  endfunction

endmodule
