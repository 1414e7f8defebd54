`timescale 1ns / 1ps

module rxe_top_scan_tb;

  // SHIFT CLOCKS
  // Both clocks run at the shift rate and in phase, each shifting its own
  // chains.
  logic core_clk = 0;
  logic cfg_clk = 0;
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // DESIGN
  // Every functional input is held at its idle value and both resets are
  // released. With test_mode high the resets come straight from the pins.
  logic [36:0] scan_in;
  logic [36:0] scan_out;
  logic finished;

  rxe_top u_top (
    .pkt_valid       (1'b0),
    .pkt_ready       (),
    .pkt_data        ('0),
    .pkt_queue       ('0),
    .pkt_length      ('0),
    .pkt_first       (1'b0),
    .pkt_last        (1'b0),
    .fill_valid      (1'b0),
    .fill_ready      (),
    .fill_data       ('0),
    .fill_queue      ('0),
    .fill_last       (1'b0),
    .fill_free_valid (),
    .fill_free_queue (),
    .fill_free_count (),
    .axi_awvalid     (),
    .axi_awready     (1'b0),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_awcache     (),
    .axi_awprot      (),
    .axi_wvalid      (),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (1'b0),
    .axi_bready      (),
    .axi_bid         ('0),
    .axi_bresp       ('0),
    .reg_req         (1'b0),
    .reg_ack         (),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_rdata       (),
    .reg_error       (),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift #(.CHAINS(37)) u_shift (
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
