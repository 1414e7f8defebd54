// Reset synchronizer that samples an asynchronous active-low reset with the running clock.
module rxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Both stages are plain flops because the kit has no scan flop with an
  // asynchronous reset, so assertion also waits two edges of the clock.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  // Scan test drives the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
