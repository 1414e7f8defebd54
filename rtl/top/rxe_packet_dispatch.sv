// Packet ingress port, framing rules and beat dispatch to the slices.
module rxe_packet_dispatch
  import rxe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run,
  input  logic                       scan_en,

  // PACKET PORT
  input  logic                       pkt_valid,
  output logic                       pkt_ready,
  input  logic [511:0]               pkt_data,
  input  logic [7:0]                 pkt_queue,
  input  logic [15:0]                pkt_length,
  input  logic                       pkt_first,
  input  logic                       pkt_last,

  // QUEUE ENABLES AND EVENTS
  input  logic [63:0]                queue_enable,
  output logic                       dropped_event,
  output logic                       stray_event,
  output logic                       framing_event,

  // SLICE BEATS, ONE REGISTER PER ROW
  output logic [SLICES-1:0]          beat_valid,
  output logic [SLICES/2-1:0][511:0] beat_data,
  output logic [SLICES/2-1:0][3:0]   beat_queue,
  output logic [SLICES/2-1:0][15:0]  beat_length,
  output logic [SLICES/2-1:0]        beat_first,
  output logic [SLICES/2-1:0]        beat_last,
  output logic [SLICES/2-1:0]        beat_abort,
  input  logic [SLICES-1:0]          beat_credit
);

  localparam int ROWS = SLICES / 2;

  // PORT REGISTER AND HOLD REGISTER
  // Both load only while pkt_ready is high. The port register keeps a beat
  // taken in the cycle in which the hold register filled, so pkt_ready can be
  // a plain register and still never drop a beat.
  logic         ready_q;
  logic         port_clk;
  logic         port_valid_q;
  logic [511:0] port_data_q;
  logic [7:0]   port_queue_q;
  logic [15:0]  port_length_q;
  logic         port_first_q;
  logic         port_last_q;
  logic         port_fresh_q;                 // port register not yet used
  logic         hold_valid_q;
  logic [511:0] hold_data_q;
  logic [7:0]   hold_queue_q;
  logic [15:0]  hold_length_q;
  logic         hold_first_q;
  logic         hold_last_q;

  rxe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready_q | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid_q  <= pkt_valid;
    port_data_q   <= pkt_data;
    port_queue_q  <= pkt_queue;
    port_length_q <= pkt_length;
    port_first_q  <= pkt_first;
    port_last_q   <= pkt_last;
    hold_data_q   <= port_data_q;
    hold_queue_q  <= port_queue_q;
    hold_length_q <= port_length_q;
    hold_first_q  <= port_first_q;
    hold_last_q   <= port_last_q;
  end

  // HEAD BEAT
  logic         head_valid;
  logic [511:0] head_data;
  logic [7:0]   head_queue;
  logic [15:0]  head_length;
  logic         head_first;
  logic         head_last;

  assign head_valid  = hold_valid_q | (port_fresh_q & port_valid_q);
  assign head_data   = hold_valid_q ? hold_data_q : port_data_q;
  assign head_queue  = hold_valid_q ? hold_queue_q : port_queue_q;
  assign head_length = hold_valid_q ? hold_length_q : port_length_q;
  assign head_first  = hold_valid_q ? hold_first_q : port_first_q;
  assign head_last   = hold_valid_q ? hold_last_q : port_last_q;

  // MESSAGE STATE
  logic       message_open_q;
  logic       message_sent_q;                  // dispatched, not dropped
  logic [2:0] message_slice_q;
  logic [3:0] message_local_q;
  logic [9:0] message_left_q;                  // beats still expected

  // QUEUE LOOKUP
  logic [2:0] head_slice;
  logic [4:0] head_local;
  logic       head_exists;
  logic       head_enabled;

  assign head_slice   = head_queue[2:0];
  assign head_local   = head_queue[7:3];
  assign head_exists  = head_local < 5'(QUEUES_PER_SLICE);
  assign head_enabled = head_exists & (head_queue[7:6] == 2'b00) & queue_enable[head_queue[5:0]];

  // FRAMING
  logic       reopen;
  logic       start;
  logic       follow;
  logic       stray;
  logic       final_beat;
  logic       early_last;
  logic       overlong;
  logic       closes;
  logic [9:0] start_left;

  assign reopen     = head_valid & head_first & message_open_q;
  assign start      = head_valid & head_first & !message_open_q;
  assign follow     = head_valid & !head_first & message_open_q;
  assign stray      = head_valid & !head_first & !message_open_q;
  assign final_beat = head_first ? (head_length <= 16'd64) : (message_left_q == 10'd1);
  assign early_last = head_last & !final_beat;
  assign overlong   = !head_last & final_beat;
  assign closes     = head_last | final_beat;
  assign start_left = 10'((head_length - 16'd1) >> 6);

  // DISPATCH DECISION
  // A first beat that meets an open message first sends the abort on its own
  // and is taken in the next cycle, which is the cycle of low pkt_ready. A
  // credit returned by a slice can be spent in the cycle in which it arrives,
  // which keeps the credit loop at four cycles.
  logic [3:0]        credit_q [SLICES];
  logic [SLICES-1:0] has_credit;
  logic [SLICES-1:0] spend;
  logic [2:0]        target;
  logic              send;
  logic              step;
  logic              consume;
  logic              abort;

  assign target  = start ? head_slice : message_slice_q;
  assign send    = reopen ? message_sent_q : ((start & head_enabled) | (follow & message_sent_q));
  assign step    = head_valid & (!send | has_credit[target]);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = (credit_q[s] != 4'd0) | beat_credit[s];
      spend[s]      = step & send & (target == 3'(s));
    end
  end
  assign consume = step & !reopen;
  assign abort   = reopen | early_last | overlong;

  // SKID CONTROL
  logic hold_valid_next;

  assign hold_valid_next = head_valid & !consume & (ready_q | hold_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      hold_valid_q <= 1'b0;
      port_fresh_q <= 1'b0;
    end else begin
      ready_q      <= run & !hold_valid_next;
      hold_valid_q <= hold_valid_next;
      if (ready_q) begin
        port_fresh_q <= 1'b1;
      end else if (consume & !hold_valid_q) begin
        port_fresh_q <= 1'b0;
      end
    end
  end

  assign pkt_ready = ready_q;

  // MESSAGE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open_q  <= 1'b0;
      message_sent_q  <= 1'b0;
      message_slice_q <= 3'd0;
      message_local_q <= 4'd0;
      message_left_q  <= 10'd0;
    end else if (step) begin
      if (reopen) begin
        message_open_q <= 1'b0;
      end else if (start) begin
        message_open_q  <= !closes;
        message_sent_q  <= head_enabled;
        message_slice_q <= head_slice;
        message_local_q <= head_local[3:0];
        message_left_q  <= start_left;
      end else if (follow) begin
        message_open_q <= !closes;
        message_left_q <= message_left_q - 10'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
      stray_event   <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      dropped_event <= step & start & !head_enabled;
      stray_event   <= step & stray;
      framing_event <= step & (reopen | ((start | follow) & (early_last | overlong)));
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= 4'(BEAT_CREDITS);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= credit_q[s] - {3'd0, spend[s]} + {3'd0, beat_credit[s]};
      end
    end
  end

  // DISPATCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= spend;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      beat_data[r]   <= head_data;
      beat_queue[r]  <= start ? head_local[3:0] : message_local_q;
      beat_length[r] <= head_length;
      beat_first[r]  <= start;
      beat_last[r]   <= reopen | closes;
      beat_abort[r]  <= abort;
    end
  end

endmodule
