// AXI write address and data output registers with their skid queue.
module rxe_axi_write
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CHAIN REGISTER
  input  logic         chain_valid,
  input  logic         chain_start,
  input  logic [6:0]   chain_id,
  input  logic [63:0]  chain_addr,
  input  logic [2:0]   chain_len,
  input  logic [511:0] chain_data,
  input  logic [5:0]   chain_byte_first,
  input  logic [5:0]   chain_byte_last,
  input  logic         chain_byte_none,
  input  logic         chain_last,
  output logic         drained,

  // AXI WRITE ADDRESS
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [6:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // AXI WRITE DATA
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast
);

  // Five entries cover every beat that the arbiter can have pulled before it
  // learns that the output register has stopped taking beats.
  localparam int DEPTH = 5;

  typedef struct packed {
    logic         start;
    logic [6:0]   id;
    logic [63:0]  addr;
    logic [2:0]   len;
    logic [511:0] data;
    logic [5:0]   byte_first;
    logic [5:0]   byte_last;
    logic         byte_none;
    logic         last;
  } write_beat_t;

  write_beat_t chain_beat;

  assign chain_beat.start      = chain_start;
  assign chain_beat.id         = chain_id;
  assign chain_beat.addr       = chain_addr;
  assign chain_beat.len        = chain_len;
  assign chain_beat.data       = chain_data;
  assign chain_beat.byte_first = chain_byte_first;
  assign chain_beat.byte_last  = chain_byte_last;
  assign chain_beat.byte_none  = chain_byte_none;
  assign chain_beat.last       = chain_last;

  // SKID QUEUE
  // The entry at the write pointer takes every chain beat whether or not the
  // beat goes straight to the output register, so the entry gates do not
  // depend on the ready inputs. Only the pointers do.
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        queue_empty;
  write_beat_t entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    write_beat_t entry_q;

    rxe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((chain_valid & (write_pointer_q == 3'(i))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= chain_beat;
    end

    assign entry[i] = entry_q;
  end

  assign queue_empty = count_q == 3'd0;

  // SOURCE OF THE NEXT BEAT
  write_beat_t head_entry;
  write_beat_t source;
  logic        source_valid;

  always_comb begin
    head_entry = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer_q == 3'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  assign source       = queue_empty ? chain_beat : head_entry;
  assign source_valid = !queue_empty | chain_valid;

  // LOAD ENABLES
  // The ready inputs reach only these enables. A first beat loads only
  // together with its address, so AW and the first W beat appear in one cycle.
  logic w_load;
  logic aw_load;
  logic enqueue;
  logic dequeue;

  assign w_load  = source_valid & (!axi_wvalid | axi_wready) & (!source.start | !axi_awvalid | axi_awready);
  assign aw_load = w_load & source.start;
  assign enqueue = chain_valid & !(queue_empty & w_load);
  assign dequeue = !queue_empty & w_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      count_q         <= 3'd0;
      drained         <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer_q <= (write_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (dequeue) begin
        read_pointer_q <= (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      end
      count_q <= count_q + 3'(enqueue) - 3'(dequeue);
      drained <= w_load;
    end
  end

  // STROBE EXPANSION
  logic [63:0] source_strobe;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      source_strobe[lane] = !source.byte_none & (6'(lane) >= source.byte_first) & (6'(lane) <= source.byte_last);
    end
  end

  // W OUTPUT REGISTER
  logic w_clk;

  rxe_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    axi_wdata <= source.data;
    if (!rst_n) begin
      axi_wstrb <= 64'd0;
      axi_wlast <= 1'b0;
    end else begin
      axi_wstrb <= source_strobe;
      axi_wlast <= source.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else begin
      axi_wvalid <= w_load | (axi_wvalid & !axi_wready);
    end
  end

  // AW OUTPUT REGISTER
  logic aw_clk;

  rxe_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_awaddr <= source.addr;
    if (!rst_n) begin
      axi_awid       <= 7'd0;
      axi_awlen[2:0] <= 3'd0;
    end else begin
      axi_awid       <= source.id;
      axi_awlen[2:0] <= source.len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else begin
      axi_awvalid <= aw_load | (axi_awvalid & !axi_awready);
    end
  end

  // FIXED FIELDS
  assign axi_awlen[7:3] = 5'd0;
  assign axi_awsize     = AXI_SIZE_64B;
  assign axi_awburst    = AXI_BURST_INCR;
  assign axi_awcache    = AXI_CACHE;
  assign axi_awprot     = AXI_PROT;

endmodule
