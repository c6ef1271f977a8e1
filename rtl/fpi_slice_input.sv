// Lookup, release and order queues and the insert buffer of an index slice.
module fpi_slice_input
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUP AND RELEASE PORTS
  input  logic lk_valid,
  input  logic [SEQ_BITS-1:0] lk_seq,
  input  logic [TAG_BITS-1:0] lk_tag,
  input  logic [HASH_BITS-1:0] lk_hash,
  output logic lk_credit,
  input  logic rl_valid,
  input  logic [SEQ_BITS-1:0] rl_seq,

  // INSERT PORT
  input  logic accept_inserts,
  input  logic ins_valid,
  output logic ins_ready,
  input  logic [BUCKET_BITS-1:0] ins_bucket,
  input  logic [SIG_BITS-1:0] ins_signature,
  input  logic [LOCATOR_BITS-1:0] ins_locator,

  // STREAM HEAD AT S0
  output logic stream_valid,
  output logic stream_release,           // the head item is a release
  output logic second_lookup,            // the item behind the head is a lookup
  output logic [SEQ_BITS-1:0] lookup_seq,
  output logic [TAG_BITS-1:0] lookup_tag,
  output logic [HASH_BITS-1:0] lookup_hash,
  output logic [SEQ_BITS-1:0] release_seq,
  input  logic take_lookup,
  input  logic take_release,
  input  logic commit_lookup,
  input  logic commit_release,
  input  logic reject,                   // read again from the oldest uncommitted lookup
  input  logic rewind,                   // read again from the item behind it
  input  logic rewind_release,           // a release taken behind it goes back
  input  logic rewind_lookup,            // a lookup taken behind it goes back

  // INSERT HEAD AT S0
  output logic insert_valid,
  output logic [BUCKET_BITS-1:0] insert_bucket,
  output logic [SIG_BITS-1:0] insert_signature,
  output logic [LOCATOR_BITS-1:0] insert_locator,
  input  logic take_insert,

  output logic busy
);

  localparam int ORDER_DEPTH = LK_QUEUE_DEPTH + INFLIGHT_ENTRIES;
  localparam int LOOKUP_POINTER_BITS = $clog2(LK_QUEUE_DEPTH);
  localparam int RELEASE_POINTER_BITS = $clog2(INFLIGHT_ENTRIES);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  function automatic logic [LOOKUP_POINTER_BITS-1:0] lookup_next(input logic [LOOKUP_POINTER_BITS-1:0] pointer);
    return (pointer == LOOKUP_POINTER_BITS'(LK_QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [RELEASE_POINTER_BITS-1:0] release_next(input logic [RELEASE_POINTER_BITS-1:0] pointer);
    return (pointer == RELEASE_POINTER_BITS'(INFLIGHT_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The lookup and release queues have a write pointer, a read pointer for S0 and a commit
  // pointer. An item stays until it commits at S1 (or at S4 for a copy), so that a lookup sent
  // back by the in-flight match lock can be read again from its own slot.

  // LOOKUP QUEUE
  logic [SEQ_BITS-1:0] lookup_seq_q [LK_QUEUE_DEPTH];
  logic [TAG_BITS-1:0] lookup_tag_q [LK_QUEUE_DEPTH];
  logic [HASH_BITS-1:0] lookup_hash_q [LK_QUEUE_DEPTH];
  logic [LOOKUP_POINTER_BITS-1:0] lookup_write;
  logic [LOOKUP_POINTER_BITS-1:0] lookup_read;
  logic [LOOKUP_POINTER_BITS-1:0] lookup_commit;

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      lookup_seq_q[lookup_write] <= lk_seq;
      lookup_tag_q[lookup_write] <= lk_tag;
      lookup_hash_q[lookup_write] <= lk_hash;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_write <= '0;
      lookup_read <= '0;
      lookup_commit <= '0;
    end else begin
      if (lk_valid) begin
        lookup_write <= lookup_next(lookup_write);
      end
      if (commit_lookup) begin
        lookup_commit <= lookup_next(lookup_commit);
      end
      if (reject) begin
        lookup_read <= lookup_commit;
      end else if (rewind) begin
        lookup_read <= lookup_next(lookup_commit);
      end else if (take_lookup) begin
        lookup_read <= lookup_next(lookup_read);
      end
    end
  end

  assign lookup_seq = lookup_seq_q[lookup_read];
  assign lookup_tag = lookup_tag_q[lookup_read];
  assign lookup_hash = lookup_hash_q[lookup_read];

  // RELEASE QUEUE
  logic [SEQ_BITS-1:0] release_seq_q [INFLIGHT_ENTRIES];
  logic [RELEASE_POINTER_BITS-1:0] release_write;
  logic [RELEASE_POINTER_BITS-1:0] release_read;
  logic [RELEASE_POINTER_BITS-1:0] release_commit;

  always_ff @(posedge clk) begin
    if (rl_valid) begin
      release_seq_q[release_write] <= rl_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
      release_commit <= '0;
    end else begin
      if (rl_valid) begin
        release_write <= release_next(release_write);
      end
      if (commit_release) begin
        release_commit <= release_next(release_commit);
      end
      if (rewind) begin
        release_read <= release_commit;
      end else if (take_release) begin
        release_read <= release_next(release_read);
      end
    end
  end

  assign release_seq = release_seq_q[release_read];

  // ORDER QUEUE
  // A release and a lookup that arrive together are queued release first. Dispatch sends a
  // release only after every lookup before its mark has left, so the lookup is a later one,
  // and it may carry the seq that the release frees. S0 takes the head release together with
  // the lookup right behind it, and that lookup's match leaves out the entry being retired.
  // The queue shifts as S0 takes items, so the head is always at 0. The items that the match
  // lock sends back are known at S1 and pushed in again at the front.
  logic [ORDER_DEPTH-1:0] order_q;       // 1 for a release
  logic [ORDER_COUNT_BITS-1:0] order_unread;
  logic unread_two;
  logic [1:0] taken;
  logic [1:0] committed;
  logic [1:0] pushed_back;
  logic [1:0] pushed_bits;               // bit 0 goes first
  logic [ORDER_COUNT_BITS-1:0] unread_base;
  logic [ORDER_DEPTH-1:0] shifted;
  logic [ORDER_DEPTH-1:0] order_next;

  assign taken = 2'(take_lookup) + 2'(take_release);
  assign committed = 2'(commit_lookup) + 2'(commit_release);

  always_comb begin
    if (reject) begin
      pushed_back = 2'd1;
      pushed_bits = 2'b00;
    end else if (rewind) begin
      pushed_back = 2'(rewind_release) + 2'(rewind_lookup);
      pushed_bits = {1'b0, rewind_release};
    end else begin
      pushed_back = 2'd0;
      pushed_bits = 2'b00;
    end
    unread_base = order_unread + ORDER_COUNT_BITS'(pushed_back) - ORDER_COUNT_BITS'(taken);
  end

  // The queue shifts first, and the arrivals then land behind the unread items. The ports come
  // late in the cycle, so they only choose a bit at a place that is already known. The first
  // free place takes rl_valid and the next one a lookup: a release goes first, and a place
  // that no arrival takes stays free.
  always_comb begin
    if (pushed_back == 2'd2) begin
      shifted = {order_q[ORDER_DEPTH-3:0], pushed_bits};
    end else if (pushed_back == 2'd1) begin
      shifted = {order_q[ORDER_DEPTH-2:0], pushed_bits[0]};
    end else if (taken == 2'd2) begin
      shifted = order_q >> 2;
    end else if (taken == 2'd1) begin
      shifted = order_q >> 1;
    end else begin
      shifted = order_q;
    end
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (unread_base == ORDER_COUNT_BITS'(i)) begin
        order_next[i] = rl_valid;
      end else if (unread_base + 1'b1 == ORDER_COUNT_BITS'(i)) begin
        order_next[i] = 1'b0;
      end else begin
        order_next[i] = shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order_next;
  end

  // The arrivals enter the counts last, because the ports arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_unread <= '0;
      stream_valid <= 1'b0;
      unread_two <= 1'b0;
    end else begin
      case ({lk_valid, rl_valid})
        2'b00: order_unread <= unread_base;
        2'b11: order_unread <= unread_base + ORDER_COUNT_BITS'(2);
        default: order_unread <= unread_base + ORDER_COUNT_BITS'(1);
      endcase
      stream_valid <= unread_base != '0 || lk_valid || rl_valid;
      unread_two <= unread_base > ORDER_COUNT_BITS'(1) || (lk_valid && rl_valid)
                 || (unread_base != '0 && (lk_valid || rl_valid));
    end
  end

  assign stream_release = order_q[0];
  assign second_lookup = unread_two && !order_q[1];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit <= 1'b0;
    end else begin
      lk_credit <= commit_lookup;
    end
  end

  // INSERT BUFFER
  // Two entries keep one insert a cycle behind the registered ready.
  logic [BUCKET_BITS-1:0] insert_bucket_q [2];
  logic [SIG_BITS-1:0] insert_signature_q [2];
  logic [LOCATOR_BITS-1:0] insert_locator_q [2];
  logic insert_write;
  logic insert_read;
  logic insert_accept;
  logic [1:0] insert_count;
  logic [1:0] insert_count_next;

  assign insert_accept = ins_valid && ins_ready;
  assign insert_count_next = insert_count + 2'(insert_accept) - 2'(take_insert);

  always_ff @(posedge clk) begin
    if (insert_accept) begin
      insert_bucket_q[insert_write] <= ins_bucket;
      insert_signature_q[insert_write] <= ins_signature;
      insert_locator_q[insert_write] <= ins_locator;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_write <= 1'b0;
      insert_read <= 1'b0;
      insert_count <= 2'd0;
      ins_ready <= 1'b0;
    end else begin
      insert_write <= insert_write ^ insert_accept;
      insert_read <= insert_read ^ take_insert;
      insert_count <= insert_count_next;
      ins_ready <= accept_inserts && insert_count_next != 2'd2;
    end
  end

  assign insert_valid = insert_count != 2'd0;
  assign insert_bucket = insert_bucket_q[insert_read];
  assign insert_signature = insert_signature_q[insert_read];
  assign insert_locator = insert_locator_q[insert_read];

  // The clock also runs until ins_ready has risen after the sweep.
  assign busy = stream_valid || insert_count != 2'd0 || lk_credit || (accept_inserts && !ins_ready);

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !((reject || rewind) && (taken != 2'd0 || committed != 2'd0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> order_unread <= ORDER_COUNT_BITS'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !take_release || (stream_valid && stream_release));

endmodule
