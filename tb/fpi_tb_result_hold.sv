module fpi_tb_result_hold
  import fpi_tb_pkg::*;
(
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [fpi_pkg::SEQ_BITS-1:0] seq;
    logic [fpi_pkg::ENTRY_BITS-1:0] entry;
    logic [fpi_pkg::TAG_BITS-1:0] tag;
    logic [1:0] kind;
    logic replay;
    logic [fpi_pkg::LOCATOR_BITS-1:0] locator;
    logic [1:0] way;
    logic [fpi_pkg::TAG_BITS-1:0] ref_tag;
    logic [fpi_pkg::HASH_BITS-1:0] hash;
  } result_t;

  // HOLD STATE, ONE SLOT A SLICE
  bit armed[4] = '{0, 0, 0, 0};
  bit [15:0] armed_tag[4];
  int wait_cycles[4];
  bit holding[4] = '{0, 0, 0, 0};
  int held_cycles[4];
  result_t queued[4][$];
  bit forced[4] = '{0, 0, 0, 0};
  bit drive[4] = '{0, 0, 0, 0};
  logic present_valid[4];
  result_t present[4];

  // port probe
  bit probing[4] = '{0, 0, 0, 0};
  bit probed = 0;
  bit merged = 0;
  int most_queued = 0;

  // Each slice's port is forced to other values and released between two edges of an idle
  // block. A simulator that merges the port with the register that drives it keeps the forced
  // value, and would then lose or repeat results, so no wait is forced there.
  task automatic probe_ports();
    for (int slice = 0; slice < 4; slice++)
      probing[slice] = 1;
    while (probing[0] || probing[1] || probing[2] || probing[3])
      @(posedge clk);
    probed = 1;
    if (merged)
      fail("bench: a released rs_* port of a slice kept its forced value, so this simulator cannot force a wait there");
  endtask

  // The result whose tag is `tag` and every later one of the slice reach the top `cycles` edges late.
  function automatic void arm(int slice, bit [15:0] tag, int cycles);
    if (!probed) begin
      fail($sformatf("bench: no wait forced in slice %0d, the ports were not probed", slice));
      return;
    end
    if (merged) begin
      fail($sformatf("bench: no wait forced in slice %0d, the port probe failed", slice));
      return;
    end
    armed[slice] = 1;
    armed_tag[slice] = tag;
    wait_cycles[slice] = cycles;
  endfunction

  function automatic bit idle();
    for (int slice = 0; slice < 4; slice++)
      if (armed[slice] || holding[slice])
        return 0;
    return 1;
  endfunction

  // One step a cycle, between the edges, on what the slice drives with no force on its port.
  function automatic void step(int slice, logic valid, result_t seen);
    drive[slice] = 0;
    if (!holding[slice]) begin
      if (!(armed[slice] && valid === 1'b1 && seen.tag == armed_tag[slice]))
        return;
      armed[slice] = 0;
      holding[slice] = 1;
      held_cycles[slice] = 0;
      queued[slice].push_back(seen);
    end else begin
      held_cycles[slice]++;
      if (valid === 1'b1)
        queued[slice].push_back(seen);
    end
    if (queued[slice].size() > most_queued)
      most_queued = queued[slice].size();

    if (held_cycles[slice] < wait_cycles[slice]) begin
      drive[slice] = 1;
      present_valid[slice] = 1'b0;
      present[slice] = '0;
    end else if (queued[slice].size() > 0) begin
      drive[slice] = 1;
      present_valid[slice] = 1'b1;
      present[slice] = queued[slice].pop_front();
    end else
      holding[slice] = 0;
  endfunction

  // PORT FORCES
  // The slice's own value is read with every force released, a quarter period after the edge,
  // and the forces go back on before the next edge. The top samples its result ports only at
  // the edge, and clock gate latches are closed while clk is high, so the window is not seen.
  `define FPI_TB_HOLD_SLICE(N) \
    always @(posedge clk) begin : g_slice``N \
      result_t seen; \
      #(0.2 * clk_period); \
      if (probing[N]) begin \
        logic valid_before; \
        logic [fpi_pkg::TAG_BITS-1:0] tag_before; \
        valid_before = dut.u_slice``N.rs_valid; \
        tag_before = dut.u_slice``N.rs_tag; \
        force dut.u_slice``N.rs_valid = ~valid_before; \
        force dut.u_slice``N.rs_tag = ~tag_before; \
        #(0.02 * clk_period); \
        release dut.u_slice``N.rs_valid; \
        release dut.u_slice``N.rs_tag; \
        #(0.02 * clk_period); \
        if (dut.u_slice``N.rs_valid !== valid_before || dut.u_slice``N.rs_tag !== tag_before) begin \
          merged = 1; \
          force dut.u_slice``N.rs_valid = valid_before; \
          force dut.u_slice``N.rs_tag = tag_before; \
          #(0.02 * clk_period); \
          release dut.u_slice``N.rs_valid; \
          release dut.u_slice``N.rs_tag; \
        end \
        probing[N] = 0; \
      end \
      if (forced[N]) begin \
        release dut.u_slice``N.rs_valid; \
        release dut.u_slice``N.rs_seq; \
        release dut.u_slice``N.rs_entry; \
        release dut.u_slice``N.rs_tag; \
        release dut.u_slice``N.rs_kind; \
        release dut.u_slice``N.rs_replay; \
        release dut.u_slice``N.rs_locator; \
        release dut.u_slice``N.rs_way; \
        release dut.u_slice``N.rs_ref_tag; \
        release dut.u_slice``N.rs_hash; \
        forced[N] = 0; \
      end \
      #(0.05 * clk_period); \
      seen = {dut.u_slice``N.rs_seq, dut.u_slice``N.rs_entry, dut.u_slice``N.rs_tag, \
              dut.u_slice``N.rs_kind, dut.u_slice``N.rs_replay, dut.u_slice``N.rs_locator, \
              dut.u_slice``N.rs_way, dut.u_slice``N.rs_ref_tag, dut.u_slice``N.rs_hash}; \
      step(N, dut.u_slice``N.rs_valid, seen); \
      if (drive[N]) begin \
        force dut.u_slice``N.rs_valid = present_valid[N]; \
        force dut.u_slice``N.rs_seq = present[N].seq; \
        force dut.u_slice``N.rs_entry = present[N].entry; \
        force dut.u_slice``N.rs_tag = present[N].tag; \
        force dut.u_slice``N.rs_kind = present[N].kind; \
        force dut.u_slice``N.rs_replay = present[N].replay; \
        force dut.u_slice``N.rs_locator = present[N].locator; \
        force dut.u_slice``N.rs_way = present[N].way; \
        force dut.u_slice``N.rs_ref_tag = present[N].ref_tag; \
        force dut.u_slice``N.rs_hash = present[N].hash; \
        forced[N] = 1; \
      end \
    end

  `FPI_TB_HOLD_SLICE(0)
  `FPI_TB_HOLD_SLICE(1)
  `FPI_TB_HOLD_SLICE(2)
  `FPI_TB_HOLD_SLICE(3)
  `undef FPI_TB_HOLD_SLICE

endmodule
