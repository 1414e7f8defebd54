// Single-port 256 x 64 SRAM macro wrapper. The macro's clock is gated by its
// chip enable, so that an idle macro draws no clock power; the chip enable
// still qualifies every access at ce_in. The gate is open in scan shift,
// as the register banks' gates are, so the macro sees the clock there as
// it did before the gate was added.
module rxe_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  rxe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
