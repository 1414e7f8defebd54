// Ordering tracker: per-queue message slots, issue and response counters, and completion release.
module rxe_slice_tracker
  import rxe_pkg::*;
#(
  localparam int Q = QUEUES_PER_SLICE,
  localparam int SB = $clog2(MESSAGE_SLOTS)
) (
  input  logic           clk,
  input  logic           rst,

  // ACCEPTED MESSAGES
  input  logic           alloc,
  input  logic [3:0]     alloc_queue,
  input  logic           done,
  input  logic [3:0]     done_queue,
  input  logic [SB-1:0]  done_slot,
  input  logic [7:0]     done_writes,
  input  logic           done_payload,

  // ISSUED WRITES
  input  logic [Q-1:0]   commit,
  input  logic [SB-1:0]  commit_slot,
  input  logic           commit_completion,

  // WRITE RESPONSES
  input  logic           response,
  input  logic [3:0]     response_queue,
  input  logic           response_error,
  output logic           stray,

  // QUEUE STATE
  output logic [15:0]    started [Q],
  output logic [15:0]    produced [Q],
  output logic [Q-1:0]   completion_ready,
  output logic [Q-1:0]   completion_error,
  output logic [Q-1:0]   completion_payload,
  output logic [Q-1:0]   data_head_valid,
  output logic [SB-1:0]  data_head [Q],
  output logic [Q-1:0]   tag_space
);

  localparam int QB = $clog2(Q);
  localparam int E = MESSAGE_SLOTS;
  localparam int W = WRITE_TAGS;
  localparam int TB = $clog2(W);
  localparam int NB = TB + 2;                             // issue counters, wide enough for W outstanding writes

  // PER-MESSAGE STATE
  logic [E-1:0] message_done [Q];
  logic [E-1:0] message_empty [Q];
  logic [E-1:0] message_final [Q];
  logic [E-1:0] message_error [Q];
  logic [E-1:0] message_payload [Q];
  logic [7:0]   message_writes [Q][E];
  logic [NB-1:0] message_issue [Q][E];

  // PER-QUEUE COUNTERS
  logic [NB-1:0] issue_count [Q];
  logic [NB-1:0] response_count [Q];
  logic [SB:0]   issue_head [Q];
  logic [7:0]    issue_writes [Q];
  logic [Q-1:0]  acknowledged;

  // RESPONSE TAGS
  logic [SB:0]   tag [Q][W];
  logic [TB-1:0] tag_write [Q];
  logic [TB-1:0] tag_read [Q];
  logic [TB:0]   tag_count [Q];

  logic [QB-1:0] response_index;

  assign response_index = QB'(response_queue);

  // QUEUE OUTPUTS
  logic [Q-1:0] advance;

  for (genvar queue = 0; queue < Q; queue++) begin : g_queue
    logic [SB-1:0] head;
    logic [SB-1:0] issue;
    logic          head_in_flight;
    logic          issue_in_flight;
    logic          issue_at_head;

    assign head = produced[queue][SB-1:0];
    assign issue = issue_head[queue][SB-1:0];
    assign head_in_flight = (produced[queue][SB:0] != started[queue][SB:0]);
    assign issue_in_flight = (issue_head[queue] != started[queue][SB:0]);
    assign issue_at_head = (issue_head[queue] == produced[queue][SB:0]);

    // A message without writes needs only the older messages' issue to be finished.
    assign completion_ready[queue] = head_in_flight & message_done[queue][head]
                                   & ((message_empty[queue][head] & (message_final[queue][head] | issue_at_head))
                                    | (!message_empty[queue][head] & message_final[queue][head] & acknowledged[queue]));
    assign completion_error[queue] = message_error[queue][head];
    assign completion_payload[queue] = message_payload[queue][head];

    assign data_head_valid[queue] = issue_in_flight;
    assign data_head[queue] = issue;
    assign tag_space[queue] = (tag_count[queue] != (TB + 1)'(W));

    assign advance[queue] = issue_in_flight & message_done[queue][issue]
                          & (issue_writes[queue] == message_writes[queue][issue]);
  end

  // TAG AT THE HEAD OF THE RESPONSE QUEUE
  logic          response_known;
  logic [SB:0]   response_tag;

  assign response_known = response & (int'(response_queue) < Q) & (tag_count[response_index] != '0);
  assign response_tag = tag[response_index][tag_read[response_index]];
  assign stray = response & !response_known;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int queue = 0; queue < Q; queue++) begin
        started[queue] <= '0;
        produced[queue] <= '0;
        issue_count[queue] <= '0;
        response_count[queue] <= '0;
        issue_head[queue] <= '0;
        issue_writes[queue] <= '0;
        tag_write[queue] <= '0;
        tag_read[queue] <= '0;
        tag_count[queue] <= '0;
        message_done[queue] <= '0;
        message_final[queue] <= '0;
        message_empty[queue] <= '0;
        message_error[queue] <= '0;
      end
      acknowledged <= '0;
    end else begin
      for (int queue = 0; queue < Q; queue++) begin
        logic committed;
        logic responded;
        logic [SB-1:0] head;
        logic [SB-1:0] issue;
        logic behind;

        committed = commit[queue];
        responded = response_known & (response_queue == 4'(queue));
        head = produced[queue][SB-1:0];
        issue = issue_head[queue][SB-1:0];

        if (alloc & (alloc_queue == 4'(queue))) begin
          started[queue] <= started[queue] + 16'd1;
          message_done[queue][started[queue][SB-1:0]] <= 1'b0;
          message_final[queue][started[queue][SB-1:0]] <= 1'b0;
          message_empty[queue][started[queue][SB-1:0]] <= 1'b0;
          message_error[queue][started[queue][SB-1:0]] <= 1'b0;
        end

        if (done & (done_queue == 4'(queue))) begin
          message_done[queue][done_slot] <= 1'b1;
          message_empty[queue][done_slot] <= (done_writes == '0);
          message_writes[queue][done_slot] <= done_writes;
          message_payload[queue][done_slot] <= done_payload;
        end

        // Issue count stored at the message's final write.
        if (advance[queue]) begin
          message_final[queue][issue] <= 1'b1;
          message_issue[queue][issue] <= issue_count[queue];
          issue_head[queue] <= issue_head[queue] + 1'b1;
        end

        if (committed) begin
          issue_count[queue] <= issue_count[queue] + 1'b1;
          tag[queue][tag_write[queue]] <= {!commit_completion, commit_slot};
          tag_write[queue] <= tag_write[queue] + 1'b1;
          if (commit_completion) begin
            produced[queue] <= produced[queue] + 16'd1;
          end
        end

        if (committed & !commit_completion) begin
          issue_writes[queue] <= issue_writes[queue] + 8'd1;
        end else if (advance[queue]) begin
          issue_writes[queue] <= '0;
        end

        if (responded) begin
          response_count[queue] <= response_count[queue] + 1'b1;
          tag_read[queue] <= tag_read[queue] + 1'b1;
          if (response_error & response_tag[SB]) begin
            message_error[queue][response_tag[SB-1:0]] <= 1'b1;
          end
        end

        tag_count[queue] <= tag_count[queue] + (TB + 1)'(committed) - (TB + 1)'(responded);

        behind = 1'((response_count[queue] - message_issue[queue][head]) >> (NB - 1));
        acknowledged[queue] <= !(committed & commit_completion) & message_final[queue][head] & !behind;
      end
    end
  end

endmodule
