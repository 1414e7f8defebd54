// Top of the RXE receive engine, with the shared dispatcher, merger and register port over eight slices.
module rxe_top
  import rxe_pkg::*;
(
  // PACKET INGRESS
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [511:0] pkt_data,
  input  logic [7:0]   pkt_queue,
  input  logic [15:0]  pkt_length,
  input  logic         pkt_first,
  input  logic         pkt_last,

  // SCATTER FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [7:0]   fill_queue,
  input  logic         fill_last,
  output logic         fill_free_valid,
  output logic [7:0]   fill_free_queue,
  output logic [5:0]   fill_free_count,

  // AXI WRITE ADDRESS
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [6:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // AXI WRITE DATA
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI WRITE RESPONSE
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // 32 to 36 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROWS = SLICES / 2;

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;
  logic [ROWS-1:0] slice_rst_n_q;               // one register per row of slices
  logic [1:0] run_q;

  rxe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rxe_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // The slices leave reset one edge after the top, and the ports open one
  // edge after that. Each row of the spine has its own reset register, which
  // keeps the reset fanout within a row.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      slice_rst_n_q[r] <= core_reset_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      run_q <= 2'b00;
    end else begin
      run_q <= {run_q[0], 1'b1};
    end
  end

  // SLICE SIGNALS
  logic [SLICES-1:0]            beat_valid;
  logic [ROWS-1:0][511:0]       beat_data;
  logic [ROWS-1:0][3:0]         beat_queue;
  logic [ROWS-1:0][15:0]        beat_length;
  logic [ROWS-1:0]              beat_first;
  logic [ROWS-1:0]              beat_last;
  logic [ROWS-1:0]              beat_abort;
  logic [SLICES-1:0]            beat_credit;
  logic [SLICES-1:0]            entry_valid;
  logic [ROWS-1:0][127:0]       entry_data;
  logic [ROWS-1:0][3:0]         entry_queue;
  logic [ROWS-1:0]              entry_last;
  logic [SLICES-1:0]            entry_credit;
  logic [SLICES-1:0]            free_grant;
  logic [SLICES-1:0]            free_valid;
  logic [SLICES-1:0][3:0]       free_queue;
  logic [SLICES-1:0][5:0]       free_count;
  logic [SLICES-1:0]            resp_valid;
  logic [ROWS-1:0][3:0]         resp_queue;
  logic [ROWS-1:0]              resp_error;
  logic [SLICES-1:0]            wr_request;
  logic [SLICES-1:0][3:0]       wr_request_beats;
  logic [SLICES-1:0]            wr_more;
  logic [SLICES-1:0][3:0]       wr_more_beats;
  logic [SLICES-1:0]            wr_pull;
  logic [SLICES-1:0]            wr_valid;
  logic [SLICES-1:0]            wr_start;
  logic [SLICES-1:0][6:0]       wr_id;
  logic [SLICES-1:0][63:0]      wr_addr;
  logic [SLICES-1:0][2:0]       wr_len;
  logic [SLICES-1:0][511:0]     wr_data;
  logic [SLICES-1:0][5:0]       wr_byte_first;
  logic [SLICES-1:0][5:0]       wr_byte_last;
  logic [SLICES-1:0]            wr_byte_none;
  logic [SLICES-1:0]            wr_last;
  logic [SLICES-1:0]            rbus_valid;
  logic [SLICES-1:0]            rbus_ack;
  logic [SLICES-1:0][31:0]      rbus_rdata;
  logic [SLICES-1:0]            rbus_error;

  // PACKET DISPATCH
  logic [63:0] queue_enable;
  logic [3:0]  write_cache;
  logic [2:0]  write_prot;
  logic        dropped_event;
  logic        stray_event;
  logic        framing_event;

  rxe_packet_dispatch u_packet_dispatch (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .run           (run_q[1]),
    .scan_en       (scan_en),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_queue     (pkt_queue),
    .pkt_length    (pkt_length),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .queue_enable  (queue_enable),
    .dropped_event (dropped_event),
    .stray_event   (stray_event),
    .framing_event (framing_event),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_queue    (beat_queue),
    .beat_length   (beat_length),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_abort    (beat_abort),
    .beat_credit   (beat_credit)
  );

  // FILL DISPATCH
  rxe_fill_dispatch u_fill_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .run             (run_q[1]),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_queue      (fill_queue),
    .fill_last       (fill_last),
    .fill_free_valid (fill_free_valid),
    .fill_free_queue (fill_free_queue),
    .fill_free_count (fill_free_count),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_queue     (entry_queue),
    .entry_last      (entry_last),
    .entry_credit    (entry_credit),
    .free_grant      (free_grant),
    .free_valid      (free_valid),
    .free_queue      (free_queue),
    .free_count      (free_count)
  );

  // MERGER
  logic [SLICES-1:0] capture;
  logic         drained;
  logic         chain_valid;
  logic         chain_start;
  logic [6:0]   chain_id;
  logic [63:0]  chain_addr;
  logic [2:0]   chain_len;
  logic [511:0] chain_data;
  logic [5:0]   chain_byte_first;
  logic [5:0]   chain_byte_last;
  logic         chain_byte_none;
  logic         chain_last;

  rxe_write_arbiter u_write_arbiter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .wr_request       (wr_request),
    .wr_request_beats (wr_request_beats),
    .wr_more          (wr_more),
    .wr_more_beats    (wr_more_beats),
    .wr_valid         (wr_valid),
    .drained          (drained),
    .wr_pull          (wr_pull),
    .capture          (capture)
  );

  rxe_merge_chain u_merge_chain (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .capture          (capture),
    .wr_valid         (wr_valid),
    .wr_start         (wr_start),
    .wr_id            (wr_id),
    .wr_addr          (wr_addr),
    .wr_len           (wr_len),
    .wr_data          (wr_data),
    .wr_byte_first    (wr_byte_first),
    .wr_byte_last     (wr_byte_last),
    .wr_byte_none     (wr_byte_none),
    .wr_last          (wr_last),
    .chain_valid      (chain_valid),
    .chain_start      (chain_start),
    .chain_id         (chain_id),
    .chain_addr       (chain_addr),
    .chain_len        (chain_len),
    .chain_data       (chain_data),
    .chain_byte_first (chain_byte_first),
    .chain_byte_last  (chain_byte_last),
    .chain_byte_none  (chain_byte_none),
    .chain_last       (chain_last)
  );

  // AXI WRITE
  rxe_axi_write u_axi_write (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .chain_valid      (chain_valid),
    .chain_start      (chain_start),
    .chain_id         (chain_id),
    .chain_addr       (chain_addr),
    .chain_len        (chain_len),
    .chain_data       (chain_data),
    .chain_byte_first (chain_byte_first),
    .chain_byte_last  (chain_byte_last),
    .chain_byte_none  (chain_byte_none),
    .chain_last       (chain_last),
    .drained          (drained),
    .write_cache      (write_cache),
    .write_prot       (write_prot),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast)
  );

  // WRITE RESPONSES
  rxe_response_route u_response_route (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .run        (run_q[1]),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bid    (axi_bid),
    .axi_bresp  (axi_bresp),
    .resp_valid (resp_valid),
    .resp_queue (resp_queue),
    .resp_error (resp_error)
  );

  // REGISTER PORT
  logic        top_valid;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        top_ack;
  logic [31:0] top_rdata;
  logic        top_error;

  rxe_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_reset_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .top_valid  (top_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .top_ack    (top_ack),
    .top_rdata  (top_rdata),
    .top_error  (top_error),
    .rbus_valid (rbus_valid),
    .rbus_ack   (rbus_ack),
    .rbus_rdata (rbus_rdata),
    .rbus_error (rbus_error)
  );

  rxe_top_regs u_top_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bus_valid     (top_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr[5:0]),
    .bus_wdata     (bus_wdata),
    .bus_ack       (top_ack),
    .bus_rdata     (top_rdata),
    .bus_error     (top_error),
    .queue_enable  (queue_enable),
    .write_cache   (write_cache),
    .write_prot    (write_prot),
    .dropped_event (dropped_event),
    .stray_event   (stray_event),
    .framing_event (framing_event)
  );

  // SLICES
  // Chain 4s + k of the scan ports is chain k of slice s.
  rxe_slice u_slice_0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[0]),
    .slice_id         (3'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .beat_valid       (beat_valid[0]),
    .beat_data        (beat_data[0]),
    .beat_queue       (beat_queue[0]),
    .beat_length      (beat_length[0]),
    .beat_first       (beat_first[0]),
    .beat_last        (beat_last[0]),
    .beat_abort       (beat_abort[0]),
    .beat_credit      (beat_credit[0]),
    .entry_valid      (entry_valid[0]),
    .entry_data       (entry_data[0]),
    .entry_queue      (entry_queue[0]),
    .entry_last       (entry_last[0]),
    .entry_credit     (entry_credit[0]),
    .free_grant       (free_grant[0]),
    .free_valid       (free_valid[0]),
    .free_queue       (free_queue[0]),
    .free_count       (free_count[0]),
    .resp_valid       (resp_valid[0]),
    .resp_queue       (resp_queue[0]),
    .resp_error       (resp_error[0]),
    .wr_request       (wr_request[0]),
    .wr_request_beats (wr_request_beats[0]),
    .wr_more          (wr_more[0]),
    .wr_more_beats    (wr_more_beats[0]),
    .wr_pull          (wr_pull[0]),
    .wr_valid         (wr_valid[0]),
    .wr_start         (wr_start[0]),
    .wr_id            (wr_id[0]),
    .wr_addr          (wr_addr[0]),
    .wr_len           (wr_len[0]),
    .wr_data          (wr_data[0]),
    .wr_byte_first    (wr_byte_first[0]),
    .wr_byte_last     (wr_byte_last[0]),
    .wr_byte_none     (wr_byte_none[0]),
    .wr_last          (wr_last[0]),
    .rbus_valid       (rbus_valid[0]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[0]),
    .rbus_rdata       (rbus_rdata[0]),
    .rbus_error       (rbus_error[0])
  );

  rxe_slice u_slice_1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[0]),
    .slice_id         (3'd1),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .beat_valid       (beat_valid[1]),
    .beat_data        (beat_data[0]),
    .beat_queue       (beat_queue[0]),
    .beat_length      (beat_length[0]),
    .beat_first       (beat_first[0]),
    .beat_last        (beat_last[0]),
    .beat_abort       (beat_abort[0]),
    .beat_credit      (beat_credit[1]),
    .entry_valid      (entry_valid[1]),
    .entry_data       (entry_data[0]),
    .entry_queue      (entry_queue[0]),
    .entry_last       (entry_last[0]),
    .entry_credit     (entry_credit[1]),
    .free_grant       (free_grant[1]),
    .free_valid       (free_valid[1]),
    .free_queue       (free_queue[1]),
    .free_count       (free_count[1]),
    .resp_valid       (resp_valid[1]),
    .resp_queue       (resp_queue[0]),
    .resp_error       (resp_error[0]),
    .wr_request       (wr_request[1]),
    .wr_request_beats (wr_request_beats[1]),
    .wr_more          (wr_more[1]),
    .wr_more_beats    (wr_more_beats[1]),
    .wr_pull          (wr_pull[1]),
    .wr_valid         (wr_valid[1]),
    .wr_start         (wr_start[1]),
    .wr_id            (wr_id[1]),
    .wr_addr          (wr_addr[1]),
    .wr_len           (wr_len[1]),
    .wr_data          (wr_data[1]),
    .wr_byte_first    (wr_byte_first[1]),
    .wr_byte_last     (wr_byte_last[1]),
    .wr_byte_none     (wr_byte_none[1]),
    .wr_last          (wr_last[1]),
    .rbus_valid       (rbus_valid[1]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[1]),
    .rbus_rdata       (rbus_rdata[1]),
    .rbus_error       (rbus_error[1])
  );

  rxe_slice u_slice_2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[1]),
    .slice_id         (3'd2),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .beat_valid       (beat_valid[2]),
    .beat_data        (beat_data[1]),
    .beat_queue       (beat_queue[1]),
    .beat_length      (beat_length[1]),
    .beat_first       (beat_first[1]),
    .beat_last        (beat_last[1]),
    .beat_abort       (beat_abort[1]),
    .beat_credit      (beat_credit[2]),
    .entry_valid      (entry_valid[2]),
    .entry_data       (entry_data[1]),
    .entry_queue      (entry_queue[1]),
    .entry_last       (entry_last[1]),
    .entry_credit     (entry_credit[2]),
    .free_grant       (free_grant[2]),
    .free_valid       (free_valid[2]),
    .free_queue       (free_queue[2]),
    .free_count       (free_count[2]),
    .resp_valid       (resp_valid[2]),
    .resp_queue       (resp_queue[1]),
    .resp_error       (resp_error[1]),
    .wr_request       (wr_request[2]),
    .wr_request_beats (wr_request_beats[2]),
    .wr_more          (wr_more[2]),
    .wr_more_beats    (wr_more_beats[2]),
    .wr_pull          (wr_pull[2]),
    .wr_valid         (wr_valid[2]),
    .wr_start         (wr_start[2]),
    .wr_id            (wr_id[2]),
    .wr_addr          (wr_addr[2]),
    .wr_len           (wr_len[2]),
    .wr_data          (wr_data[2]),
    .wr_byte_first    (wr_byte_first[2]),
    .wr_byte_last     (wr_byte_last[2]),
    .wr_byte_none     (wr_byte_none[2]),
    .wr_last          (wr_last[2]),
    .rbus_valid       (rbus_valid[2]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[2]),
    .rbus_rdata       (rbus_rdata[2]),
    .rbus_error       (rbus_error[2])
  );

  rxe_slice u_slice_3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[1]),
    .slice_id         (3'd3),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .beat_valid       (beat_valid[3]),
    .beat_data        (beat_data[1]),
    .beat_queue       (beat_queue[1]),
    .beat_length      (beat_length[1]),
    .beat_first       (beat_first[1]),
    .beat_last        (beat_last[1]),
    .beat_abort       (beat_abort[1]),
    .beat_credit      (beat_credit[3]),
    .entry_valid      (entry_valid[3]),
    .entry_data       (entry_data[1]),
    .entry_queue      (entry_queue[1]),
    .entry_last       (entry_last[1]),
    .entry_credit     (entry_credit[3]),
    .free_grant       (free_grant[3]),
    .free_valid       (free_valid[3]),
    .free_queue       (free_queue[3]),
    .free_count       (free_count[3]),
    .resp_valid       (resp_valid[3]),
    .resp_queue       (resp_queue[1]),
    .resp_error       (resp_error[1]),
    .wr_request       (wr_request[3]),
    .wr_request_beats (wr_request_beats[3]),
    .wr_more          (wr_more[3]),
    .wr_more_beats    (wr_more_beats[3]),
    .wr_pull          (wr_pull[3]),
    .wr_valid         (wr_valid[3]),
    .wr_start         (wr_start[3]),
    .wr_id            (wr_id[3]),
    .wr_addr          (wr_addr[3]),
    .wr_len           (wr_len[3]),
    .wr_data          (wr_data[3]),
    .wr_byte_first    (wr_byte_first[3]),
    .wr_byte_last     (wr_byte_last[3]),
    .wr_byte_none     (wr_byte_none[3]),
    .wr_last          (wr_last[3]),
    .rbus_valid       (rbus_valid[3]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[3]),
    .rbus_rdata       (rbus_rdata[3]),
    .rbus_error       (rbus_error[3])
  );

  rxe_slice u_slice_4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[2]),
    .slice_id         (3'd4),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .beat_valid       (beat_valid[4]),
    .beat_data        (beat_data[2]),
    .beat_queue       (beat_queue[2]),
    .beat_length      (beat_length[2]),
    .beat_first       (beat_first[2]),
    .beat_last        (beat_last[2]),
    .beat_abort       (beat_abort[2]),
    .beat_credit      (beat_credit[4]),
    .entry_valid      (entry_valid[4]),
    .entry_data       (entry_data[2]),
    .entry_queue      (entry_queue[2]),
    .entry_last       (entry_last[2]),
    .entry_credit     (entry_credit[4]),
    .free_grant       (free_grant[4]),
    .free_valid       (free_valid[4]),
    .free_queue       (free_queue[4]),
    .free_count       (free_count[4]),
    .resp_valid       (resp_valid[4]),
    .resp_queue       (resp_queue[2]),
    .resp_error       (resp_error[2]),
    .wr_request       (wr_request[4]),
    .wr_request_beats (wr_request_beats[4]),
    .wr_more          (wr_more[4]),
    .wr_more_beats    (wr_more_beats[4]),
    .wr_pull          (wr_pull[4]),
    .wr_valid         (wr_valid[4]),
    .wr_start         (wr_start[4]),
    .wr_id            (wr_id[4]),
    .wr_addr          (wr_addr[4]),
    .wr_len           (wr_len[4]),
    .wr_data          (wr_data[4]),
    .wr_byte_first    (wr_byte_first[4]),
    .wr_byte_last     (wr_byte_last[4]),
    .wr_byte_none     (wr_byte_none[4]),
    .wr_last          (wr_last[4]),
    .rbus_valid       (rbus_valid[4]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[4]),
    .rbus_rdata       (rbus_rdata[4]),
    .rbus_error       (rbus_error[4])
  );

  rxe_slice u_slice_5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[2]),
    .slice_id         (3'd5),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .beat_valid       (beat_valid[5]),
    .beat_data        (beat_data[2]),
    .beat_queue       (beat_queue[2]),
    .beat_length      (beat_length[2]),
    .beat_first       (beat_first[2]),
    .beat_last        (beat_last[2]),
    .beat_abort       (beat_abort[2]),
    .beat_credit      (beat_credit[5]),
    .entry_valid      (entry_valid[5]),
    .entry_data       (entry_data[2]),
    .entry_queue      (entry_queue[2]),
    .entry_last       (entry_last[2]),
    .entry_credit     (entry_credit[5]),
    .free_grant       (free_grant[5]),
    .free_valid       (free_valid[5]),
    .free_queue       (free_queue[5]),
    .free_count       (free_count[5]),
    .resp_valid       (resp_valid[5]),
    .resp_queue       (resp_queue[2]),
    .resp_error       (resp_error[2]),
    .wr_request       (wr_request[5]),
    .wr_request_beats (wr_request_beats[5]),
    .wr_more          (wr_more[5]),
    .wr_more_beats    (wr_more_beats[5]),
    .wr_pull          (wr_pull[5]),
    .wr_valid         (wr_valid[5]),
    .wr_start         (wr_start[5]),
    .wr_id            (wr_id[5]),
    .wr_addr          (wr_addr[5]),
    .wr_len           (wr_len[5]),
    .wr_data          (wr_data[5]),
    .wr_byte_first    (wr_byte_first[5]),
    .wr_byte_last     (wr_byte_last[5]),
    .wr_byte_none     (wr_byte_none[5]),
    .wr_last          (wr_last[5]),
    .rbus_valid       (rbus_valid[5]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[5]),
    .rbus_rdata       (rbus_rdata[5]),
    .rbus_error       (rbus_error[5])
  );

  rxe_slice u_slice_6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[3]),
    .slice_id         (3'd6),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .beat_valid       (beat_valid[6]),
    .beat_data        (beat_data[3]),
    .beat_queue       (beat_queue[3]),
    .beat_length      (beat_length[3]),
    .beat_first       (beat_first[3]),
    .beat_last        (beat_last[3]),
    .beat_abort       (beat_abort[3]),
    .beat_credit      (beat_credit[6]),
    .entry_valid      (entry_valid[6]),
    .entry_data       (entry_data[3]),
    .entry_queue      (entry_queue[3]),
    .entry_last       (entry_last[3]),
    .entry_credit     (entry_credit[6]),
    .free_grant       (free_grant[6]),
    .free_valid       (free_valid[6]),
    .free_queue       (free_queue[6]),
    .free_count       (free_count[6]),
    .resp_valid       (resp_valid[6]),
    .resp_queue       (resp_queue[3]),
    .resp_error       (resp_error[3]),
    .wr_request       (wr_request[6]),
    .wr_request_beats (wr_request_beats[6]),
    .wr_more          (wr_more[6]),
    .wr_more_beats    (wr_more_beats[6]),
    .wr_pull          (wr_pull[6]),
    .wr_valid         (wr_valid[6]),
    .wr_start         (wr_start[6]),
    .wr_id            (wr_id[6]),
    .wr_addr          (wr_addr[6]),
    .wr_len           (wr_len[6]),
    .wr_data          (wr_data[6]),
    .wr_byte_first    (wr_byte_first[6]),
    .wr_byte_last     (wr_byte_last[6]),
    .wr_byte_none     (wr_byte_none[6]),
    .wr_last          (wr_last[6]),
    .rbus_valid       (rbus_valid[6]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[6]),
    .rbus_rdata       (rbus_rdata[6]),
    .rbus_error       (rbus_error[6])
  );

  rxe_slice u_slice_7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n_q[3]),
    .slice_id         (3'd7),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .beat_valid       (beat_valid[7]),
    .beat_data        (beat_data[3]),
    .beat_queue       (beat_queue[3]),
    .beat_length      (beat_length[3]),
    .beat_first       (beat_first[3]),
    .beat_last        (beat_last[3]),
    .beat_abort       (beat_abort[3]),
    .beat_credit      (beat_credit[7]),
    .entry_valid      (entry_valid[7]),
    .entry_data       (entry_data[3]),
    .entry_queue      (entry_queue[3]),
    .entry_last       (entry_last[3]),
    .entry_credit     (entry_credit[7]),
    .free_grant       (free_grant[7]),
    .free_valid       (free_valid[7]),
    .free_queue       (free_queue[7]),
    .free_count       (free_count[7]),
    .resp_valid       (resp_valid[7]),
    .resp_queue       (resp_queue[3]),
    .resp_error       (resp_error[3]),
    .wr_request       (wr_request[7]),
    .wr_request_beats (wr_request_beats[7]),
    .wr_more          (wr_more[7]),
    .wr_more_beats    (wr_more_beats[7]),
    .wr_pull          (wr_pull[7]),
    .wr_valid         (wr_valid[7]),
    .wr_start         (wr_start[7]),
    .wr_id            (wr_id[7]),
    .wr_addr          (wr_addr[7]),
    .wr_len           (wr_len[7]),
    .wr_data          (wr_data[7]),
    .wr_byte_first    (wr_byte_first[7]),
    .wr_byte_last     (wr_byte_last[7]),
    .wr_byte_none     (wr_byte_none[7]),
    .wr_last          (wr_last[7]),
    .rbus_valid       (rbus_valid[7]),
    .rbus_write       (bus_write),
    .rbus_addr        (bus_addr),
    .rbus_wdata       (bus_wdata),
    .rbus_ack         (rbus_ack[7]),
    .rbus_rdata       (rbus_rdata[7]),
    .rbus_error       (rbus_error[7])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 35 (core_clk) and 36 (cfg_clk) are stitched after placement.
  assign scan_out[36:32] = 5'd0;

endmodule
