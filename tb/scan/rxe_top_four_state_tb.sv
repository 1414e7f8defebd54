`timescale 1ns / 1ps

module rxe_top_four_state_tb;

  localparam int CONTROLS = 9;
  localparam int CYCLES = 400;         // core cycles checked after reset

  // CLOCKS
  logic core_clk = 0;
  logic cfg_clk = 0;
  real cfg_offset = 1.37;              // keeps cfg_clk edges off the core_clk grid

  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #(cfg_offset);
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // DESIGN
  // Inputs sit at idle values from time 0. The host holds both AXI readies
  // low, so an unknown valid cannot be cleared by a handshake.
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic pkt_ready;
  logic fill_ready;
  logic fill_free_valid;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_wlast;
  logic axi_bready;
  logic reg_ack;
  logic reg_error;

  rxe_top u_top (
    .pkt_valid       (1'b0),
    .pkt_ready       (pkt_ready),
    .pkt_data        ('0),
    .pkt_queue       ('0),
    .pkt_length      ('0),
    .pkt_first       (1'b0),
    .pkt_last        (1'b0),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_data       ('0),
    .fill_queue      ('0),
    .fill_last       (1'b0),
    .fill_free_valid (fill_free_valid),
    .fill_free_queue (),
    .fill_free_count (),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b0),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_awcache     (),
    .axi_awprot      (),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bid         ('0),
    .axi_bresp       ('0),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_rdata       (),
    .reg_error       (reg_error),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {
    reg_error, reg_ack, axi_bready, axi_wlast, axi_wvalid, axi_awvalid, fill_free_valid, fill_ready, pkt_ready
  };
  string names [CONTROLS] = '{
    "pkt_ready", "fill_ready", "fill_free_valid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
    "reg_ack", "reg_error"
  };

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  logic first_value [CONTROLS];

  // WAVES
  // Only for the trace of an unknown output. A gate netlist needs its top
  // level alone (depth 1), the RTL every level (depth 0).
  initial begin
    string path;
    int depth;
    if ($value$plusargs("vcd=%s", path)) begin
      if (!$value$plusargs("vcd_depth=%d", depth)) depth = 0;
      $dumpfile(path);
      $dumpvars(depth, u_top);
    end
  end

  // RESET
  // Both resets are held for six cfg_clk cycles (30 core_clk cycles) and
  // released between the edges of either clock.
  initial begin
    #30.2;
    core_rst_n = 1;
    #0.9;
    cfg_rst_n = 1;
  end

  // CHECK
  // Every output is sampled on the falling edge of core_clk, when no
  // register of either clock switches.
  initial begin
    int failed;
    $timeformat(-12, 0, "", 0);
    wait (core_rst_n && cfg_rst_n);
    foreach (first_unknown[k]) first_unknown[k] = -1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(control[k])) begin
          if (unknown[k] == 0) begin
            first_unknown[k] = cycle;
            first_value[k] = control[k];
            $display("four_state: %s is %b at %0t ps, core cycle %0d after reset", names[k], control[k], $realtime, cycle);
          end
          unknown[k]++;
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] == 0) begin
        $display("four_state: %s known for %0d cycles, ends at %b", names[k], CYCLES, control[k]);
      end else begin
        failed++;
        $display("four_state: FAIL %s %b in %0d of %0d cycles, first in cycle %0d", names[k], first_value[k],
                 unknown[k], CYCLES, first_unknown[k]);
      end
    end
    if (failed) begin
      $error("four_state: FAIL %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("four_state: PASS %0d control outputs known for %0d core cycles after reset", CONTROLS, CYCLES);
    end
    $finish;
  end

endmodule
