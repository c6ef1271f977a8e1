// CLOCK GATES
// The gating check binds these into the kit's clock gate cells, which the RTL instantiates and
// synthesis keeps, and into the macros, so that the same rules run on the RTL and the netlists.
module fpi_tb_gate_rules (
  input logic CLK,
  input logic GCLK
);
  import fpi_tb_pkg::*;

  int quiet = 0;           // counts up to the edge before
  int clearing = 0;

  initial gates_watched++;

  always @(negedge CLK) begin
    quiet = quiet_edges;
    clearing = clear_edges;
  end

  always @(posedge GCLK)
    gating_seen($sformatf("%m"), "the gated clock rose", quiet, clearing, 1'b1);

endmodule

// SRAM MACROS
// An access is a rising edge of the macro's clock with its chip enable at 1. The enable is
// sampled on the free-running clock, since a macro's own clock may be stopped.
module fpi_tb_macro_rules (
  input logic clk,
  input logic ce_in
);
  import fpi_tb_pkg::*;

  bit bank;
  bit bloom;
  logic enabled = 1'b0;
  int quiet = 0;
  int clearing = 0;

  initial begin
    bank = is_data_bank($sformatf("%m"));
    bloom = is_bloom_bank($sformatf("%m"));
    macros_watched++;
    if (bank)
      banks_watched++;
  end

  always @(negedge fpi_tb.clk) begin
    enabled = ce_in;
    quiet = quiet_edges;
    clearing = clear_edges;
  end

  always @(posedge clk) begin
    if (enabled === 1'b1)
      gating_seen($sformatf("%m"), "an access", quiet, clearing, bloom);

    // a data bank's clock runs only for an access
    if (bank && domain_ready && enabled !== 1'b1)
      gating_fail($sformatf("%m: the data bank's clock rose with its chip enable %b", enabled));
  end

endmodule

module fpi_tb_gating_report;
  import fpi_tb_pkg::*;

  final
    $display("GATING gates %0d macros %0d banks %0d latest %0d quiet edges (%s) clear %0d faults %0d",
             gates_watched, macros_watched, banks_watched, latest_quiet_activity, latest_quiet_where,
             clear_accesses, gating_faults);

endmodule

bind fpi_tb fpi_tb_gating_report gating_report ();
