// Verify: slice result queues, cache data read and the full fingerprint compare of every candidate.
module fpi_verify
  import fpi_pkg::*;
#(
  parameter int COMPLETION_FREE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLICE RESULTS
  input  logic [SLICES-1:0] rs_valid,
  input  logic [SLICES-1:0][SEQ_BITS-1:0] rs_seq,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0] rs_entry,
  input  logic [SLICES-1:0][TAG_BITS-1:0] rs_tag,
  input  logic [SLICES-1:0][1:0] rs_kind,
  input  logic [SLICES-1:0] rs_replay,
  input  logic [SLICES-1:0][LOCATOR_BITS-1:0] rs_locator,
  input  logic [SLICES-1:0][1:0] rs_way,
  input  logic [SLICES-1:0][TAG_BITS-1:0] rs_ref_tag,
  input  logic [SLICES-1:0][HASH_BITS-1:0] rs_hash,
  output logic [SLICES-1:0] rs_credit,

  // VERIFY OUTCOMES TO THE SLICES
  output logic [SLICES-1:0] vf_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0] vf_entry,
  output logic [SLICES-1:0][1:0] vf_way,
  output logic [SLICES-1:0] vf_equal,
  output logic [SLICES-1:0] vf_clear,

  // CONTAINER TABLE
  input  logic [SLOTS-1:0] ct_valid,
  input  logic [SLOTS-1:0] ct_filling,
  input  logic [SLOTS-1:0][CONTAINER_BITS-1:0] ct_id,

  // FILL WRITES
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [SLOT_BITS-1:0] fill_slot,
  input  logic [5:0] fill_beat,
  input  logic [511:0] fill_data,

  // REPLAY OUTCOMES TO THE MISS HANDLER
  output logic replay_done_valid,
  output logic [1:0] replay_done_slice,
  output logic [ENTRY_BITS-1:0] replay_done_entry,

  // COMPLETIONS TO THE REORDER BUFFER
  input  logic [SEQ_BITS-1:0] rob_head,
  input  logic [COMPLETION_FREE_BITS-1:0] completion_free,
  output logic completion_valid,
  output logic completion_verdict,             // 0 for a first candidate that became a waiter
  output logic [SEQ_BITS-1:0] completion_seq,
  output logic [63:0] completion_word,
  output logic ev_lost_signature
);

  localparam int QUEUE_COUNT_BITS = $clog2(RS_QUEUE_DEPTH + 1);

  // Only a candidate needs its fingerprint and only a copy its reference tag, so a copy's
  // reference tag travels in the low bits of the fingerprint field.
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [ENTRY_BITS-1:0] entry;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] kind;
    logic replay;
    logic [LOCATOR_BITS-1:0] locator;
    logic [1:0] way;
    logic [HASH_BITS-1:0] hash;
  } result_t;

  // After the data read the slot is no longer needed, and the container entry and the slot state go along.
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [ENTRY_BITS-1:0] entry;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] kind;
    logic replay;
    logic [CENTRY_BITS-1:0] container_entry;
    logic [1:0] way;
    logic [HASH_BITS-1:0] hash;
    logic slot_valid;
    logic slot_filling;
    logic [CONTAINER_BITS-1:0] container;
  } checked_t;

  result_t [SLICES-1:0] arrivals;
  result_t [SLICES-1:0] heads;
  logic [SLICES-1:0][QUEUE_COUNT_BITS-1:0] counts;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] pop;
  logic [SEQ_BITS-1:0] head_copy;
  logic [SLICES-1:0][SEQ_BITS-1:0] distance;     // from the reorder buffer's head, modulo 256
  logic low_pair_first;
  logic high_pair_first;
  logic low_pair_wins;
  logic [1:0] grant_slice;
  logic grant_found;
  logic issue;
  logic [1:0] in_pipe;

  logic select_valid;                          // V0: chosen result
  logic [1:0] select_slice;
  result_t select;
  logic read_valid;
  logic [SLOT_BITS-1:0] select_slot;

  logic read_stage_valid;                      // V1: bank read in flight
  logic [1:0] read_stage_slice;
  checked_t read_stage;

  logic data_stage_valid;                      // V2: stored fingerprint registered
  logic [1:0] data_stage_slice;
  checked_t data_stage;
  logic [HASH_BITS-1:0] bank_data;
  logic [HASH_BITS-1:0] stored;

  logic equal;
  logic candidate;
  logic duplicate;

  // RESULT QUEUES
  // Each queue captures straight from the slice pins, and a credit returns as an entry leaves.
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    assign arrivals[s] = '{
      seq: rs_seq[s],
      entry: rs_entry[s],
      tag: rs_tag[s],
      kind: rs_kind[s],
      replay: rs_replay[s],
      locator: rs_locator[s],
      way: rs_way[s],
      hash: (rs_kind[s] == RS_COPY) ? {rs_hash[s][HASH_BITS-1:TAG_BITS], rs_ref_tag[s]} : rs_hash[s]
    };

    fpi_queue #(
      .WIDTH($bits(result_t)),
      .DEPTH(RS_QUEUE_DEPTH)
    ) u_result_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(rs_valid[s]),
      .push_data(arrivals[s]),
      .pop(pop[s]),
      .head(heads[s]),
      .count(counts[s])
    );

    assign request[s] = counts[s] != '0;
  end

  // OLDEST FIRST
  // The result nearest the reorder buffer's head is taken first, so that a result that
  // arrives late is not passed by a younger one from another slice. Every waiting seq lies at
  // or ahead of the head copy, which trails the head by a cycle. A seq comes back into use
  // only after its verdict has left egress, and by then the copy has passed it.
  // A result is taken only when the completion queue can hold it and every result already in the pipe.
  assign in_pipe = 2'(select_valid) + 2'(read_stage_valid) + 2'(data_stage_valid);
  assign issue = grant_found && COMPLETION_FREE_BITS'(in_pipe) < completion_free;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      distance[s] = heads[s].seq - head_copy;
    end
  end

  assign low_pair_first = !request[1] || (request[0] && distance[0] < distance[1]);
  assign high_pair_first = !request[3] || (request[2] && distance[2] < distance[3]);
  assign low_pair_wins = !(request[2] || request[3])
                      || ((request[0] || request[1])
                          && (low_pair_first ? distance[0] : distance[1]) < (high_pair_first ? distance[2] : distance[3]));
  assign grant_found = request != '0;
  assign grant_slice = low_pair_wins ? {1'b0, !low_pair_first} : {1'b1, !high_pair_first};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop[s] = issue && grant_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy <= '0;
      rs_credit <= '0;
      select_valid <= 1'b0;
    end else begin
      head_copy <= rob_head;
      rs_credit <= pop;
      select_valid <= issue;
    end
  end

  // The stage registers below load every cycle, because the pipe never stalls and the valid
  // flags alone say what they hold.
  always_ff @(posedge clk) begin
    select_slice <= grant_slice;
    select <= heads[grant_slice];
  end

  // V0: BANK READ AND SLOT STATE
  // The slot state is taken in the read cycle, because a fill into the slot clears its valid
  // flag before it writes the first beat.
  assign read_valid = select_valid && select.kind == RS_CANDIDATE;
  assign select_slot = select.locator[LOCATOR_BITS-1 -: SLOT_BITS];

  fpi_data_banks u_banks (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_locator(select.locator),
    .read_data(bank_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= select_valid;
      data_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_slice <= select_slice;
    read_stage <= '{
      seq: select.seq,
      entry: select.entry,
      tag: select.tag,
      kind: select.kind,
      replay: select.replay,
      container_entry: select.locator[CENTRY_BITS-1:0],
      way: select.way,
      hash: select.hash,
      slot_valid: ct_valid[select_slot],
      slot_filling: ct_filling[select_slot],
      container: ct_id[select_slot]
    };
  end

  // V1: STORED FINGERPRINT
  always_ff @(posedge clk) begin
    data_stage_slice <= read_stage_slice;
    data_stage <= read_stage;
    stored <= bank_data;
  end

  // V2: COMPARE AND OUTCOME
  assign equal = stored == data_stage.hash;
  assign candidate = data_stage.kind == RS_CANDIDATE;
  assign duplicate = candidate && equal && data_stage.slot_valid;

  // Every result enters the completion queue, so that the compare outcome stays off its write
  // enables. A candidate that compares unequal the first time becomes a waiter in its slice,
  // and its entry carries no verdict.
  assign completion_valid = data_stage_valid;
  assign completion_verdict = !candidate || duplicate || data_stage.replay;
  assign completion_seq = data_stage.seq;

  always_comb begin
    if (duplicate) begin
      completion_word = {1'b1, data_stage.container, data_stage.container_entry, data_stage.tag};
    end else if (data_stage.kind == RS_COPY) begin
      completion_word = {2'b01, 30'd0, data_stage.hash[TAG_BITS-1:0], data_stage.tag};
    end else begin
      completion_word = {48'd0, data_stage.tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vf_valid <= '0;
      replay_done_valid <= 1'b0;
      ev_lost_signature <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        vf_valid[s] <= data_stage_valid && candidate && data_stage_slice == 2'(s);
      end
      replay_done_valid <= data_stage_valid && data_stage.replay;
      ev_lost_signature <= data_stage_valid && candidate && data_stage.replay && !duplicate;
    end
  end

  // A way is kept while its slot is being filled, and cleared for any other unequal outcome.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (data_stage_valid && candidate && data_stage_slice == 2'(s)) begin
        vf_entry[s] <= data_stage.entry;
        vf_way[s] <= data_stage.way;
        vf_equal[s] <= duplicate;
        vf_clear[s] <= !duplicate && !data_stage.slot_filling;
      end
    end
    if (data_stage_valid && data_stage.replay) begin
      replay_done_slice <= data_stage_slice;
      replay_done_entry <= data_stage.entry;
    end
  end

endmodule
