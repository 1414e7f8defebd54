// AXI write response port and routing of each response to its slice.
module rxe_response_route
  import rxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,

  // AXI WRITE RESPONSE
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [6:0]               axi_bid,
  input  logic [1:0]               axi_bresp,

  // SLICE RESPONSES
  output logic [SLICES-1:0]        resp_valid,
  output logic [SLICES/2-1:0][3:0] resp_queue,
  output logic [SLICES/2-1:0]      resp_error
);

  localparam int ROWS = SLICES / 2;

  // PORT REGISTER
  logic       port_valid_q;
  logic [6:0] port_id_q;
  logic [1:0] port_resp_q;
  logic       taken_q;                         // bready during the sampled cycle

  always_ff @(posedge clk) begin
    port_valid_q <= axi_bvalid;
    port_id_q    <= axi_bid;
    port_resp_q  <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      taken_q    <= 1'b0;
    end else begin
      axi_bready <= run;
      taken_q    <= axi_bready;
    end
  end

  // ROUTING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        resp_valid[s] <= taken_q & port_valid_q & (port_id_q[6:4] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      resp_queue[r] <= port_id_q[3:0];
      resp_error[r] <= port_resp_q != 2'b00;
    end
  end

endmodule
