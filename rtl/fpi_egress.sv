// Egress: the verdict registers at the pins, departures, and the release each departure starts.
module fpi_egress
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,                     // 0 from the second edge of a reset

  // VERDICTS FROM THE REORDER BUFFER
  input  logic verdict_valid,
  input  logic [63:0] verdict_word,
  output logic [1:0] egress_count,              // output register and skid entries, 0 to 3

  // VERDICT OUT
  output logic res_valid,
  input  logic res_ready,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [1:0] res_kind,
  output logic [CONTAINER_BITS-1:0] res_container,
  output logic [CENTRY_BITS-1:0] res_entry,
  output logic [TAG_BITS-1:0] res_ref_tag,

  // ACCEPTED LOOKUPS
  input  logic accepted,
  input  logic [SEQ_BITS-1:0] accepted_seq,
  input  logic [1:0] accepted_slice,
  input  logic [1:0] unsent_before,

  // RELEASES
  output logic release_push,
  output logic [1:0] release_slice,
  output logic [SEQ_BITS-1:0] release_seq,
  output logic [1:0] release_unsent,
  output logic copy_left,

  // EVENTS
  output logic ev_unique,
  output logic ev_duplicate,
  output logic ev_copy
);

  logic out_valid;
  logic [1:0] skid_count;
  logic [63:0] skid_first;                      // oldest skid entry
  logic [63:0] skid_second;
  logic skid_first_load;
  logic [63:0] next_word;
  logic out_load;
  logic left;
  logic left_q;
  logic [1:0] left_kind;
  logic [SEQ_BITS-1:0] departed;                // verdicts gone, modulo 256
  logic [SEQ_BITS-1:0] departed_plus_one;
  logic [1:0] owner_table [1 << SEQ_BITS];
  logic [1:0] departed_owner;                   // owning slice of seq departed

  // OUTPUT REGISTERS
  // res_ready is late, so it only enables the output registers. Two skid entries take the
  // verdicts that arrive while the caller stops. The reorder buffer sends only while at most
  // two entries are full, counting the verdict on its way, so no verdict arrives while all
  // three are.
  assign res_valid = out_valid && port_enable;
  assign left = res_valid && res_ready;
  assign out_load = !out_valid || res_ready;
  assign next_word = (skid_count != 2'd0) ? skid_first : verdict_word;

  always_ff @(posedge clk) begin
    if (out_load) begin
      res_tag <= next_word[15:0];
      res_kind <= next_word[63] ? KIND_DUPLICATE : (next_word[62] ? KIND_COPY : KIND_UNIQUE);
      res_container <= next_word[63] ? next_word[62:23] : '0;
      res_entry <= next_word[63] ? next_word[22:16] : '0;
      res_ref_tag <= (!next_word[63] && next_word[62]) ? next_word[31:16] : '0;
    end
  end

  // The oldest skid entry moves up when the output register takes it, and otherwise loads the
  // arriving verdict while it is free or about to be. The second entry loads the arriving
  // verdict in every cycle, and the count says whether it holds one.
  assign skid_first_load = out_load ? skid_count != 2'd0 : skid_count == 2'd0;

  always_ff @(posedge clk) begin
    if (skid_first_load) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : verdict_word;
    end
    if (skid_count != 2'd2 || out_load) begin
      skid_second <= verdict_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
    end else if (out_load) begin
      out_valid <= skid_count != 2'd0 || verdict_valid;
      skid_count <= (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + 2'(verdict_valid);
    end else begin
      skid_count <= skid_count + 2'(verdict_valid);
    end
  end

  assign egress_count = 2'(out_valid) + skid_count;

  // OWNING SLICE PER SEQUENCE NUMBER
  // A lookup's entry is overwritten only after its release has gone, since its slot stays
  // counted in ingress until then.
  always_ff @(posedge clk) begin
    if (accepted) begin
      owner_table[accepted_seq] <= accepted_slice;
    end
  end

  // DEPARTURES
  // The mark is the number of lookups accepted before the departing edge, known a cycle later.
  // Dispatch only needs how many of them are still in ingress.
  // The owner is looked up a cycle ahead, to keep the 256-way select off the release queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q <= 1'b0;
      departed <= '0;
      departed_plus_one <= SEQ_BITS'(1);
    end else begin
      left_q <= left;
      if (left_q) begin
        departed <= departed_plus_one;
        departed_plus_one <= departed_plus_one + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    departed_owner <= left_q ? owner_table[departed_plus_one] : owner_table[departed];
  end

  always_ff @(posedge clk) begin
    left_kind <= res_kind;
  end

  assign release_push = left_q && left_kind != KIND_COPY;
  assign release_slice = departed_owner;
  assign release_seq = departed;
  assign release_unsent = unsent_before;
  assign copy_left = left_q && left_kind == KIND_COPY;

  assign ev_unique = left_q && left_kind == KIND_UNIQUE;
  assign ev_duplicate = left_q && left_kind == KIND_DUPLICATE;
  assign ev_copy = copy_left;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(verdict_valid && !out_load && skid_count == 2'd2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> skid_count != 2'd3);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, RESET_STAGES) === 1'b1 |-> !(skid_count != 2'd0 && !out_valid));

endmodule
