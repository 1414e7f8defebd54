// Top registers for identification, queue enables, AXI write attributes and dispatcher counters.
module rxe_top_regs
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER BUS
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  // DISPATCHER
  output logic [63:0] queue_enable,
  output logic [3:0]  write_cache,
  output logic [2:0]  write_prot,
  input  logic        dropped_event,
  input  logic        stray_event,
  input  logic        framing_event
);

  // ADDRESSES
  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_CONFIG    = 6'h04;
  localparam logic [5:0] ADDR_ATTRIBUTES = 6'h08;
  localparam logic [5:0] ADDR_ENABLE_LO = 6'h10;
  localparam logic [5:0] ADDR_ENABLE_HI = 6'h14;
  localparam logic [5:0] ADDR_DROPPED   = 6'h20;
  localparam logic [5:0] ADDR_STRAY     = 6'h24;
  localparam logic [5:0] ADDR_FRAMING   = 6'h28;

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(SLICES - 1), 4'(QUEUES_PER_SLICE)};

  // DECODE
  logic read_only;
  logic known;
  logic write_enable_lo;
  logic write_enable_hi;
  logic write_attributes;
  logic clear_dropped;
  logic clear_stray;
  logic clear_framing;

  assign read_only       = (bus_addr == ADDR_ID) | (bus_addr == ADDR_CONFIG);
  assign known           = read_only | (bus_addr == ADDR_ATTRIBUTES)
                         | (bus_addr == ADDR_ENABLE_LO) | (bus_addr == ADDR_ENABLE_HI)
                         | (bus_addr == ADDR_DROPPED) | (bus_addr == ADDR_STRAY) | (bus_addr == ADDR_FRAMING);
  assign write_enable_lo = bus_valid & bus_write & (bus_addr == ADDR_ENABLE_LO);
  assign write_enable_hi = bus_valid & bus_write & (bus_addr == ADDR_ENABLE_HI);
  assign write_attributes = bus_valid & bus_write & (bus_addr == ADDR_ATTRIBUTES);
  assign clear_dropped   = bus_valid & bus_write & (bus_addr == ADDR_DROPPED);
  assign clear_stray     = bus_valid & bus_write & (bus_addr == ADDR_STRAY);
  assign clear_framing   = bus_valid & bus_write & (bus_addr == ADDR_FRAMING);

  // ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enable <= 64'd0;
    end else begin
      if (write_enable_lo) begin
        queue_enable[31:0] <= bus_wdata;
      end
      if (write_enable_hi) begin
        queue_enable[63:32] <= bus_wdata;
      end
    end
  end

  // AXI WRITE ATTRIBUTES
  // These reset to the attributes of the first release, Normal
  // Non-cacheable Non-bufferable and Secure unprivileged data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cache <= AXI_CACHE;
      write_prot  <= AXI_PROT;
    end else if (write_attributes) begin
      write_cache <= bus_wdata[3:0];
      write_prot  <= bus_wdata[6:4];
    end
  end

  // COUNTERS
  // A write clears a counter, and an event in the same cycle is lost.
  logic [31:0] dropped_q;
  logic [31:0] stray_q;
  logic [31:0] framing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 32'd0;
      stray_q   <= 32'd0;
      framing_q <= 32'd0;
    end else begin
      if (clear_dropped) begin
        dropped_q <= 32'd0;
      end else if (dropped_event & !(&dropped_q)) begin
        dropped_q <= dropped_q + 32'd1;
      end

      if (clear_stray) begin
        stray_q <= 32'd0;
      end else if (stray_event & !(&stray_q)) begin
        stray_q <= stray_q + 32'd1;
      end

      if (clear_framing) begin
        framing_q <= 32'd0;
      end else if (framing_event & !(&framing_q)) begin
        framing_q <= framing_q + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDR_ID:        read_value = ENGINE_ID;
      ADDR_CONFIG:    read_value = CONFIG_VALUE;
      ADDR_ATTRIBUTES: read_value = {25'd0, write_prot, write_cache};
      ADDR_ENABLE_LO: read_value = queue_enable[31:0];
      ADDR_ENABLE_HI: read_value = queue_enable[63:32];
      ADDR_DROPPED:   read_value = dropped_q;
      ADDR_STRAY:     read_value = stray_q;
      ADDR_FRAMING:   read_value = framing_q;
      default:        read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // Writes and reads that fail return 0 with the error bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack   <= 1'b0;
      bus_rdata <= 32'd0;
      bus_error <= 1'b0;
    end else begin
      bus_ack   <= bus_valid;
      bus_rdata <= (bus_valid & !bus_write & known) ? read_value : 32'd0;
      bus_error <= bus_valid & (!known | (bus_write & read_only));
    end
  end

endmodule
