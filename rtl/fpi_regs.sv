// Ring registers and counters in the clk domain.
module fpi_regs
  import fpi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                    // synchronized, clk domain

  // HANDSHAKE FROM THE RING NODE
  input  logic req,                      // raw, from the ring_clk domain
  input  logic req_write,                // raw, stable while req is 1
  input  logic [7:0] req_addr,
  input  logic [31:0] req_data,
  output logic ack,
  output logic [31:0] ack_data,
  output logic ack_error,

  // SETTINGS
  output logic [4:0] cfg_index_bits,
  output logic [63:0] cfg_index_base,
  output logic [63:0] cfg_container_base,
  output logic cfg_bloom_clear,          // one-cycle request to every slice

  // STATUS
  input  logic st_ready,
  input  logic st_bloom_busy,
  input  logic [4:0] st_outstanding,

  // EVENTS, counted
  input  logic ev_accept,
  input  logic ev_unique,
  input  logic ev_duplicate,
  input  logic ev_copy,
  input  logic ev_index_read,
  input  logic ev_container_read,
  input  logic ev_axi_error,
  input  logic ev_lost_signature,
  input  logic ev_lost_axi,
  input  logic [2:0] ev_false_match,     // number of slices reporting this cycle
  input  logic [2:0] ev_stale_way,
  input  logic ev_bloom_clear_done
);

  // ADDRESSES
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_INDEX_BITS = 8'h03;
  localparam logic [7:0] ADDR_INDEX_BASE_LO = 8'h04;
  localparam logic [7:0] ADDR_INDEX_BASE_HI = 8'h05;
  localparam logic [7:0] ADDR_CONTAINER_BASE_LO = 8'h06;
  localparam logic [7:0] ADDR_CONTAINER_BASE_HI = 8'h07;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam int COUNTERS = 12;

  logic req_seen;
  logic start;
  logic write_enable;
  logic [25:0] index_base_low;           // address bits 31 to 6
  logic [31:0] index_base_high;
  logic [19:0] container_base_low;       // address bits 31 to 12
  logic [31:0] container_base_high;
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [31:0] read_data;
  logic read_error;

  // HANDSHAKE
  fpi_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_seen)
  );

  // ack follows the synchronized request one cycle later, so the access happens exactly once, on the
  // first cycle in which the request is seen. The request fields have been stable since before req rose.
  assign start = req_seen && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // SETTINGS
  assign write_enable = start && req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bloom_clear <= 1'b0;
      cfg_index_bits <= 5'd20;
      index_base_low <= '0;
      index_base_high <= '0;
      container_base_low <= '0;
      container_base_high <= '0;
    end else begin
      cfg_bloom_clear <= write_enable && req_addr == ADDR_CONTROL && req_data[0];
      if (write_enable && req_addr == ADDR_INDEX_BITS) begin
        cfg_index_bits <= req_data[4:0];
      end
      if (write_enable && req_addr == ADDR_INDEX_BASE_LO) begin
        index_base_low <= req_data[31:6];
      end
      if (write_enable && req_addr == ADDR_INDEX_BASE_HI) begin
        index_base_high <= req_data;
      end
      if (write_enable && req_addr == ADDR_CONTAINER_BASE_LO) begin
        container_base_low <= req_data[31:12];
      end
      if (write_enable && req_addr == ADDR_CONTAINER_BASE_HI) begin
        container_base_high <= req_data;
      end
    end
  end

  assign cfg_index_base = {index_base_high, index_base_low, 6'd0};
  assign cfg_container_base = {container_base_high, container_base_low, 12'd0};

  // COUNTERS
  always_comb begin
    increment[0] = {2'd0, ev_accept};
    increment[1] = {2'd0, ev_unique};
    increment[2] = {2'd0, ev_duplicate};
    increment[3] = {2'd0, ev_copy};
    increment[4] = {2'd0, ev_index_read};
    increment[5] = {2'd0, ev_container_read};
    increment[6] = {2'd0, ev_axi_error};
    increment[7] = {2'd0, ev_lost_signature};
    increment[8] = {2'd0, ev_lost_axi};
    increment[9] = ev_false_match;
    increment[10] = ev_stale_way;
    increment[11] = {2'd0, ev_bloom_clear_done};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + {29'd0, increment[i]};
      end
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (req_addr)
      ADDR_CONTROL: read_data[0] = st_bloom_busy;
      ADDR_STATUS: begin
        read_data[0] = st_ready;
        read_data[1] = st_bloom_busy;
        read_data[8:4] = st_outstanding;
      end
      ADDR_INDEX_BITS: read_data[4:0] = cfg_index_bits;
      ADDR_INDEX_BASE_LO: read_data = cfg_index_base[31:0];
      ADDR_INDEX_BASE_HI: read_data = index_base_high;
      ADDR_CONTAINER_BASE_LO: read_data = cfg_container_base[31:0];
      ADDR_CONTAINER_BASE_HI: read_data = container_base_high;
      default: read_error = 1'b1;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (req_addr == ADDR_COUNTERS + 8'(i)) begin
        read_data = count[i];
        read_error = 1'b0;
      end
    end
  end

  // A write returns its own data
  always_ff @(posedge clk) begin
    if (start) begin
      ack_data <= req_write ? req_data : read_data;
      ack_error <= read_error;
    end
  end

endmodule
