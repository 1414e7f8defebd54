// Register field loaded through its own clock gate, cleared by reset.
module rxe_slice_field #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic field_clk;

  rxe_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | rst),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
