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

  // WRITE ATTRIBUTES
  input  logic [3:0]   write_cache,
  input  logic [2:0]   write_prot,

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

  // A beat is kept as its address part and its lane part, which are selected
  // separately.
  typedef struct packed {
    logic         start;
    logic [6:0]   id;
    logic [63:0]  addr;
    logic [2:0]   len;
    logic         last;
  } beat_control_t;

  typedef struct packed {
    logic [511:0] data;
    logic [5:0]   byte_first;
    logic [5:0]   byte_last;
    logic         byte_none;
  } beat_lanes_t;

  beat_control_t chain_control;
  beat_lanes_t   chain_lanes;

  assign chain_control = '{chain_start, chain_id, chain_addr, chain_len, chain_last};
  assign chain_lanes   = '{chain_data, chain_byte_first, chain_byte_last, chain_byte_none};

  // SKID QUEUE
  // The entry at the write pointer takes every chain beat whether or not the
  // beat goes straight to the output register, so the entry gates do not
  // depend on the ready inputs. Only the pointers do.
  logic [2:0]    write_pointer_q;
  logic [2:0]    read_pointer_q;
  logic [2:0]    count_q;
  logic          queue_empty;
  beat_control_t entry_control [DEPTH];
  beat_lanes_t   entry_lanes [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic          entry_clk;
    beat_control_t control_q;
    beat_lanes_t   lanes_q;

    rxe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((chain_valid & (write_pointer_q == 3'(i))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      control_q <= chain_control;
      lanes_q   <= chain_lanes;
    end

    assign entry_control[i] = control_q;
    assign entry_lanes[i]   = lanes_q;
  end

  assign queue_empty = count_q == 3'd0;

  // SOURCE OF THE NEXT BEAT
  beat_control_t head_control;
  beat_control_t source;
  logic          source_valid;

  always_comb begin
    head_control = entry_control[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer_q == 3'(i)) begin
        head_control = entry_control[i];
      end
    end
  end

  assign source       = queue_empty ? chain_control : head_control;
  assign source_valid = !queue_empty | chain_valid;

  // SELECT COPIES
  // The read pointer and the empty flag select the W data and strobe flops
  // along the whole band, so each group of eight lanes has its own copy of
  // both. The copies must be kept apart in synthesis.
  localparam int GROUPS = 8;

  logic [2:0]   group_pointer_q [GROUPS];
  logic         group_empty_q [GROUPS];
  logic [511:0] source_data;
  logic [63:0]  source_strobe;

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

  logic [2:0] read_pointer_next;
  logic [2:0] count_next;

  assign read_pointer_next = (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
  assign count_next = count_q + 3'(enqueue) - 3'(dequeue);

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
        read_pointer_q <= read_pointer_next;
      end
      count_q <= count_next;
      drained <= w_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_pointer_q[g] <= 3'd0;
        group_empty_q[g]   <= 1'b1;
      end else begin
        if (dequeue) begin
          group_pointer_q[g] <= read_pointer_next;
        end
        group_empty_q[g] <= (count_next == 3'd0);
      end
    end
  end

  // LANE GROUPS AND STROBE EXPANSION
  for (genvar g = 0; g < GROUPS; g++) begin : g_lane_group
    beat_lanes_t group_head;
    beat_lanes_t group_source;
    logic [7:0]  group_strobe;

    always_comb begin
      group_head = entry_lanes[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (group_pointer_q[g] == 3'(i)) begin
          group_head = entry_lanes[i];
        end
      end
    end

    assign group_source = group_empty_q[g] ? chain_lanes : group_head;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        group_strobe[lane] = !group_source.byte_none & (6'(8 * g + lane) >= group_source.byte_first)
                           & (6'(8 * g + lane) <= group_source.byte_last);
      end
    end

    assign source_data[64*g +: 64] = group_source.data[64*g +: 64];
    assign source_strobe[8*g +: 8] = group_strobe;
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
    axi_wdata <= source_data;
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
  // The attributes load with the address, so that they hold still while
  // AWVALID is high.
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
      axi_awcache    <= AXI_CACHE;
      axi_awprot     <= AXI_PROT;
    end else begin
      axi_awid       <= source.id;
      axi_awlen[2:0] <= source.len;
      axi_awcache    <= write_cache;
      axi_awprot     <= write_prot;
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

endmodule
