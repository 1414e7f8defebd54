// Queue registers and counters of the slice, reached over the slice register bus.
module rxe_slice_regs
  import rxe_pkg::*;
#(
  localparam int Q = QUEUES_PER_SLICE
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // REGISTER BUS
  input  logic         rbus_valid,
  input  logic         rbus_write,
  input  logic [9:0]   rbus_addr,
  input  logic [31:0]  rbus_wdata,
  output logic         rbus_ack,
  output logic [31:0]  rbus_rdata,
  output logic         rbus_error,

  // EVENTS
  input  logic         overrun,
  input  logic [3:0]   overrun_queue,
  input  logic         fill_drop,
  input  logic [3:0]   fill_drop_queue,
  input  logic [2:0]   fill_drop_count,
  input  logic         stray,

  // QUEUE STATE
  input  logic [15:0]  started [Q],
  input  logic [15:0]  produced [Q],
  output logic [8:0]   split [Q],
  output logic [3:0]   ring_size [Q],
  output logic [57:0]  ring_base [Q],
  output logic [55:0]  inline_base [Q],
  output logic [15:0]  consumer [Q]
);

  localparam int QB = $clog2(Q);

  localparam logic [5:0] OFFSET_SPLIT = 6'h00;
  localparam logic [5:0] OFFSET_RING_SIZE = 6'h04;
  localparam logic [5:0] OFFSET_RING_BASE_LO = 6'h08;
  localparam logic [5:0] OFFSET_RING_BASE_HI = 6'h0c;
  localparam logic [5:0] OFFSET_INLINE_BASE_LO = 6'h10;
  localparam logic [5:0] OFFSET_INLINE_BASE_HI = 6'h14;
  localparam logic [5:0] OFFSET_CONSUMER = 6'h18;
  localparam logic [5:0] OFFSET_PRODUCER = 6'h1c;
  localparam logic [5:0] OFFSET_STARTED = 6'h20;
  localparam logic [5:0] OFFSET_OVERRUNS = 6'h24;
  localparam logic [5:0] OFFSET_FILL_DROPS = 6'h28;

  // BUS INPUT REGISTER
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= rbus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rbus_valid) begin
      access_write <= rbus_write;
      access_address <= rbus_addr;
      access_data <= rbus_wdata;
    end
  end

  // DECODE
  logic [3:0]    access_queue;
  logic [5:0]    offset;
  logic [QB-1:0] queue_index;
  logic          queue_present;
  logic          slice_block;
  logic          known;
  logic          read_only;
  logic          failed;
  logic          write_now;

  assign access_queue = access_address[9:6];
  assign offset = access_address[5:0];
  assign queue_index = QB'(access_queue);
  assign queue_present = (int'(access_queue) < Q);
  assign slice_block = (access_queue == 4'd15);

  always_comb begin
    known = 1'b0;
    read_only = 1'b0;
    if (slice_block) begin
      known = (offset == 6'h00);
    end else if (queue_present) begin
      known = (offset <= OFFSET_FILL_DROPS) & (offset[1:0] == 2'b00);
      read_only = (offset == OFFSET_PRODUCER) | (offset == OFFSET_STARTED);
    end
  end

  assign failed = !known | (access_address[1:0] != 2'b00) | (access_write & read_only);
  assign write_now = access & access_write & !failed;

  // COUNTERS
  logic [15:0] overruns [Q];
  logic [Q-1:0] overrun_flag;
  logic [15:0] fill_drops [Q];
  logic [15:0] stray_responses;

  function automatic logic [15:0] saturate(input logic [15:0] value);
    saturate = (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(amount);
    saturate_add = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int queue = 0; queue < Q; queue++) begin
        overruns[queue] <= '0;
        fill_drops[queue] <= '0;
      end
      overrun_flag <= '0;
      stray_responses <= '0;
    end else begin
      for (int queue = 0; queue < Q; queue++) begin
        logic selected;

        selected = write_now & !slice_block & (queue_index == QB'(queue));
        if (selected & (offset == OFFSET_OVERRUNS)) begin
          overruns[queue] <= '0;
          overrun_flag[queue] <= 1'b0;
        end else if (overrun & (overrun_queue == 4'(queue))) begin
          overruns[queue] <= saturate(overruns[queue]);
          overrun_flag[queue] <= 1'b1;
        end
        if (selected & (offset == OFFSET_FILL_DROPS)) begin
          fill_drops[queue] <= '0;
        end else if (fill_drop & (fill_drop_queue == 4'(queue))) begin
          fill_drops[queue] <= saturate_add(fill_drops[queue], fill_drop_count);
        end
      end
      if (write_now & slice_block) begin
        stray_responses <= '0;
      end else if (stray) begin
        stray_responses <= saturate(stray_responses);
      end
    end
  end

  // QUEUE CONTEXT REGISTERS
  for (genvar queue = 0; queue < Q; queue++) begin : g_queue
    logic        selected;
    logic [8:0]  split_value;
    logic [3:0]  ring_size_value;
    logic [57:0] ring_base_value;
    logic [55:0] inline_base_value;
    logic [15:0] consumer_value;

    assign selected = write_now & !slice_block & (queue_index == QB'(queue));

    always_ff @(posedge clk) begin
      if (rst) begin
        split_value <= '0;
        ring_size_value <= '0;
      end else if (selected) begin
        if (offset == OFFSET_SPLIT) begin
          split_value <= (access_data[8:0] > 9'(MAX_SPLIT)) ? 9'(MAX_SPLIT) : access_data[8:0];
        end
        if (offset == OFFSET_RING_SIZE) begin
          ring_size_value <= access_data[3:0];
        end
      end
    end

    // Each wider field sits behind its own clock gate.
    rxe_slice_field #(.WIDTH(26)) u_ring_base_low (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (selected & (offset == OFFSET_RING_BASE_LO)),
      .data    (access_data[31:6]),
      .value   (ring_base_value[25:0])
    );

    rxe_slice_field #(.WIDTH(32)) u_ring_base_high (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (selected & (offset == OFFSET_RING_BASE_HI)),
      .data    (access_data),
      .value   (ring_base_value[57:26])
    );

    rxe_slice_field #(.WIDTH(24)) u_inline_base_low (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (selected & (offset == OFFSET_INLINE_BASE_LO)),
      .data    (access_data[31:8]),
      .value   (inline_base_value[23:0])
    );

    rxe_slice_field #(.WIDTH(32)) u_inline_base_high (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (selected & (offset == OFFSET_INLINE_BASE_HI)),
      .data    (access_data),
      .value   (inline_base_value[55:24])
    );

    rxe_slice_field #(.WIDTH(16)) u_consumer (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .load    (selected & (offset == OFFSET_CONSUMER)),
      .data    (access_data[15:0]),
      .value   (consumer_value)
    );

    assign split[queue] = split_value;
    assign ring_size[queue] = ring_size_value;
    assign ring_base[queue] = ring_base_value;
    assign inline_base[queue] = inline_base_value;
    assign consumer[queue] = consumer_value;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (slice_block) begin
      read_data = {16'd0, stray_responses};
    end else begin
      case (offset)
        OFFSET_SPLIT: read_data = {23'd0, split[queue_index]};
        OFFSET_RING_SIZE: read_data = {28'd0, ring_size[queue_index]};
        OFFSET_RING_BASE_LO: read_data = {ring_base[queue_index][25:0], 6'd0};
        OFFSET_RING_BASE_HI: read_data = ring_base[queue_index][57:26];
        OFFSET_INLINE_BASE_LO: read_data = {inline_base[queue_index][23:0], 8'd0};
        OFFSET_INLINE_BASE_HI: read_data = inline_base[queue_index][55:24];
        OFFSET_CONSUMER: read_data = {16'd0, consumer[queue_index]};
        OFFSET_PRODUCER: read_data = {16'd0, produced[queue_index]};
        OFFSET_STARTED: read_data = {16'd0, started[queue_index]};
        OFFSET_OVERRUNS: read_data = {overrun_flag[queue_index], 15'd0, overruns[queue_index]};
        OFFSET_FILL_DROPS: read_data = {16'd0, fill_drops[queue_index]};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= '0;
      rbus_error <= 1'b0;
    end else begin
      rbus_ack <= access;
      rbus_rdata <= (access & !failed & !access_write) ? read_data : '0;
      rbus_error <= access & failed;
    end
  end

endmodule
