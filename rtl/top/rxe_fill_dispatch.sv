// Scatter fill port, entry dispatch to the slices and the freed-slot report.
module rxe_fill_dispatch
  import rxe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       run,
  input  logic                       scan_en,

  // FILL PORT
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [127:0]               fill_data,
  input  logic [7:0]                 fill_queue,
  input  logic                       fill_last,
  output logic                       fill_free_valid,
  output logic [7:0]                 fill_free_queue,
  output logic [5:0]                 fill_free_count,

  // SLICE ENTRIES, ONE REGISTER PER ROW
  output logic [SLICES-1:0]          entry_valid,
  output logic [SLICES/2-1:0][127:0] entry_data,
  output logic [SLICES/2-1:0][3:0]   entry_queue,
  output logic [SLICES/2-1:0]        entry_last,
  input  logic [SLICES-1:0]          entry_credit,

  // FREED SLOTS
  output logic [SLICES-1:0]          free_grant,
  input  logic [SLICES-1:0]          free_valid,
  input  logic [SLICES-1:0][3:0]     free_queue,
  input  logic [SLICES-1:0][5:0]     free_count
);

  localparam int ROWS = SLICES / 2;

  // PORT REGISTER AND HOLD REGISTER
  // Same scheme as the packet port: both load only while fill_ready is high.
  logic         ready_q;
  logic         port_clk;
  logic         port_valid_q;
  logic [127:0] port_data_q;
  logic [7:0]   port_queue_q;
  logic         port_last_q;
  logic         port_fresh_q;
  logic         hold_valid_q;
  logic [127:0] hold_data_q;
  logic [7:0]   hold_queue_q;
  logic         hold_last_q;

  rxe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready_q | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid_q <= fill_valid;
    port_data_q  <= fill_data;
    port_queue_q <= fill_queue;
    port_last_q  <= fill_last;
    hold_data_q  <= port_data_q;
    hold_queue_q <= port_queue_q;
    hold_last_q  <= port_last_q;
  end

  // HEAD ENTRY
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_queue;
  logic         head_last;

  assign head_valid = hold_valid_q | (port_fresh_q & port_valid_q);
  assign head_data  = hold_valid_q ? hold_data_q : port_data_q;
  assign head_queue = hold_valid_q ? hold_queue_q : port_queue_q;
  assign head_last  = hold_valid_q ? hold_last_q : port_last_q;

  // DISPATCH DECISION
  // Entries for an absent queue are taken and dropped here.
  logic [3:0]        credit_q [SLICES];
  logic [SLICES-1:0] credit_return_q;
  logic [SLICES-1:0] has_credit;
  logic [SLICES-1:0] spend;
  logic [2:0]        target;
  logic              send;
  logic              consume;
  logic              hold_valid_next;

  assign target          = head_queue[2:0];
  assign send            = head_queue[7:3] < 5'(QUEUES_PER_SLICE);
  assign consume         = head_valid & (!send | has_credit[target]);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = credit_q[s] != 4'd0;
      spend[s]      = consume & send & (target == 3'(s));
    end
  end

  assign hold_valid_next = head_valid & !consume & (ready_q | hold_valid_q);

  // SKID CONTROL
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

  assign fill_ready = ready_q;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= 4'(ENTRY_CREDITS);
      end
    end else begin
      credit_return_q <= entry_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= credit_q[s] - {3'd0, spend[s]} + {3'd0, credit_return_q[s]};
      end
    end
  end

  // DISPATCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= spend;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      entry_data[r]  <= head_data;
      entry_queue[r] <= head_queue[6:3];
      entry_last[r]  <= head_last;
    end
  end

  // FREED-SLOT GRANT
  // The grant visits one slice a cycle, and the answer arrives one cycle
  // after the grant, so the answering slice is the grant delayed once.
  logic [2:0]        grant_turn_q;
  logic [SLICES-1:0] answer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_turn_q <= 3'd0;
      free_grant   <= '0;
      answer_q     <= '0;
    end else begin
      grant_turn_q <= grant_turn_q + 3'd1;
      for (int s = 0; s < SLICES; s++) begin
        free_grant[s] <= run & (grant_turn_q == 3'(s));
      end
      answer_q <= free_grant;
    end
  end

  // FREED-SLOT REPORT
  logic       report_valid;
  logic [2:0] report_slice;
  logic [3:0] report_queue;
  logic [5:0] report_count;

  always_comb begin
    report_valid = 1'b0;
    report_slice = 3'd0;
    report_queue = 4'd0;
    report_count = 6'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (answer_q[s] & free_valid[s]) begin
        report_valid = 1'b1;
        report_slice = 3'(s);
        report_queue = free_queue[s];
        report_count = free_count[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_free_valid <= 1'b0;
      fill_free_queue <= 8'd0;
      fill_free_count <= 6'd0;
    end else begin
      fill_free_valid <= run & report_valid;
      fill_free_queue <= {1'b0, report_queue, report_slice};
      fill_free_count <= report_count;
    end
  end

endmodule
