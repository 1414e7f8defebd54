// Per-queue rings of 64 B inline buffers in staging, written by the classifier and read by the write stream.
module rxe_slice_inline_ring
  import rxe_pkg::*;
#(
  localparam int Q = QUEUES_PER_SLICE,
  localparam int SB = $clog2(MESSAGE_SLOTS),
  localparam int PB = $clog2(INLINE_PAIRS)
) (
  input  logic           clk,
  input  logic           rst,

  // PRODUCER
  input  logic [3:0]     lookup_queue,
  output logic           space,
  output logic [PB-1:0]  write_pair,
  input  logic           push,
  input  logic [SB-1:0]  push_slot,
  input  logic [1:0]     push_piece,
  input  logic [5:0]     push_last_lane,

  // CONSUMER
  output logic [Q-1:0]   ready,
  output logic [SB-1:0]  head_slot [Q],
  output logic [1:0]     head_piece [Q],
  output logic [5:0]     head_last_lane [Q],
  output logic [PB-1:0]  head_pair [Q],
  input  logic           pop,
  input  logic [3:0]     pop_queue
);

  localparam int QB = $clog2(Q);
  localparam int NP = INLINE_PAIRS;
  localparam int NB = $clog2(NP + 1);

  logic [PB-1:0] write_pointer [Q];
  logic [PB-1:0] read_pointer [Q];
  logic [NB-1:0] count [Q];
  logic [SB-1:0] meta_slot [Q][NP];
  logic [1:0]    meta_piece [Q][NP];
  logic [5:0]    meta_last_lane [Q][NP];

  function automatic logic [PB-1:0] next_pair(input logic [PB-1:0] pair);
    next_pair = (pair == PB'(NP - 1)) ? '0 : pair + 1'b1;
  endfunction

  logic [QB-1:0] lookup;

  assign lookup = QB'(lookup_queue);
  assign space = (int'(lookup_queue) < Q) & (count[lookup] != NB'(NP));
  assign write_pair = write_pointer[lookup];

  for (genvar queue = 0; queue < Q; queue++) begin : g_queue
    assign ready[queue] = (count[queue] != '0);
    assign head_slot[queue] = meta_slot[queue][read_pointer[queue]];
    assign head_piece[queue] = meta_piece[queue][read_pointer[queue]];
    assign head_last_lane[queue] = meta_last_lane[queue][read_pointer[queue]];
    assign head_pair[queue] = read_pointer[queue];
  end

  always_ff @(posedge clk) begin
    if (push) begin
      meta_slot[lookup][write_pointer[lookup]] <= push_slot;
      meta_piece[lookup][write_pointer[lookup]] <= push_piece;
      meta_last_lane[lookup][write_pointer[lookup]] <= push_last_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int queue = 0; queue < Q; queue++) begin
        write_pointer[queue] <= '0;
        read_pointer[queue] <= '0;
        count[queue] <= '0;
      end
    end else begin
      for (int queue = 0; queue < Q; queue++) begin
        logic pushed;
        logic popped;

        pushed = push & (lookup == QB'(queue));
        popped = pop & (pop_queue == 4'(queue));
        if (pushed) begin
          write_pointer[queue] <= next_pair(write_pointer[queue]);
        end
        if (popped) begin
          read_pointer[queue] <= next_pair(read_pointer[queue]);
        end
        count[queue] <= count[queue] + NB'(pushed) - NB'(popped);
      end
    end
  end

endmodule
