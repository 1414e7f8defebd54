// Write-request stream: picks completions, inline writes and scatter bursts, and answers the top's pulls.
module rxe_slice_writer
  import rxe_pkg::*;
#(
  localparam int Q = QUEUES_PER_SLICE,
  localparam int SB = $clog2(MESSAGE_SLOTS),
  localparam int PB = $clog2(INLINE_PAIRS)
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [2:0]     slice_id,

  // TRACKER
  input  logic [Q-1:0]   completion_ready,
  input  logic [Q-1:0]   completion_error,
  input  logic [Q-1:0]   data_head_valid,
  input  logic [SB-1:0]  data_head [Q],
  input  logic [Q-1:0]   tag_space,
  input  logic [15:0]    produced [Q],
  output logic [Q-1:0]   commit,
  output logic [SB-1:0]  commit_slot,
  output logic           commit_completion,

  // INLINE RING
  input  logic [Q-1:0]   inline_ready,
  input  logic [SB-1:0]  inline_slot [Q],
  input  logic [1:0]     inline_piece [Q],
  input  logic [5:0]     inline_last_lane [Q],
  input  logic [PB-1:0]  inline_pair [Q],
  output logic           inline_pop,
  output logic [3:0]     inline_pop_queue,

  // QUEUE REGISTERS
  input  logic [3:0]     ring_size [Q],
  input  logic [57:0]    ring_base [Q],
  input  logic [55:0]    inline_base [Q],

  // STAGING
  input  logic           launch_hold,
  output logic           launch,
  output logic [7:0]     launch_row,
  input  logic [511:0]   staged_data,

  // SCATTER QUEUE
  input  logic           head_valid,
  input  logic [511:0]   head_data,
  input  logic [5:0]     head_first_lane,
  input  logic [5:0]     head_last_lane,
  input  logic           head_none,
  input  logic           head_start,
  input  logic [63:0]    head_address,
  input  logic [2:0]     head_length,
  input  logic [3:0]     head_queue,
  input  logic [SB-1:0]  head_slot,
  input  logic           next_valid,
  input  logic           next_start,
  input  logic [2:0]     next_length,
  input  logic [3:0]     next_queue,
  input  logic [SB-1:0]  next_slot,
  input  logic           arrive_valid,
  input  logic           arrive_start,
  input  logic [2:0]     arrive_length,
  input  logic [3:0]     arrive_queue,
  input  logic [SB-1:0]  arrive_slot,
  output logic           pop,

  // WRITE REQUEST PORT
  output logic           wr_request,
  output logic [3:0]     wr_request_beats,
  input  logic           wr_pull,
  output logic           wr_valid,
  output logic           wr_start,
  output logic [6:0]     wr_id,
  output logic [63:0]    wr_addr,
  output logic [2:0]     wr_len,
  output logic [511:0]   wr_data,
  output logic [5:0]     wr_byte_first,
  output logic [5:0]     wr_byte_last,
  output logic           wr_byte_none,
  output logic           wr_last
);

  localparam int QB = $clog2(Q);
  localparam int E = MESSAGE_SLOTS;
  localparam int ROWS = ROWS_PER_QUEUE;

  // STAGED WRITE
  logic          staged_valid;
  logic          staged_fresh;
  logic          staged_completion;
  logic [3:0]    staged_queue;
  logic [15:0]   staged_base_sequence;
  logic [SB-1:0] staged_offset;
  logic [1:0]    staged_piece;
  logic [5:0]    staged_last_lane;
  logic          staged_error;
  logic [63:0]   staged_address;

  // REQUEST STATE
  logic          request_scatter;
  logic [2:0]    burst_left;
  logic          scatter_commit;
  logic [3:0]    scatter_commit_queue;
  logic [SB-1:0] scatter_commit_slot;
  logic [QB-1:0] round_robin;

  // LAUNCH ARBITRATION
  logic [Q-1:0]  completion_request;
  logic [Q-1:0]  inline_request;
  logic          can_launch;
  logic          launch_completion;
  logic          launch_inline;
  logic [QB-1:0] completion_pick;
  logic [QB-1:0] inline_pick;
  logic          completion_found;
  logic          inline_found;
  logic [QB-1:0] pick;

  for (genvar queue = 0; queue < Q; queue++) begin : g_request
    assign completion_request[queue] = completion_ready[queue] & tag_space[queue];
    assign inline_request[queue] = inline_ready[queue] & data_head_valid[queue]
                                 & (inline_slot[queue] == data_head[queue]) & tag_space[queue];
  end

  // Launches rotate over the queues: the lowest request at or above the first queue, else the lowest.
  function automatic logic [Q-1:0] rotate_grant(input logic [Q-1:0] request, input logic [QB-1:0] first);
    logic [Q-1:0] upper;
    logic [Q-1:0] chosen;
    logic         seen;

    for (int queue = 0; queue < Q; queue++) begin
      upper[queue] = request[queue] & (QB'(queue) >= first);
    end
    chosen = (upper != '0) ? upper : request;
    seen = 1'b0;
    for (int queue = 0; queue < Q; queue++) begin
      rotate_grant[queue] = chosen[queue] & !seen;
      seen = seen | chosen[queue];
    end
  endfunction

  function automatic logic [QB-1:0] encode(input logic [Q-1:0] grant);
    encode = '0;
    for (int queue = 0; queue < Q; queue++) begin
      if (grant[queue]) begin
        encode = encode | QB'(queue);
      end
    end
  endfunction

  logic [Q-1:0] completion_grant;
  logic [Q-1:0] inline_grant;
  logic [Q-1:0] grant;

  assign completion_grant = rotate_grant(completion_request, round_robin);
  assign inline_grant = rotate_grant(inline_request, round_robin);
  assign completion_found = (completion_request != '0);
  assign inline_found = (inline_request != '0);
  assign completion_pick = encode(completion_grant);
  assign inline_pick = encode(inline_grant);

  // A scatter commit reaches the tracker one cycle after its request, so no launch overlaps it.
  assign can_launch = !staged_valid & !scatter_commit & !launch_hold;
  assign launch_completion = can_launch & completion_found;
  assign launch_inline = can_launch & !completion_found & inline_found;
  assign launch = launch_completion | launch_inline;
  assign pick = launch_completion ? completion_pick : inline_pick;
  assign grant = launch_completion ? completion_grant : inline_grant;

  // Row addresses are formed per queue from registers and selected by the one-hot grant.
  always_comb begin
    launch_row = '0;
    for (int queue = 0; queue < Q; queue++) begin
      logic [7:0] completion_row;
      logic [7:0] inline_row;

      completion_row = 8'(queue * ROWS) + 8'({produced[queue][SB-1:0], 1'b0});
      inline_row = 8'(queue * ROWS + 2 * E) + 8'({inline_pair[queue], 1'b0});
      if (grant[queue]) begin
        launch_row = launch_row | (launch_completion ? completion_row : inline_row);
      end
    end
  end

  assign inline_pop = launch_inline;
  assign inline_pop_queue = 4'(pick);

  // Commits go to the tracker one-hot, straight from the grant.
  always_comb begin
    commit_slot = scatter_commit_slot;
    for (int queue = 0; queue < Q; queue++) begin
      commit[queue] = (launch & grant[queue]) | (scatter_commit & (scatter_commit_queue == 4'(queue)));
    end
    if (launch) begin
      commit_slot = '0;
      for (int queue = 0; queue < Q; queue++) begin
        if (grant[queue]) begin
          commit_slot = commit_slot | (launch_completion ? produced[queue][SB-1:0] : inline_slot[queue]);
        end
      end
    end
  end

  assign commit_completion = launch_completion;

  // STAGED ADDRESS
  logic [QB-1:0] staged_index;
  logic [15:0]   staged_sequence;
  logic [15:0]   ring_mask;
  logic [15:0]   ring_slot;
  logic [63:0]   address_next;

  assign staged_index = QB'(staged_queue);
  assign staged_sequence = staged_base_sequence + 16'(staged_offset);
  assign ring_mask = ~(16'hffff << ring_size[staged_index]);
  assign ring_slot = staged_sequence & ring_mask;
  assign address_next = staged_completion ? {ring_base[staged_index] + 58'(ring_slot), 6'd0}
                                          : {inline_base[staged_index] + 56'(ring_slot), staged_piece, 6'd0};

  always_ff @(posedge clk) begin
    if (launch) begin
      staged_completion <= launch_completion;
      staged_queue <= 4'(pick);
      staged_base_sequence <= produced[pick];
      staged_offset <= launch_completion ? '0 : inline_slot[pick] - produced[pick][SB-1:0];
      staged_piece <= inline_piece[pick];
      staged_last_lane <= launch_completion ? 6'd63 : inline_last_lane[pick];
      staged_error <= completion_error[pick];
    end
    if (staged_fresh) begin
      staged_address <= address_next;
    end
  end

  // CANDIDATES FOR THE NEXT REQUEST
  // The first candidate is the scatter beat at the head of the queue after no pop, the second after one pop.
  function automatic logic eligible(input logic [QB-1:0] queue, input logic [SB-1:0] slot);
    eligible = data_head_valid[queue] & (data_head[queue] == slot) & tag_space[queue];
  endfunction

  logic          first_eligible;
  logic [2:0]    first_length;
  logic [3:0]    first_queue;
  logic [SB-1:0] first_slot;
  logic          second_eligible;
  logic [2:0]    second_length;
  logic [3:0]    second_queue;
  logic [SB-1:0] second_slot;
  logic          staged_available;

  always_comb begin
    if (head_valid) begin
      first_eligible = head_start & eligible(QB'(head_queue), head_slot);
      first_length = head_length;
      first_queue = head_queue;
      first_slot = head_slot;
    end else begin
      first_eligible = arrive_valid & arrive_start & eligible(QB'(arrive_queue), arrive_slot);
      first_length = arrive_length;
      first_queue = arrive_queue;
      first_slot = arrive_slot;
    end
    if (next_valid) begin
      second_eligible = next_start & eligible(QB'(next_queue), next_slot);
      second_length = next_length;
      second_queue = next_queue;
      second_slot = next_slot;
    end else begin
      second_eligible = arrive_valid & arrive_start & eligible(QB'(arrive_queue), arrive_slot);
      second_length = arrive_length;
      second_queue = arrive_queue;
      second_slot = arrive_slot;
    end
  end

  assign staged_available = staged_valid | launch;

  // PULL ANSWER
  typedef enum logic [1:0] {
    ANSWER_EMPTY,
    ANSWER_STAGED,
    ANSWER_SCATTER
  } answer_t;

  answer_t    answer;
  logic       request_next;
  logic       request_next_scatter;
  logic [3:0] request_next_beats;
  logic [2:0] burst_left_next;
  logic       commit_next;

  always_comb begin
    answer = ANSWER_EMPTY;
    burst_left_next = burst_left;
    request_next = wr_request;
    request_next_scatter = request_scatter;
    request_next_beats = wr_request_beats;
    commit_next = 1'b0;

    if (wr_pull) begin
      if (burst_left != '0) begin
        if (head_valid) begin
          answer = ANSWER_SCATTER;
          burst_left_next = burst_left - 3'd1;
          if (burst_left == 3'd1) begin
            request_next = staged_available | second_eligible;
            request_next_scatter = !staged_available;
            request_next_beats = staged_available ? 4'd1 : 4'(second_length) + 4'd1;
            commit_next = !staged_available & second_eligible;
          end
        end
      end else if (wr_request & !request_scatter) begin
        answer = ANSWER_STAGED;
        request_next = first_eligible;
        request_next_scatter = 1'b1;
        request_next_beats = 4'(first_length) + 4'd1;
        commit_next = first_eligible;
      end else if (wr_request) begin
        answer = ANSWER_SCATTER;
        burst_left_next = head_length;
        if (head_length == '0) begin
          request_next = staged_available | second_eligible;
          request_next_scatter = !staged_available;
          request_next_beats = staged_available ? 4'd1 : 4'(second_length) + 4'd1;
          commit_next = !staged_available & second_eligible;
        end else begin
          request_next = 1'b0;
        end
      end
    end

    // An idle slice raises a request as soon as a write can be delivered on a pull.
    if (!wr_request & (burst_left == '0) & (answer == ANSWER_EMPTY)) begin
      request_next = staged_available | first_eligible;
      request_next_scatter = !staged_available;
      request_next_beats = staged_available ? 4'd1 : 4'(first_length) + 4'd1;
      commit_next = !staged_available & first_eligible;
    end
  end

  assign pop = (answer == ANSWER_SCATTER);

  // The output register's data does not depend on the pull, which only enables the load.
  answer_t pulled_answer;
  logic    pulled_start;

  always_comb begin
    if (burst_left != '0) begin
      pulled_answer = head_valid ? ANSWER_SCATTER : ANSWER_EMPTY;
    end else if (wr_request) begin
      pulled_answer = request_scatter ? ANSWER_SCATTER : ANSWER_STAGED;
    end else begin
      pulled_answer = ANSWER_EMPTY;
    end
  end

  assign pulled_start = (burst_left == '0) & wr_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_fresh <= 1'b0;
      wr_request <= 1'b0;
      wr_request_beats <= 4'd1;
      request_scatter <= 1'b0;
      burst_left <= '0;
      scatter_commit <= 1'b0;
      round_robin <= '0;
      wr_valid <= 1'b0;
    end else begin
      staged_fresh <= launch;
      if (launch) begin
        staged_valid <= 1'b1;
        round_robin <= (int'(pick) == Q - 1) ? '0 : pick + 1'b1;
      end else if (answer == ANSWER_STAGED) begin
        staged_valid <= 1'b0;
      end
      wr_request <= request_next;
      wr_request_beats <= request_next_beats;
      request_scatter <= request_next_scatter;
      burst_left <= burst_left_next;
      scatter_commit <= commit_next;
      // The register holds its beat until the next pull, so the top may take it later.
      if (wr_pull) begin
        wr_valid <= (answer != ANSWER_EMPTY);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_next) begin
      scatter_commit_queue <= (answer == ANSWER_SCATTER) ? second_queue : first_queue;
      scatter_commit_slot <= (answer == ANSWER_SCATTER) ? second_slot : first_slot;
    end
  end

  // OUTPUT REGISTER
  logic [255:0] completion_low;
  logic [511:0] staged_beat;
  logic         output_clk;

  // The write-error status is known only at release, so it is patched into the stored entry here.
  always_comb begin
    completion_low = staged_data[255:0];
    if (staged_error & (staged_data[15:8] == STATUS_OK)) begin
      completion_low[15:8] = STATUS_WRITE_ERROR;
    end
  end

  assign staged_beat = staged_completion ? {staged_data[88] ? staged_data[511:256] : 256'd0, completion_low}
                                         : staged_data;

  rxe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (wr_pull | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pulled_answer == ANSWER_STAGED) begin
      wr_start <= 1'b1;
      wr_id <= {slice_id, staged_queue};
      wr_addr <= staged_address;
      wr_len <= '0;
      wr_data <= staged_beat;
      wr_byte_first <= '0;
      wr_byte_last <= staged_last_lane;
      wr_byte_none <= 1'b0;
      wr_last <= 1'b1;
    end else begin
      wr_start <= pulled_start;
      wr_id <= {slice_id, head_queue};
      wr_addr <= head_address;
      wr_len <= head_length;
      wr_data <= head_data;
      wr_byte_first <= head_first_lane;
      wr_byte_last <= head_last_lane;
      wr_byte_none <= head_none;
      wr_last <= pulled_start ? (head_length == '0) : (burst_left == 3'd1);
    end
  end

endmodule
