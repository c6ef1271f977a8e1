// Fingerprint index lookup engine: ingress, dispatch, four index slices, verify, miss handler and reorder buffer.
module fpi_top
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,             // chains 16 to 20 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out,

  // FINGERPRINT IN
  input  logic fp_valid,
  output logic fp_ready,
  input  logic [TAG_BITS-1:0] fp_tag,
  input  logic [HASH_BITS-1:0] fp_hash,

  // VERDICT OUT
  output logic res_valid,
  input  logic res_ready,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [1:0] res_kind,
  output logic [CONTAINER_BITS-1:0] res_container,
  output logic [CENTRY_BITS-1:0] res_entry,
  output logic [TAG_BITS-1:0] res_ref_tag,

  // AXI4 READ
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [63:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arlock,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // REGISTER RING
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data
);


  localparam int RELEASE_DEPTH = 8;
  localparam int RELEASE_FREE_BITS = $clog2(RELEASE_DEPTH + 1);

  // RESETS
  logic rst_sync_n;
  logic port_rst_sync_n;
  logic ring_rst_sync_n;
  logic clk_domain_ready;

  // INGRESS, HOLD AND DISPATCH
  logic start;
  logic head_valid;
  logic [SEQ_BITS-1:0] head_seq;
  logic [TAG_BITS-1:0] head_tag;
  logic [HASH_BITS-1:0] head_hash;
  logic head_take;
  logic hold_free;
  logic accepted;
  logic [SEQ_BITS-1:0] accepted_seq;
  logic [1:0] accepted_slice;
  logic [1:0] unsent_before;
  logic [1:0] slots_freed;
  logic release_push;
  logic [1:0] release_slice;
  logic [SEQ_BITS-1:0] release_seq;
  logic [1:0] release_unsent;
  logic [RELEASE_FREE_BITS-1:0] release_free;
  logic release_sent;
  logic copy_left;

  // SLICE PORTS
  logic [SLICES-1:0] lk_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] lk_seq;
  logic [SLICES-1:0][TAG_BITS-1:0] lk_tag;
  logic [SLICES-1:0][HASH_BITS-1:0] lk_hash;
  logic [SLICES-1:0] lk_credit;
  logic [SLICES-1:0] lk_free_copy;
  logic [SLICES-1:0] lk_free_release;
  logic [SLICES-1:0] rl_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] rl_seq;
  logic [SLICES-1:0] rs_valid;
  logic [SLICES-1:0][SEQ_BITS-1:0] rs_seq;
  logic [SLICES-1:0][ENTRY_BITS-1:0] rs_entry;
  logic [SLICES-1:0][TAG_BITS-1:0] rs_tag;
  logic [SLICES-1:0][1:0] rs_kind;
  logic [SLICES-1:0] rs_replay;
  logic [SLICES-1:0][LOCATOR_BITS-1:0] rs_locator;
  logic [SLICES-1:0][1:0] rs_way;
  logic [SLICES-1:0][TAG_BITS-1:0] rs_ref_tag;
  logic [SLICES-1:0][HASH_BITS-1:0] rs_hash;
  logic [SLICES-1:0] rs_credit;
  logic [SLICES-1:0] ms_valid;
  logic [SLICES-1:0] ms_ready;
  logic [SLICES-1:0][SEQ_BITS-1:0] ms_seq;
  logic [SLICES-1:0][ENTRY_BITS-1:0] ms_entry;
  logic [SLICES-1:0] ins_valid;
  logic [SLICES-1:0] ins_ready;
  logic [SLICES-1:0][BUCKET_BITS-1:0] ins_bucket;
  logic [SLICES-1:0][SIG_BITS-1:0] ins_signature;
  logic [SLICES-1:0][LOCATOR_BITS-1:0] ins_locator;
  logic [SLICES-1:0] vf_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] vf_entry;
  logic [SLICES-1:0][1:0] vf_way;
  logic [SLICES-1:0] vf_equal;
  logic [SLICES-1:0] vf_clear;
  logic [SLICES-1:0] fd_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] fd_entry;
  logic [SLICES-1:0][LOCATOR_BITS-1:0] fd_locator;
  logic [SLICES-1:0] fd_failed;
  logic [SLICES-1:0] bloom_clear;
  logic [SLICES-1:0] st_ready;
  logic [SLICES-1:0] st_bloom_busy;
  logic [SLICES-1:0] st_false_match;
  logic [SLICES-1:0] st_stale_way;

  // VERIFY, REORDER BUFFER AND EGRESS
  logic [2:0] completion_free;
  logic completion_valid;
  logic completion_verdict;
  logic [SEQ_BITS-1:0] completion_seq;
  logic [63:0] completion_word;
  logic verdict_valid;
  logic [63:0] verdict_word;
  logic [1:0] egress_count;
  logic [SEQ_BITS-1:0] rob_head;

  // MISS HANDLER
  logic hold_rd_valid;
  logic [SEQ_BITS-1:0] hold_rd_seq;
  logic [HASH_BITS-1:0] hold_rd_data;
  logic fill_valid;
  logic fill_ready;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [5:0] fill_beat;
  logic [511:0] fill_data;
  logic [SLOTS-1:0] ct_valid;
  logic [SLOTS-1:0] ct_filling;
  logic [SLOTS-1:0][CONTAINER_BITS-1:0] ct_id;
  logic replay_done_valid;
  logic [1:0] replay_done_slice;
  logic [ENTRY_BITS-1:0] replay_done_entry;
  logic miss_arvalid;
  logic miss_rready;

  // REGISTERS
  logic req;
  logic req_write;
  logic [7:0] req_addr;
  logic [31:0] req_data;
  logic ack;
  logic [31:0] ack_data;
  logic ack_error;
  logic [4:0] cfg_index_bits;
  logic [63:0] cfg_index_base;
  logic [63:0] cfg_container_base;
  logic cfg_bloom_clear;
  logic [4:0] st_outstanding;

  // STATUS AND EVENTS
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] slice_bloom_busy;
  logic [SLICES-1:0] false_match;
  logic [SLICES-1:0] stale_way;
  logic bloom_clear_wait;
  logic [SLICES-1:0] bloom_clear_seen;
  logic bloom_clear_done;
  logic ev_unique;
  logic ev_duplicate;
  logic ev_copy;
  logic ev_index_read;
  logic ev_container_read;
  logic ev_axi_error;
  logic ev_lost_axi;
  logic ev_lost_signature;

  // RESETS
  fpi_reset_sync u_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // A second synchronizer of rst_n only gates the handshake outputs (fp_ready, res_valid and
  // the AXI valid and ready), so that their paths to the pins stay off the reset tree.
  fpi_reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(port_rst_sync_n)
  );

  fpi_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  // The ring node synchronizes this flag, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clk_domain_ready <= 1'b0;
    end else begin
      clk_domain_ready <= 1'b1;
    end
  end

  // INGRESS
  fpi_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_enable(port_rst_sync_n),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_tag(fp_tag),
    .fp_hash(fp_hash),
    .start(start),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .head_tag(head_tag),
    .head_hash(head_hash),
    .head_take(head_take),
    .lk_free_copy(lk_free_copy),
    .lk_free_release(lk_free_release),
    .slots_freed(slots_freed),
    .accepted(accepted),
    .accepted_seq(accepted_seq),
    .accepted_slice(accepted_slice),
    .unsent_before(unsent_before)
  );

  // A slot is counted free a cycle after its release or copy verdict has gone, which also keeps
  // a new lookup with the same seq at least two cycles behind the release.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slots_freed <= '0;
    end else begin
      slots_freed <= 2'(release_sent) + 2'(copy_left);
    end
  end

  fpi_hold u_hold (
    .clk(clk),
    .write_valid(head_take),
    .write_ready(hold_free),
    .write_seq(head_seq),
    .write_hash(head_hash),
    .read_valid(hold_rd_valid),
    .read_seq(hold_rd_seq),
    .read_data(hold_rd_data)
  );

  // DISPATCH
  fpi_dispatch #(
    .RELEASE_DEPTH(RELEASE_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_sync_n),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .head_tag(head_tag),
    .head_hash(head_hash),
    .head_take(head_take),
    .hold_free(hold_free),
    .lk_valid(lk_valid),
    .lk_seq(lk_seq),
    .lk_tag(lk_tag),
    .lk_hash(lk_hash),
    .lk_credit(lk_credit),
    .release_push(release_push),
    .release_slice(release_slice),
    .release_seq(release_seq),
    .release_unsent(release_unsent),
    .release_free(release_free),
    .release_sent(release_sent),
    .rl_valid(rl_valid),
    .rl_seq(rl_seq)
  );

  // INDEX SLICES
  fpi_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lk_valid(lk_valid[0]),
    .lk_seq(lk_seq[0]),
    .lk_tag(lk_tag[0]),
    .lk_hash(lk_hash[0]),
    .lk_credit(lk_credit[0]),
    .lk_free_copy(lk_free_copy[0]),
    .lk_free_release(lk_free_release[0]),
    .rl_valid(rl_valid[0]),
    .rl_seq(rl_seq[0]),
    .rs_valid(rs_valid[0]),
    .rs_seq(rs_seq[0]),
    .rs_entry(rs_entry[0]),
    .rs_tag(rs_tag[0]),
    .rs_kind(rs_kind[0]),
    .rs_replay(rs_replay[0]),
    .rs_locator(rs_locator[0]),
    .rs_way(rs_way[0]),
    .rs_ref_tag(rs_ref_tag[0]),
    .rs_hash(rs_hash[0]),
    .rs_credit(rs_credit[0]),
    .ms_valid(ms_valid[0]),
    .ms_ready(ms_ready[0]),
    .ms_seq(ms_seq[0]),
    .ms_entry(ms_entry[0]),
    .ins_valid(ins_valid[0]),
    .ins_ready(ins_ready[0]),
    .ins_bucket(ins_bucket[0]),
    .ins_signature(ins_signature[0]),
    .ins_locator(ins_locator[0]),
    .vf_valid(vf_valid[0]),
    .vf_entry(vf_entry[0]),
    .vf_way(vf_way[0]),
    .vf_equal(vf_equal[0]),
    .vf_clear(vf_clear[0]),
    .fd_valid(fd_valid[0]),
    .fd_entry(fd_entry[0]),
    .fd_locator(fd_locator[0]),
    .fd_failed(fd_failed[0]),
    .cfg_bloom_clear(bloom_clear[0]),
    .st_ready(st_ready[0]),
    .st_bloom_busy(st_bloom_busy[0]),
    .st_false_match(st_false_match[0]),
    .st_stale_way(st_stale_way[0])
  );

  fpi_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lk_valid(lk_valid[1]),
    .lk_seq(lk_seq[1]),
    .lk_tag(lk_tag[1]),
    .lk_hash(lk_hash[1]),
    .lk_credit(lk_credit[1]),
    .lk_free_copy(lk_free_copy[1]),
    .lk_free_release(lk_free_release[1]),
    .rl_valid(rl_valid[1]),
    .rl_seq(rl_seq[1]),
    .rs_valid(rs_valid[1]),
    .rs_seq(rs_seq[1]),
    .rs_entry(rs_entry[1]),
    .rs_tag(rs_tag[1]),
    .rs_kind(rs_kind[1]),
    .rs_replay(rs_replay[1]),
    .rs_locator(rs_locator[1]),
    .rs_way(rs_way[1]),
    .rs_ref_tag(rs_ref_tag[1]),
    .rs_hash(rs_hash[1]),
    .rs_credit(rs_credit[1]),
    .ms_valid(ms_valid[1]),
    .ms_ready(ms_ready[1]),
    .ms_seq(ms_seq[1]),
    .ms_entry(ms_entry[1]),
    .ins_valid(ins_valid[1]),
    .ins_ready(ins_ready[1]),
    .ins_bucket(ins_bucket[1]),
    .ins_signature(ins_signature[1]),
    .ins_locator(ins_locator[1]),
    .vf_valid(vf_valid[1]),
    .vf_entry(vf_entry[1]),
    .vf_way(vf_way[1]),
    .vf_equal(vf_equal[1]),
    .vf_clear(vf_clear[1]),
    .fd_valid(fd_valid[1]),
    .fd_entry(fd_entry[1]),
    .fd_locator(fd_locator[1]),
    .fd_failed(fd_failed[1]),
    .cfg_bloom_clear(bloom_clear[1]),
    .st_ready(st_ready[1]),
    .st_bloom_busy(st_bloom_busy[1]),
    .st_false_match(st_false_match[1]),
    .st_stale_way(st_stale_way[1])
  );

  fpi_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lk_valid(lk_valid[2]),
    .lk_seq(lk_seq[2]),
    .lk_tag(lk_tag[2]),
    .lk_hash(lk_hash[2]),
    .lk_credit(lk_credit[2]),
    .lk_free_copy(lk_free_copy[2]),
    .lk_free_release(lk_free_release[2]),
    .rl_valid(rl_valid[2]),
    .rl_seq(rl_seq[2]),
    .rs_valid(rs_valid[2]),
    .rs_seq(rs_seq[2]),
    .rs_entry(rs_entry[2]),
    .rs_tag(rs_tag[2]),
    .rs_kind(rs_kind[2]),
    .rs_replay(rs_replay[2]),
    .rs_locator(rs_locator[2]),
    .rs_way(rs_way[2]),
    .rs_ref_tag(rs_ref_tag[2]),
    .rs_hash(rs_hash[2]),
    .rs_credit(rs_credit[2]),
    .ms_valid(ms_valid[2]),
    .ms_ready(ms_ready[2]),
    .ms_seq(ms_seq[2]),
    .ms_entry(ms_entry[2]),
    .ins_valid(ins_valid[2]),
    .ins_ready(ins_ready[2]),
    .ins_bucket(ins_bucket[2]),
    .ins_signature(ins_signature[2]),
    .ins_locator(ins_locator[2]),
    .vf_valid(vf_valid[2]),
    .vf_entry(vf_entry[2]),
    .vf_way(vf_way[2]),
    .vf_equal(vf_equal[2]),
    .vf_clear(vf_clear[2]),
    .fd_valid(fd_valid[2]),
    .fd_entry(fd_entry[2]),
    .fd_locator(fd_locator[2]),
    .fd_failed(fd_failed[2]),
    .cfg_bloom_clear(bloom_clear[2]),
    .st_ready(st_ready[2]),
    .st_bloom_busy(st_bloom_busy[2]),
    .st_false_match(st_false_match[2]),
    .st_stale_way(st_stale_way[2])
  );

  fpi_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lk_valid(lk_valid[3]),
    .lk_seq(lk_seq[3]),
    .lk_tag(lk_tag[3]),
    .lk_hash(lk_hash[3]),
    .lk_credit(lk_credit[3]),
    .lk_free_copy(lk_free_copy[3]),
    .lk_free_release(lk_free_release[3]),
    .rl_valid(rl_valid[3]),
    .rl_seq(rl_seq[3]),
    .rs_valid(rs_valid[3]),
    .rs_seq(rs_seq[3]),
    .rs_entry(rs_entry[3]),
    .rs_tag(rs_tag[3]),
    .rs_kind(rs_kind[3]),
    .rs_replay(rs_replay[3]),
    .rs_locator(rs_locator[3]),
    .rs_way(rs_way[3]),
    .rs_ref_tag(rs_ref_tag[3]),
    .rs_hash(rs_hash[3]),
    .rs_credit(rs_credit[3]),
    .ms_valid(ms_valid[3]),
    .ms_ready(ms_ready[3]),
    .ms_seq(ms_seq[3]),
    .ms_entry(ms_entry[3]),
    .ins_valid(ins_valid[3]),
    .ins_ready(ins_ready[3]),
    .ins_bucket(ins_bucket[3]),
    .ins_signature(ins_signature[3]),
    .ins_locator(ins_locator[3]),
    .vf_valid(vf_valid[3]),
    .vf_entry(vf_entry[3]),
    .vf_way(vf_way[3]),
    .vf_equal(vf_equal[3]),
    .vf_clear(vf_clear[3]),
    .fd_valid(fd_valid[3]),
    .fd_entry(fd_entry[3]),
    .fd_locator(fd_locator[3]),
    .fd_failed(fd_failed[3]),
    .cfg_bloom_clear(bloom_clear[3]),
    .st_ready(st_ready[3]),
    .st_bloom_busy(st_bloom_busy[3]),
    .st_false_match(st_false_match[3]),
    .st_stale_way(st_stale_way[3])
  );
  // VERIFY
  fpi_verify u_verify (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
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
    .vf_valid(vf_valid),
    .vf_entry(vf_entry),
    .vf_way(vf_way),
    .vf_equal(vf_equal),
    .vf_clear(vf_clear),
    .ct_valid(ct_valid),
    .ct_filling(ct_filling),
    .ct_id(ct_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .replay_done_valid(replay_done_valid),
    .replay_done_slice(replay_done_slice),
    .replay_done_entry(replay_done_entry),
    .rob_head(rob_head),
    .completion_free(completion_free),
    .completion_valid(completion_valid),
    .completion_verdict(completion_verdict),
    .completion_seq(completion_seq),
    .completion_word(completion_word),
    .ev_lost_signature(ev_lost_signature)
  );

  // REORDER BUFFER
  fpi_rob #(
    .RELEASE_FREE_BITS(RELEASE_FREE_BITS)
  ) u_rob (
    .clk(clk),
    .rst_n(rst_sync_n),
    .completion_valid(completion_valid),
    .completion_verdict(completion_verdict),
    .completion_seq(completion_seq),
    .completion_word(completion_word),
    .completion_free(completion_free),
    .egress_count(egress_count),
    .release_pending(release_push),
    .release_free(release_free),
    .verdict_valid(verdict_valid),
    .verdict_word(verdict_word),
    .head_seq(rob_head)
  );

  // EGRESS
  fpi_egress u_egress (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_enable(port_rst_sync_n),
    .verdict_valid(verdict_valid),
    .verdict_word(verdict_word),
    .egress_count(egress_count),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_kind(res_kind),
    .res_container(res_container),
    .res_entry(res_entry),
    .res_ref_tag(res_ref_tag),
    .accepted(accepted),
    .accepted_seq(accepted_seq),
    .accepted_slice(accepted_slice),
    .unsent_before(unsent_before),
    .release_push(release_push),
    .release_slice(release_slice),
    .release_seq(release_seq),
    .release_unsent(release_unsent),
    .copy_left(copy_left),
    .ev_unique(ev_unique),
    .ev_duplicate(ev_duplicate),
    .ev_copy(ev_copy)
  );

  // MISS HANDLER
  fpi_miss_handler u_miss (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_index_bits(cfg_index_bits),
    .cfg_index_base(cfg_index_base),
    .cfg_container_base(cfg_container_base),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms_seq(ms_seq),
    .ms_entry(ms_entry),
    .hold_rd_valid(hold_rd_valid),
    .hold_rd_seq(hold_rd_seq),
    .hold_rd_data(hold_rd_data),
    .axi_arvalid(miss_arvalid),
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
    .axi_rready(miss_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_bucket(ins_bucket),
    .ins_signature(ins_signature),
    .ins_locator(ins_locator),
    .fd_valid(fd_valid),
    .fd_entry(fd_entry),
    .fd_locator(fd_locator),
    .fd_failed(fd_failed),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .ct_valid(ct_valid),
    .ct_filling(ct_filling),
    .ct_id(ct_id),
    .replay_done_valid(replay_done_valid),
    .replay_done_slice(replay_done_slice),
    .replay_done_entry(replay_done_entry),
    .st_outstanding(st_outstanding),
    .ev_index_read(ev_index_read),
    .ev_container_read(ev_container_read),
    .ev_axi_error(ev_axi_error),
    .ev_lost_axi(ev_lost_axi)
  );

  // A synchronous reset reaches the flops one edge after the synchronizer, so the handshake
  // outputs are also gated to be low from the second edge of a reset.
  assign axi_arvalid = miss_arvalid && port_rst_sync_n;
  assign axi_rready = miss_rready && port_rst_sync_n;

  // REGISTER RING
  fpi_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .ack(ack),
    .ack_data(ack_data),
    .ack_error(ack_error),
    .clk_domain_ready(clk_domain_ready)
  );

  fpi_regs u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .ack(ack),
    .ack_data(ack_data),
    .ack_error(ack_error),
    .cfg_index_bits(cfg_index_bits),
    .cfg_index_base(cfg_index_base),
    .cfg_container_base(cfg_container_base),
    .cfg_bloom_clear(cfg_bloom_clear),
    .st_ready(start),
    .st_bloom_busy(bloom_clear_wait || (|slice_bloom_busy)),
    .st_outstanding(st_outstanding),
    .ev_accept(accepted),
    .ev_unique(ev_unique),
    .ev_duplicate(ev_duplicate),
    .ev_copy(ev_copy),
    .ev_index_read(ev_index_read),
    .ev_container_read(ev_container_read),
    .ev_axi_error(ev_axi_error),
    .ev_lost_signature(ev_lost_signature),
    .ev_lost_axi(ev_lost_axi),
    .ev_false_match(popcount(false_match)),
    .ev_stale_way(popcount(stale_way)),
    .ev_bloom_clear_done(bloom_clear_done)
  );

  // SLICE STATUS AND EVENTS
  function automatic logic [2:0] popcount(input logic [SLICES-1:0] events);
    popcount = '0;
    for (int s = 0; s < SLICES; s++) begin
      popcount = popcount + 3'(events[s]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bloom_clear <= '0;
      slice_ready <= '0;
      slice_bloom_busy <= '0;
      false_match <= '0;
      stale_way <= '0;
    end else begin
      bloom_clear <= {SLICES{cfg_bloom_clear}};
      slice_ready <= st_ready;
      slice_bloom_busy <= st_bloom_busy;
      false_match <= st_false_match;
      stale_way <= st_stale_way;
    end
  end

  // Lookups start once every slice has swept its tables and the container table is clear,
  // and the flag then holds until the next reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start <= 1'b0;
    end else if ((&slice_ready) && !(|ct_valid) && !(|ct_filling)) begin
      start <= 1'b1;
    end
  end

  // BLOOM CLEAR
  // A clear is done once every slice has been seen busy with it and none is busy any more.
  assign bloom_clear_done = bloom_clear_wait && (&bloom_clear_seen) && !(|slice_bloom_busy);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bloom_clear_wait <= 1'b0;
      bloom_clear_seen <= '0;
    end else if (cfg_bloom_clear) begin
      bloom_clear_wait <= 1'b1;
      bloom_clear_seen <= '0;
    end else if (bloom_clear_done) begin
      bloom_clear_wait <= 1'b0;
    end else if (bloom_clear_wait) begin
      bloom_clear_seen <= bloom_clear_seen | slice_bloom_busy;
    end
  end

  // SCAN
  // The slices own chains 0 to 15. The top's chains are stitched after placement.
  assign scan_out[20:16] = '0;

endmodule
