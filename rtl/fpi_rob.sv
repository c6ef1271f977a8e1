// Reorder buffer: verdicts held at their sequence numbers and sent on in acceptance order.
module fpi_rob
  import fpi_pkg::*;
#(
  parameter int RELEASE_FREE_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // COMPLETIONS FROM VERIFY
  input  logic completion_valid,
  input  logic completion_verdict,
  input  logic [SEQ_BITS-1:0] completion_seq,
  input  logic [63:0] completion_word,
  output logic [2:0] completion_free,

  // ROOM DOWNSTREAM
  input  logic [1:0] egress_count,              // 0 to 3
  input  logic release_pending,                 // a departed verdict not yet in the release queue
  input  logic [RELEASE_FREE_BITS-1:0] release_free,

  // VERDICTS TO EGRESS
  output logic verdict_valid,
  output logic [63:0] verdict_word,
  output logic [SEQ_BITS-1:0] head_seq           // for verify's oldest-first grant
);

  localparam int QUEUE_DEPTH = 6;
  localparam int ROB_SLOTS = 1 << SEQ_BITS;

  logic [SEQ_BITS+64:0] queue_head;
  logic [2:0] queue_count;
  logic queue_valid;
  logic queue_verdict;
  logic [SEQ_BITS-1:0] queue_seq;
  logic [63:0] queue_word;
  logic queue_pop;

  logic [SEQ_BITS-1:0] head;
  logic [SEQ_BITS-1:0] head_plus_one;
  logic [ROB_SLOTS-1:0] done;
  logic head_done;                              // done[head], from a register
  logic advance;
  logic read_pending;                           // head read issued, data lands this cycle
  logic [63:0] read_data;
  logic held_valid;                             // head taken from the queue while a read was landing
  logic [63:0] held_word;
  logic on_path;                                // a verdict reaches egress this cycle from a read or the held entry
  logic egress_room;

  logic [RELEASE_FREE_BITS-1:0] releases_owed;
  logic release_room;                           // a verdict may be sent this cycle
  logic head_read;
  logic bypass;
  logic hold;
  logic at_head;
  logic write;
  logic skip;

  // COMPLETION QUEUE
  // Verify issues only when this queue can take every result in its pipe, so a completion is never refused.
  fpi_queue #(
    .WIDTH(SEQ_BITS + 65),
    .DEPTH(QUEUE_DEPTH)
  ) u_completion_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(completion_valid),
    .push_data({completion_verdict, completion_seq, completion_word}),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count)
  );

  assign completion_free = 3'(QUEUE_DEPTH) - queue_count;
  assign queue_valid = queue_count != '0;
  assign {queue_verdict, queue_seq, queue_word} = queue_head;

  // ROOM
  // Each verdict sent on may start a release, so every verdict in egress or on its way counts
  // against the release queue before another is sent. The test is registered with a margin of
  // one, since at most one verdict is sent a cycle.
  assign on_path = read_pending || held_valid;
  assign releases_owed = RELEASE_FREE_BITS'(release_pending) + RELEASE_FREE_BITS'(egress_count) + RELEASE_FREE_BITS'(on_path);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_room <= 1'b0;
    end else begin
      release_room <= (RELEASE_FREE_BITS + 1)'(releases_owed) + (RELEASE_FREE_BITS + 1)'(2) <= (RELEASE_FREE_BITS + 1)'(release_free);
    end
  end

  // HEAD READ, BYPASS, HOLD OR WRITE
  // The head read wins the macro, and its data reaches egress a cycle later. Egress has three
  // entries, so a verdict is sent only while it holds at most two with the one on the path
  // counted. A head verdict that arrives while read data takes the path is held for a cycle
  // instead of written, so that the buffer leaves the macro once it has drained. A head verdict
  // that cannot go on is written like any other, so that a full egress never holds the
  // completion queue.
  assign egress_room = 3'(egress_count) + 3'(on_path) <= 3'd2;
  assign at_head = queue_valid && queue_verdict && queue_seq == head && release_room && egress_room;
  assign head_read = head_done && release_room && egress_room;
  assign bypass = at_head && !on_path;
  assign hold = at_head && on_path;
  assign write = queue_valid && queue_verdict && !bypass && !hold && !head_read;
  assign skip = queue_valid && !queue_verdict;
  assign queue_pop = bypass || hold || write || skip;
  assign advance = head_read || bypass || hold;

  fpi_sram_256x64 u_sram (
    .clk(clk),
    .ce(head_read || write),
    .we(!head_read),
    .addr(head_read ? head : queue_seq),
    .wdata(queue_word),
    .rdata(read_data)
  );

  // The flag of the next head is looked up from registers a cycle ahead, to keep the 256-way
  // select off the path from the head decision to the done flags. No write lands in a cycle
  // that advances the head, since the write and every way of advancing use the macro or the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_plus_one <= SEQ_BITS'(1);
      head_done <= 1'b0;
      done <= '0;
      read_pending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (advance) begin
        head <= head_plus_one;
        head_plus_one <= head_plus_one + 1'b1;
        head_done <= done[head_plus_one];
      end else if (write && queue_seq == head) begin
        head_done <= 1'b1;
      end
      read_pending <= head_read;
      held_valid <= hold;
      if (write) begin
        done[queue_seq] <= 1'b1;
      end
      if (head_read) begin
        done[head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_word <= queue_word;
    end
  end

  assign verdict_valid = on_path || bypass;
  assign verdict_word = read_pending ? read_data : (held_valid ? held_word : queue_word);
  assign head_seq = head;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(write && done[queue_seq]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> head_done == done[head]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(read_pending && held_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(head_done && at_head));

endmodule
