// Arbiter that pulls write beats from the slices in burst order.
module rxe_write_arbiter
  import rxe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLICES-1:0]      wr_request,
  input  logic [SLICES-1:0][3:0] wr_request_beats,
  input  logic [SLICES-1:0]      wr_more,
  input  logic [SLICES-1:0][3:0] wr_more_beats,
  input  logic [SLICES-1:0]      wr_valid,
  input  logic                   drained,           // a beat entered the AXI output register
  output logic [SLICES-1:0]      wr_pull,
  output logic [SLICES-1:0]      capture            // row register takes the slice's beat at the next edge
);

  // The room covers beats in flight and beats waiting in the output queue. A
  // beat returns its room at the edge at which it enters the output register,
  // five edges after its pull, so five beats keep one pull a cycle going.
  localparam logic [2:0] ROOM = 3'd5;

  // STATE
  // The owner is the write whose beats the merge chain is carrying. The next
  // write may have its first beat pulled early, but that beat stays in its
  // slice's register until the owner's last beat is known to be valid.
  logic [SLICES-1:0] owner_q;                  // one-hot, zero when idle
  logic [3:0]        owner_left_q;             // beats not yet pulled
  logic [SLICES-1:0] next_q;                   // one-hot, zero when none
  logic [3:0]        next_left_q;
  logic [2:0]        room_q;
  logic [2:0]        last_pick_q;
  logic [SLICES-1:0] start_q;                  // the pull in flight starts a write

  // ANSWERS
  // Only the owner is ever captured, so an empty answer is always the owner's.
  logic empty;
  logic owner_pulled;
  logic owner_busy;
  logic promote;

  assign empty        = |(capture & ~wr_valid);
  assign owner_pulled = |(owner_q & wr_pull);
  assign owner_busy   = (|owner_q) & ((owner_left_q != 4'd0) | empty | owner_pulled);
  assign promote      = !owner_busy & (|next_q);

  // CURRENT WRITE AFTER THIS CYCLE
  logic [SLICES-1:0] current;
  logic [3:0]        current_left;
  logic              current_open;
  logic              has_room;
  logic              pull_current;
  logic              want_new;

  assign current      = owner_busy ? owner_q : next_q;
  assign current_left = owner_busy ? owner_left_q + 4'(empty) : next_left_q;
  assign current_open = owner_busy | promote;
  assign has_room     = (room_q != 3'd0) | drained;
  assign pull_current = has_room & current_open & (current_left != 4'd0);
  assign want_new     = has_room & (!current_open | ((current_left == 4'd0) & (promote | !(|next_q))));

  // OFFERS
  // A slice's request does not yet reflect a pull that starts a write, so in
  // that cycle the write behind it, offered on wr_more, stands in for it. A
  // request seen while a slice's write is pulled is for its next write, which
  // may follow with no gap.
  logic [SLICES-1:0]      offer;
  logic [SLICES-1:0][3:0] offer_beats;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (wr_pull[s] & start_q[s]) begin
        offer[s]       = wr_more[s];
        offer_beats[s] = wr_more_beats[s];
      end else begin
        offer[s]       = wr_request[s];
        offer_beats[s] = wr_request_beats[s];
      end
    end
  end

  // ROUND ROBIN
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] pick;
  logic [2:0]        pick_index;
  logic [3:0]        pick_beats;
  logic              pull_new;
  logic              extend;

  assign eligible = offer & ~next_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      upper[s] = eligible[s] & (3'(s) > last_pick_q);
    end
  end

  assign pick = (|upper) ? (upper & (~upper + 1'b1)) : (eligible & (~eligible + 1'b1));

  always_comb begin
    pick_index = 3'd0;
    pick_beats = 4'd0;
    for (int s = 0; s < SLICES; s++) begin
      pick_index = pick_index | (pick[s] ? 3'(s) : 3'd0);
      pick_beats = pick_beats | (pick[s] ? offer_beats[s] : 4'd0);
    end
  end

  assign pull_new = want_new & (|eligible);
  assign extend   = pull_new & current_open & (pick == current);

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q      <= '0;
      owner_left_q <= 4'd0;
      next_q       <= '0;
      next_left_q  <= 4'd0;
      room_q       <= ROOM;
      last_pick_q  <= 3'd0;
      wr_pull      <= '0;
      start_q      <= '0;
      capture      <= '0;
    end else begin
      if (pull_new & !current_open) begin
        owner_q      <= pick;
        owner_left_q <= pick_beats - 4'd1;
      end else if (extend) begin
        owner_q      <= current;
        owner_left_q <= pick_beats - 4'd1;
      end else begin
        owner_q      <= current_open ? current : '0;
        owner_left_q <= current_left - 4'(pull_current);
      end

      if (pull_new & current_open & !extend) begin
        next_q      <= pick;
        next_left_q <= pick_beats - 4'd1;
      end else if (promote) begin
        next_q      <= '0;
        next_left_q <= 4'd0;
      end

      if (pull_new) begin
        last_pick_q <= pick_index;
      end

      room_q  <= room_q - 3'(pull_current | pull_new) + 3'(empty) + 3'(drained);
      wr_pull <= pull_current ? current : (pull_new ? pick : '0);
      start_q <= pull_new ? pick : '0;
      capture <= (owner_q & wr_pull) | (promote ? next_q : '0);
    end
  end

endmodule
