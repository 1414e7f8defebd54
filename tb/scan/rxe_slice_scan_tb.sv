`timescale 1ns / 1ps

module rxe_slice_scan_tb;

  // SHIFT CLOCK
  logic core_clk = 0;
  always #5 core_clk = ~core_clk;

  // DESIGN
  // Every functional input is held at 0. Reset is left released, because
  // scan_en selects the scan input of every flop whatever the reset does.
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic finished;

  rxe_slice u_slice (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .slice_id         (3'd0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .beat_valid       (1'b0),
    .beat_data        ('0),
    .beat_queue       ('0),
    .beat_length      ('0),
    .beat_first       (1'b0),
    .beat_last        (1'b0),
    .beat_abort       (1'b0),
    .beat_credit      (),
    .entry_valid      (1'b0),
    .entry_data       ('0),
    .entry_queue      ('0),
    .entry_last       (1'b0),
    .entry_credit     (),
    .free_grant       (1'b0),
    .free_valid       (),
    .free_queue       (),
    .free_count       (),
    .resp_valid       (1'b0),
    .resp_queue       ('0),
    .resp_error       (1'b0),
    .wr_request       (),
    .wr_request_beats (),
    .wr_pull          (1'b0),
    .wr_valid         (),
    .wr_start         (),
    .wr_id            (),
    .wr_addr          (),
    .wr_len           (),
    .wr_data          (),
    .wr_byte_first    (),
    .wr_byte_last     (),
    .wr_byte_none     (),
    .wr_last          (),
    .rbus_valid       (1'b0),
    .rbus_write       (1'b0),
    .rbus_addr        ('0),
    .rbus_wdata       ('0),
    .rbus_ack         (),
    .rbus_rdata       (),
    .rbus_error       ()
  );

  scan_shift #(.CHAINS(4)) u_shift (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .finished (finished)
  );

  initial begin
    wait (finished);
    $finish;
  end

endmodule
