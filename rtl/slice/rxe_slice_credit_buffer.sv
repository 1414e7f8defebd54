// Input register followed by a small queue, read in order; the owner returns the credits.
module rxe_slice_credit_buffer #(
  parameter int WIDTH = 8,
  parameter int SLOTS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PB = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int CB = $clog2(SLOTS + 1);

  // INPUT REGISTER
  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             input_clk;

  rxe_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // QUEUE
  logic [WIDTH-1:0] slot_data [SLOTS];
  logic [PB-1:0]    read_pointer;
  logic [PB-1:0]    write_pointer;
  logic [CB-1:0]    count;

  logic queue_empty;
  logic pop_queue;
  logic pop_input;
  logic push;

  assign queue_empty = (count == '0);
  assign out_valid = input_valid | !queue_empty;
  logic [WIDTH-1:0] head_data;

  always_comb begin
    head_data = slot_data[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (read_pointer == PB'(slot)) begin
        head_data = slot_data[slot];
      end
    end
  end

  assign out_data = queue_empty ? input_data : head_data;

  assign pop_queue = out_pop & !queue_empty;
  assign pop_input = out_pop & queue_empty;

  // The input register moves on only when the queue has room, so it holds its beat otherwise.
  assign push = input_valid & !pop_input & ((count != CB'(SLOTS)) | pop_queue);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    rxe_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == PB'(slot))) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= input_data;
    end

    assign slot_data[slot] = stored;
  end

  function automatic logic [PB-1:0] next_pointer(input logic [PB-1:0] pointer);
    next_pointer = (pointer == PB'(SLOTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      input_valid <= in_valid | (input_valid & !pop_input & !push);
      if (pop_queue) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      count <= count + CB'(push) - CB'(pop_queue);
    end
  end

endmodule
