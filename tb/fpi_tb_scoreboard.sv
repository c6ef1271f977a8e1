module fpi_tb_scoreboard
  import fpi_tb_pkg::*;
  import fpi_tb_rules::*;
(
  input logic clk,
  input logic rst_n,
  input logic fp_valid,
  input logic fp_ready,
  input logic [15:0] fp_tag,
  input logic [255:0] fp_hash,
  input logic res_valid,
  input logic res_ready,
  input logic [15:0] res_tag,
  input logic [1:0] res_kind,
  input logic [39:0] res_container,
  input logic [6:0] res_entry,
  input logic [15:0] res_ref_tag,
  input logic axi_arvalid,
  input logic axi_rready
);
  timeunit 1ns;
  timeprecision 1ps;

  int edges_low = 0;            // edges sampled with rst_n low, in a row
  int edges_high = 0;           // edges since rst_n was last sampled low
  bit awaiting_ready = 0;
  bit offer_waiting = 0;        // res_valid without res_ready at the last edge
  bit [80:0] offered;           // res_* fields at the last edge
  bit valid_seen = 0;
  longint valid_first = 0;
  longint held_departs[4][$];   // verdict edges of recent lookups that were not copies
  int x_reports = 0;

  function automatic void unknown(string what);
    x_reports++;
    if (x_reports <= 5)
      fail($sformatf("%s is unknown after reset", what));
  endfunction

  always @(posedge clk) begin
    clk_cycle++;

    // RESET
    if (rst_n !== 1'b1) begin
      edges_low++;
      edges_high = 0;
    end else begin
      if (edges_low > 0 && clk_reset_seen)
        awaiting_ready = 1;
      edges_low = 0;
      edges_high++;
    end

    if (clk_reset_seen && edges_low >= 3) begin
      if (fp_ready !== 1'b0)
        fail("fp_ready is not 0 while rst_n is low");
      if (res_valid !== 1'b0)
        fail("res_valid is not 0 while rst_n is low");
      if (axi_arvalid !== 1'b0)
        fail("axi_arvalid is not 0 while rst_n is low");
      if (axi_rready !== 1'b0)
        fail("axi_rready is not 0 while rst_n is low");
    end

    // four-state runs only: control outputs once reset has acted
    if (clk_reset_seen && (edges_low >= 3 || edges_low == 0)) begin
      if ($isunknown(fp_ready))
        unknown("fp_ready");
      if ($isunknown(res_valid))
        unknown("res_valid");
      if ($isunknown(axi_arvalid))
        unknown("axi_arvalid");
      if ($isunknown(axi_rready))
        unknown("axi_rready");
      if (res_valid === 1'b1 && $isunknown({res_tag, res_kind, res_container, res_entry, res_ref_tag}))
        unknown("a res_* field");
    end

    // fp_ready after the sweep
    if (awaiting_ready && edges_high > 0) begin
      if (fp_ready === 1'b1) begin
        if (edges_high <= SWEEP_CYCLES)
          fail($sformatf("fp_ready rose %0d cycles after rst_n rose, before the %0d-cycle sweep could end",
                         edges_high, SWEEP_CYCLES));
        awaiting_ready = 0;
      end else if (edges_high > READY_CYCLES + 1) begin
        fail($sformatf("fp_ready is still 0 %0d cycles after rst_n rose", READY_CYCLES));
        awaiting_ready = 0;
      end
    end
    if (edges_low > 0)
      domain_ready = 0;
    else if (fp_ready === 1'b1)
      domain_ready = 1;

    // ACCEPTANCE
    if (clk_reset_seen && fp_valid === 1'b1 && fp_ready === 1'b1) begin
      lookup_t lookup;
      lookup.hash = fp_hash;
      lookup.tag = fp_tag;
      lookup.accept = clk_cycle;
      lookup.serial = accepted_serial;
      accepted_serial++;
      pending.push_back(lookup);
      lookups_counted++;
      if (pending.size() > ROB_SLOTS)
        fail($sformatf("%0d lookups accepted without a verdict, the reorder buffer has %0d slots",
                       pending.size(), ROB_SLOTS));
    end

    // VERDICT
    if (res_valid === 1'b1 && !valid_seen) begin
      valid_seen = 1;
      valid_first = clk_cycle;
    end
    if (clk_reset_seen && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (pending.size() == 0)
        fail($sformatf("verdict tag %04h with no lookup waiting for one", res_tag));
      else begin
        lookup_t lookup;
        record_t record;
        string problem;
        lookup = pending.pop_front();
        departed_serial = lookup.serial + 1;
        last_verdict_cycle = clk_cycle;
        record.serial = lookup.serial;
        record.accept = lookup.accept;
        record.depart = clk_cycle;
        // cycles from the accepting edge to the edge at which res_valid rose
        record.latency = int'(valid_first - 1 - lookup.accept);
        record.kind = res_kind;
        record.container = res_container;
        record.entry = res_entry;
        record.ref_tag = res_ref_tag;
        record_of[int'(lookup.tag)] = record;
        if (res_tag !== lookup.tag)
          fail($sformatf("verdict tag %04h, but the oldest lookup waiting has tag %04h", res_tag, lookup.tag));
        if (res_kind == KIND_UNIQUE && (res_container != 0 || res_entry != 0 || res_ref_tag != 0))
          fail($sformatf("tag %04h unique with container, entry or reference tag not 0", lookup.tag));
        if (res_kind == KIND_DUPLICATE && res_ref_tag != 0)
          fail($sformatf("tag %04h duplicate with reference tag not 0", lookup.tag));
        if (res_kind == KIND_COPY && (res_container != 0 || res_entry != 0))
          fail($sformatf("tag %04h copy with container or entry not 0", lookup.tag));
        case (res_kind)
          KIND_UNIQUE: uniques_counted++;
          KIND_DUPLICATE: duplicates_counted++;
          KIND_COPY: copies_counted++;
          default: ;
        endcase
        problem = judge(lookup, res_kind, res_container, res_entry, res_ref_tag, clk_cycle);
        if (problem != "")
          fail($sformatf("tag %04h (accepted at cycle %0d, fingerprint %064h): %s",
                         lookup.tag, lookup.accept, lookup.hash, problem));

        // entries reserved in the slice: every earlier lookup still without a verdict holds one
        if (res_kind != KIND_COPY) begin
          int slice;
          int held;
          slice = slice_of(lookup.hash);
          held = 1;
          while (held_departs[slice].size() > 0 && held_departs[slice][0] <= lookup.accept)
            void'(held_departs[slice].pop_front());
          held += held_departs[slice].size();
          if (held > most_held[slice])
            most_held[slice] = held;
          if (held > fpi_pkg::INFLIGHT_ENTRIES)
            fail($sformatf("slice %0d held %0d in-flight entries when tag %04h was accepted, it has %0d",
                           slice, held, lookup.tag, fpi_pkg::INFLIGHT_ENTRIES));
          held_departs[slice].push_back(clk_cycle);
        end
      end
      valid_seen = 0;
    end

    // res_* hold while not taken
    if (offer_waiting && edges_low == 0) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before the verdict was taken");
      else if ({res_tag, res_kind, res_container, res_entry, res_ref_tag} !== offered)
        fail("res_* changed before the verdict was taken");
    end
    offer_waiting = clk_reset_seen && edges_low == 0 && res_valid === 1'b1 && res_ready !== 1'b1;
    offered = {res_tag, res_kind, res_container, res_entry, res_ref_tag};

    // lookups in flight are discarded once reset acts
    if (edges_low == 3) begin
      pending.delete();
      for (int slice = 0; slice < 4; slice++)
        held_departs[slice].delete();
      departed_serial = accepted_serial;
      epoch++;
      lookups_counted = 0;
      uniques_counted = 0;
      duplicates_counted = 0;
      copies_counted = 0;
      valid_seen = 0;
      offer_waiting = 0;
      rules_reset();
      clear_running = 0;
      clk_reset_seen = 1;
    end

    // QUIET BLOCK
    if (rst_n === 1'b1 && domain_ready && pending.size() == 0 && !(fp_valid === 1'b1 && fp_ready === 1'b1)
        && axi_arvalid !== 1'b1 && reads_outstanding == 0 && !beat_waiting) begin
      quiet_edges = clear_running ? 0 : quiet_edges + 1;
      clear_edges = clear_running ? clear_edges + 1 : 0;
    end else begin
      quiet_edges = 0;
      clear_edges = 0;
    end
  end

endmodule
