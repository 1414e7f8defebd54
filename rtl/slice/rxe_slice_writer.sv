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
  input  logic [Q-1:0]   completion_payload,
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
  input  logic           rows_wanted,
  output logic           launch,
  output logic           launch_single,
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
  input  logic [1:0]     queue_count,
  input  logic           arrive,
  output logic           pop,
  input  logic           burst_valid,
  input  logic [2:0]     burst_length,
  input  logic [3:0]     burst_queue,
  input  logic [SB-1:0]  burst_slot,

  // WRITE REQUEST PORT
  output logic           wr_request,
  output logic [3:0]     wr_request_beats,
  output logic           wr_more,
  output logic [3:0]     wr_more_beats,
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
  logic          more_scatter;
  logic          staged_claimed;                  // staged beat requested and not yet loaded
  logic          active;                          // a started scatter write has beats to load
  logic [3:0]    active_left;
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
  // An inline read waits while the classifier has a row to write, so inline
  // beats move in at two cycles each and the reads fill the gaps later.
  assign launch_inline = can_launch & !completion_found & inline_found & !rows_wanted;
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

  // A completion without payload and an inline piece of 32 bytes or less need only their first row.
  assign launch_single = launch_completion ? !completion_payload[pick] : (inline_last_lane[pick] < 6'd32);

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

  // BURST HEADERS
  // Bursts whose first beat is in the realigner or the scatter queue and has not
  // been requested yet. The pipeline holds at most four beats, so four entries do.
  localparam int HEADERS = 4;

  logic [2:0]    header_length [HEADERS];
  logic [3:0]    header_queue [HEADERS];
  logic [SB-1:0] header_slot [HEADERS];
  logic [1:0]    header_read;
  logic [1:0]    header_write;
  logic [2:0]    header_count;
  logic          header_pop;
  logic          header_ready;

  always_ff @(posedge clk) begin
    if (burst_valid) begin
      header_length[header_write] <= burst_length;
      header_queue[header_write] <= burst_queue;
      header_slot[header_write] <= burst_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_read <= '0;
      header_write <= '0;
      header_count <= '0;
    end else begin
      if (burst_valid) begin
        header_write <= header_write + 2'd1;
      end
      if (header_pop) begin
        header_read <= header_read + 2'd1;
      end
      header_count <= header_count + 3'(burst_valid) - 3'(header_pop);
    end
  end

  // The head burst may be requested once its message is the queue's data head.
  assign header_ready = (header_count != '0) & data_head_valid[QB'(header_queue[header_read])]
                      & (data_head[QB'(header_queue[header_read])] == header_slot[header_read])
                      & tag_space[QB'(header_queue[header_read])];

  // PULL ANSWER
  // A pull loads the next beat of the started scatter write, or starts the
  // requested write. A scatter beat that has not reached the queue head yet is
  // answered empty, and the top pulls it again.
  typedef enum logic [1:0] {
    ANSWER_EMPTY,
    ANSWER_STAGED,
    ANSWER_SCATTER
  } answer_t;

  answer_t    pulled_answer;
  answer_t    answer;
  logic [3:0] pulled_left;

  always_comb begin
    if (active) begin
      pulled_answer = head_valid ? ANSWER_SCATTER : ANSWER_EMPTY;
    end else if (wr_request & !request_scatter) begin
      pulled_answer = ANSWER_STAGED;
    end else if (wr_request) begin
      pulled_answer = head_valid ? ANSWER_SCATTER : ANSWER_EMPTY;
    end else begin
      pulled_answer = ANSWER_EMPTY;
    end
  end

  assign pulled_left = active ? active_left : wr_request_beats;
  assign answer = wr_pull ? pulled_answer : ANSWER_EMPTY;
  assign pop = (answer == ANSWER_SCATTER);

  // NEXT REQUESTS
  // The offered write and the one behind it, which is offered as well while the
  // first is a single beat that loads on its first pull. One request is raised
  // a cycle at most, and a scatter request waits for the commit in flight.
  //
  // The next state is planned once for a pull and once for none, and wr_pull
  // only picks one of the two plans, because it arrives late in the cycle.
  typedef struct packed {
    logic       offer_valid;
    logic       offer_scatter;
    logic [3:0] offer_beats;
    logic       follow_valid;
    logic       follow_scatter;
    logic [3:0] follow_beats;
    logic       raise;
    logic       raise_scatter;
    logic       commit;
    logic [3:0] left;
  } plan_t;

  logic       staged_free;
  logic       scatter_free;
  logic       raise_scatter;
  logic [3:0] raise_beats;

  assign staged_free = (staged_valid & !staged_claimed) | launch;
  assign scatter_free = header_ready & !scatter_commit;

  always_comb begin
    if (staged_free) begin
      raise_scatter = 1'b0;
      raise_beats = 4'd1;
    end else begin
      raise_scatter = 1'b1;
      raise_beats = 4'(header_length[header_read]) + 4'd1;
    end
  end

  function automatic plan_t plan(input logic pulled);
    logic       start;
    logic       popped;
    logic [2:0] count_next;
    logic       present;
    logic       follow_allowed;

    start = pulled & !active & wr_request;
    popped = pulled & (pulled_answer == ANSWER_SCATTER);

    // Beats of the started scatter write that are still to load.
    plan.left = active ? active_left : 4'd0;
    if (start & request_scatter) begin
      plan.left = wr_request_beats;
    end
    if (popped) begin
      plan.left = plan.left - 4'd1;
    end

    // A request is raised only while every beat still owed by the started
    // write sits in the scatter queue, so no pull of that write comes back
    // empty once the top may see the request.
    count_next = 3'(queue_count) + 3'(arrive) - 3'(popped);
    present = ({1'b0, count_next} >= plan.left);

    plan.offer_valid = wr_request;
    plan.offer_scatter = request_scatter;
    plan.offer_beats = wr_request_beats;
    plan.follow_valid = wr_more;
    plan.follow_scatter = more_scatter;
    plan.follow_beats = wr_more_beats;
    if (start) begin
      plan.offer_valid = wr_more;
      plan.offer_scatter = more_scatter;
      plan.offer_beats = wr_more_beats;
      plan.follow_valid = 1'b0;
    end

    follow_allowed = plan.offer_valid & !plan.follow_valid & (plan.offer_beats == 4'd1)
                   & (!plan.offer_scatter | ({1'b0, count_next} > plan.left));
    plan.raise = 1'b0;
    plan.commit = 1'b0;
    if ((!plan.offer_valid & present) | follow_allowed) begin
      plan.raise = staged_free | scatter_free;
      plan.commit = !staged_free & scatter_free;
    end
    plan.raise_scatter = raise_scatter;

    if (plan.raise & !plan.offer_valid) begin
      plan.offer_valid = 1'b1;
      plan.offer_scatter = raise_scatter;
      plan.offer_beats = raise_beats;
    end else if (plan.raise) begin
      plan.follow_valid = 1'b1;
      plan.follow_scatter = raise_scatter;
      plan.follow_beats = raise_beats;
    end
  endfunction

  plan_t plan_pulled;
  plan_t plan_idle;
  plan_t chosen;

  // A function that reads the module's signals is called from always_comb,
  // which is sensitive to them.
  always_comb begin
    plan_pulled = plan(1'b1);
    plan_idle = plan(1'b0);
  end

  assign chosen = wr_pull ? plan_pulled : plan_idle;
  assign header_pop = chosen.commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_fresh <= 1'b0;
      staged_claimed <= 1'b0;
      wr_request <= 1'b0;
      wr_request_beats <= 4'd1;
      request_scatter <= 1'b0;
      wr_more <= 1'b0;
      wr_more_beats <= 4'd1;
      more_scatter <= 1'b0;
      active <= 1'b0;
      active_left <= '0;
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
      if (answer == ANSWER_STAGED) begin
        staged_claimed <= 1'b0;
      end else if (chosen.raise & !chosen.raise_scatter) begin
        staged_claimed <= 1'b1;
      end
      wr_request <= chosen.offer_valid;
      wr_request_beats <= chosen.offer_beats;
      request_scatter <= chosen.offer_scatter;
      wr_more <= chosen.follow_valid;
      wr_more_beats <= chosen.follow_beats;
      more_scatter <= chosen.follow_scatter;
      active <= (chosen.left != '0);
      active_left <= chosen.left;
      scatter_commit <= chosen.commit;
      // The register holds its beat until the next pull, so the top may take it later.
      if (wr_pull) begin
        wr_valid <= (answer != ANSWER_EMPTY);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chosen.commit) begin
      scatter_commit_queue <= header_queue[header_read];
      scatter_commit_slot <= header_slot[header_read];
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
      wr_start <= head_start;
      wr_id <= {slice_id, head_queue};
      wr_addr <= head_address;
      wr_len <= head_length;
      wr_data <= head_data;
      wr_byte_first <= head_first_lane;
      wr_byte_last <= head_last_lane;
      wr_byte_none <= head_none;
      wr_last <= (pulled_left == 4'd1);
    end
  end

endmodule
