// Scatter realigner: two registered rotate stages, the residue merge and the scatter output queue.
module rxe_slice_realign
  import rxe_pkg::*;
#(
  localparam int SB = $clog2(MESSAGE_SLOTS)
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // OPERATIONS FROM THE SCATTER ENGINE
  input  logic           op_valid,
  input  logic [511:0]   op_data,
  input  logic [5:0]     op_rotate,
  input  logic [63:0]    op_mask,
  input  logic           op_complete,
  input  logic           op_emit,
  input  logic [5:0]     op_first_lane,
  input  logic [5:0]     op_last_lane,
  input  logic           op_none,
  input  logic           op_start,
  input  logic [63:0]    op_address,
  input  logic [2:0]     op_length,
  input  logic [3:0]     op_queue,
  input  logic [SB-1:0]  op_slot,
  output logic           stall,

  // OUTPUT QUEUE
  output logic           head_valid,
  output logic [511:0]   head_data,
  output logic [5:0]     head_first_lane,
  output logic [5:0]     head_last_lane,
  output logic           head_none,
  output logic           head_start,
  output logic [63:0]    head_address,
  output logic [2:0]     head_length,
  output logic [3:0]     head_queue,
  output logic [1:0]     count,
  output logic           arrive,
  input  logic           pop,

  // BURSTS ENTERING THE ROTATE STAGES
  output logic           burst_valid,
  output logic [2:0]     burst_length,
  output logic [3:0]     burst_queue,
  output logic [SB-1:0]  burst_slot
);

  typedef struct packed {
    logic [5:0]    first_lane;
    logic [5:0]    last_lane;
    logic          none;
    logic          start;
    logic [63:0]   address;
    logic [2:0]    length;
    logic [3:0]    owner;
  } beat_info_t;

  logic advance;

  assign stall = (count == 2'd2);
  assign advance = !stall;

  // STAGE A, 8-BYTE ROTATE
  logic          a_valid;
  logic [511:0]  a_data;
  logic [2:0]    a_rotate;
  logic [63:0]   a_mask;
  logic          a_complete;
  logic          a_emit;
  beat_info_t    a_info;
  logic          a_clk;
  logic [511:0]  word_rotated;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_rotated[64*word +: 64] = op_data[64*((word - int'(op_rotate[5:3])) & 7) +: 64];
    end
  end

  rxe_clock_gate u_a_gate (
    .clk       (clk),
    .enable    ((advance & op_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= word_rotated;
    a_rotate <= op_rotate[2:0];
    a_mask <= op_mask;
    a_complete <= op_complete;
    a_emit <= op_emit;
    a_info <= '{op_first_lane, op_last_lane, op_none, op_start, op_address, op_length, op_queue};
  end

  // STAGE B, BYTE ROTATE
  logic          b_valid;
  logic [511:0]  b_data;
  logic [63:0]   b_mask;
  logic          b_complete;
  logic          b_emit;
  beat_info_t    b_info;
  logic          b_clk;
  logic [511:0]  byte_rotated;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      byte_rotated[8*lane +: 8] = a_data[8*((lane - int'(a_rotate)) & 63) +: 8];
    end
  end

  rxe_clock_gate u_b_gate (
    .clk       (clk),
    .enable    ((advance & a_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= byte_rotated;
    b_mask <= a_mask;
    b_complete <= a_complete;
    b_emit <= a_emit;
    b_info <= a_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= op_valid;
      b_valid <= a_valid;
    end
  end

  // RESIDUE MERGE
  logic [511:0] residue;
  logic [511:0] merged;
  logic         residue_clk;
  logic         push;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      merged[8*lane +: 8] = b_mask[lane] ? b_data[8*lane +: 8] : residue[8*lane +: 8];
    end
  end

  rxe_clock_gate u_residue_gate (
    .clk       (clk),
    .enable    ((advance & b_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (residue_clk)
  );

  // A completed window leaves its spill bytes, which sit in the rotated beat, as the new residue.
  always_ff @(posedge residue_clk) begin
    residue <= b_complete ? b_data : merged;
  end

  assign push = advance & b_valid & b_emit;

  // OUTPUT QUEUE
  logic [511:0] queue_data [2];
  beat_info_t   queue_info [2];
  logic         write_pointer;
  logic         read_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] stored_data;
    beat_info_t   stored_info;

    rxe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 1'(entry))) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= merged;
      stored_info <= b_info;
    end

    assign queue_data[entry] = stored_data;
    assign queue_info[entry] = stored_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  beat_info_t head_info;

  assign head_info = queue_info[read_pointer];

  assign head_valid = (count != 2'd0);
  assign head_data = queue_data[read_pointer];
  assign head_first_lane = head_info.first_lane;
  assign head_last_lane = head_info.last_lane;
  assign head_none = head_info.none;
  assign head_start = head_info.start;
  assign head_address = head_info.address;
  assign head_length = head_info.length;
  assign head_queue = head_info.owner;
  assign arrive = push;

  // HEADERS
  assign burst_valid = advance & op_valid & op_start;
  assign burst_length = op_length;
  assign burst_queue = op_queue;
  assign burst_slot = op_slot;

endmodule
