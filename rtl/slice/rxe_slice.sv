// One hardened slice of the receive engine, serving its share of the queues.
module rxe_slice
  import rxe_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [2:0]    slice_id,

  // SCAN
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  // PACKET BEATS
  input  logic          beat_valid,
  input  logic [511:0]  beat_data,
  input  logic [3:0]    beat_queue,
  input  logic [15:0]   beat_length,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic          beat_abort,
  output logic          beat_credit,

  // SCATTER ENTRIES
  input  logic          entry_valid,
  input  logic [127:0]  entry_data,
  input  logic [3:0]    entry_queue,
  input  logic          entry_last,
  output logic          entry_credit,

  // FREED SLOTS
  input  logic          free_grant,
  output logic          free_valid,
  output logic [3:0]    free_queue,
  output logic [5:0]    free_count,

  // WRITE RESPONSES
  input  logic          resp_valid,
  input  logic [3:0]    resp_queue,
  input  logic          resp_error,

  // WRITE REQUESTS
  output logic          wr_request,
  output logic [3:0]    wr_request_beats,
  output logic          wr_more,
  output logic [3:0]    wr_more_beats,
  input  logic          wr_pull,
  output logic          wr_valid,
  output logic          wr_start,
  output logic [6:0]    wr_id,
  output logic [63:0]   wr_addr,
  output logic [2:0]    wr_len,
  output logic [511:0]  wr_data,
  output logic [5:0]    wr_byte_first,
  output logic [5:0]    wr_byte_last,
  output logic          wr_byte_none,
  output logic          wr_last,

  // REGISTER BUS
  input  logic          rbus_valid,
  input  logic          rbus_write,
  input  logic [9:0]    rbus_addr,
  input  logic [31:0]   rbus_wdata,
  output logic          rbus_ack,
  output logic [31:0]   rbus_rdata,
  output logic          rbus_error
);

  localparam int Q = QUEUES_PER_SLICE;
  localparam int SB = $clog2(MESSAGE_SLOTS);
  localparam int PB = $clog2(INLINE_PAIRS);
  localparam int CB = $clog2(ENTRIES_PER_QUEUE);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET AND CONSTANT INPUTS
  logic       reset_n;
  logic       rst;
  logic [2:0] slice_number;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    slice_number <= slice_id;
  end

  assign rst = !reset_n;

  // WRITE RESPONSES
  logic       response;
  logic [3:0] response_queue;
  logic       response_error;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      response <= 1'b0;
    end else begin
      response <= resp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    response_queue <= resp_queue;
    response_error <= resp_error;
  end

  // BEAT BUFFER
  logic         head_beat_valid;
  logic [534:0] head_beat;
  logic         head_beat_pop;

  // The classifier's beat register is one of the credited slots.
  rxe_slice_credit_buffer #(
    .WIDTH (535),
    .SLOTS (BEAT_CREDITS - 2)
  ) u_beat_buffer (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   ({beat_abort, beat_last, beat_first, beat_length, beat_queue, beat_data}),
    .out_valid (head_beat_valid),
    .out_data  (head_beat),
    .out_pop   (head_beat_pop)
  );

  logic beat_retire;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= beat_retire;
    end
  end

  // INTERNAL CONNECTIONS
  logic [8:0]    split [Q];
  logic [3:0]    ring_size [Q];
  logic [57:0]   ring_base [Q];
  logic [55:0]   inline_base [Q];
  logic [15:0]   consumer [Q];
  logic [15:0]   started [Q];
  logic [15:0]   produced [Q];
  logic [Q-1:0]  completion_ready;
  logic [Q-1:0]  completion_error;
  logic [Q-1:0]  completion_payload;
  logic [Q-1:0]  data_head_valid;
  logic [SB-1:0] data_head [Q];
  logic [Q-1:0]  tag_space;

  logic          alloc;
  logic [3:0]    alloc_queue;
  logic          done;
  logic [3:0]    done_queue;
  logic [SB-1:0] done_slot;
  logic [7:0]    done_writes;
  logic          done_payload;
  logic          overrun;
  logic [3:0]    overrun_queue;
  logic          fill_drop;
  logic [3:0]    fill_drop_queue;
  logic [2:0]    fill_drop_count;
  logic          stray;

  logic [Q-1:0]  commit;
  logic [SB-1:0] commit_slot;
  logic          commit_completion;

  logic [3:0]    lookup_queue;
  logic          cache_head_valid;
  logic          cache_head_wait;
  logic [63:0]   queue_head_address [Q];
  logic [16:0]   queue_head_length [Q];
  logic [2:0]    queue_head_entries [Q];
  logic [CB-1:0] queue_head_following [Q];
  logic          take;
  logic [3:0]    take_queue;
  logic [2:0]    take_entries;

  logic          scatter_start;
  logic [3:0]    scatter_queue;
  logic [SB-1:0] scatter_slot;
  logic [15:0]   scatter_length;
  logic [15:0]   scatter_offset;
  logic          scatter_finish;
  logic          scatter_busy;
  logic          scatter_beat_valid;
  logic [9:0]    scatter_beat_index;
  logic          scatter_beat_last;
  logic          scatter_beat_abort;
  logic          scatter_beat_done;
  logic          scatter_beat_idle;
  logic [15:0]   scatter_bytes;
  logic [2:0]    scatter_entries_used;
  logic          scatter_overflow;
  logic [7:0]    scatter_bursts;
  logic          entry_read_request;
  logic [6:0]    entry_read_address;
  logic          entry_read_valid;
  logic [63:0]   entry_read_address_data;
  logic [16:0]   entry_read_length;
  logic          release_valid;
  logic [3:0]    release_queue;
  logic [5:0]    release_count;

  logic [511:0]  classify_data;
  logic          ring_space;
  logic [PB-1:0] ring_pair;
  logic          ring_push;
  logic [SB-1:0] ring_slot;
  logic [1:0]    ring_piece;
  logic [5:0]    ring_last_lane;
  logic [Q-1:0]  inline_ready;
  logic [SB-1:0] inline_slot [Q];
  logic [1:0]    inline_piece [Q];
  logic [5:0]    inline_last_lane [Q];
  logic [PB-1:0] inline_pair [Q];
  logic          inline_pop;
  logic [3:0]    inline_pop_queue;

  logic          staging_write;
  logic [7:0]    staging_write_row;
  logic [255:0]  staging_write_data;
  logic          staging_write_grant;
  logic          staging_write_first;
  logic          rows_wanted;
  logic          staging_read_busy;
  logic          launch;
  logic          launch_single;
  logic [7:0]    launch_row;
  logic [511:0]  staged_data;

  logic          op_valid;
  logic [5:0]    op_rotate;
  logic [63:0]   op_mask;
  logic          op_complete;
  logic          op_emit;
  logic [5:0]    op_first_lane;
  logic [5:0]    op_last_lane;
  logic          op_none;
  logic          op_start;
  logic [63:0]   op_address;
  logic [2:0]    op_length;
  logic [3:0]    op_queue;
  logic [SB-1:0] op_slot;
  logic          realign_stall;

  logic          scatter_head_valid;
  logic [511:0]  scatter_head_data;
  logic [5:0]    scatter_head_first_lane;
  logic [5:0]    scatter_head_last_lane;
  logic          scatter_head_none;
  logic          scatter_head_start;
  logic [63:0]   scatter_head_address;
  logic [2:0]    scatter_head_length;
  logic [3:0]    scatter_head_queue;
  logic [1:0]    scatter_count;
  logic          scatter_arrive;
  logic          scatter_pop;
  logic          burst_valid;
  logic [2:0]    burst_length;
  logic [3:0]    burst_queue;
  logic [SB-1:0] burst_slot;

  // CLASSIFY
  rxe_slice_classify u_classify (
    .clk                   (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .slice_id              (slice_number),
    .in_valid              (head_beat_valid),
    .in_data               (head_beat[511:0]),
    .in_queue              (head_beat[515:512]),
    .in_length             (head_beat[531:516]),
    .in_first              (head_beat[532]),
    .in_last               (head_beat[533]),
    .in_abort              (head_beat[534]),
    .in_pop                (head_beat_pop),
    .retire                (beat_retire),
    .beat_data             (classify_data),
    .split                 (split),
    .ring_size             (ring_size),
    .consumer              (consumer),
    .started               (started),
    .produced              (produced),
    .alloc                 (alloc),
    .alloc_queue           (alloc_queue),
    .done                  (done),
    .done_queue            (done_queue),
    .done_slot             (done_slot),
    .done_writes           (done_writes),
    .done_payload          (done_payload),
    .overrun               (overrun),
    .overrun_queue         (overrun_queue),
    .lookup_queue          (lookup_queue),
    .head_valid            (cache_head_valid),
    .head_wait             (cache_head_wait),
    .scatter_start         (scatter_start),
    .scatter_queue         (scatter_queue),
    .scatter_slot          (scatter_slot),
    .scatter_length        (scatter_length),
    .scatter_offset        (scatter_offset),
    .scatter_finish        (scatter_finish),
    .scatter_busy          (scatter_busy),
    .scatter_beat_valid    (scatter_beat_valid),
    .scatter_beat_index    (scatter_beat_index),
    .scatter_beat_last     (scatter_beat_last),
    .scatter_beat_abort    (scatter_beat_abort),
    .scatter_beat_done     (scatter_beat_done),
    .scatter_beat_idle     (scatter_beat_idle),
    .scatter_bytes         (scatter_bytes),
    .scatter_entries_used  (scatter_entries_used),
    .scatter_overflow      (scatter_overflow),
    .scatter_bursts        (scatter_bursts),
    .ring_space            (ring_space),
    .ring_pair             (ring_pair),
    .ring_push             (ring_push),
    .ring_slot             (ring_slot),
    .ring_piece            (ring_piece),
    .ring_last_lane        (ring_last_lane),
    .write_valid           (staging_write),
    .write_row             (staging_write_row),
    .write_data            (staging_write_data),
    .write_first           (staging_write_first),
    .rows_wanted           (rows_wanted),
    .write_grant           (staging_write_grant),
    .read_busy             (staging_read_busy)
  );

  // SCATTER ENGINE
  rxe_slice_scatter u_scatter (
    .clk                 (core_clk),
    .rst                 (rst),
    .start               (scatter_start),
    .start_queue         (scatter_queue),
    .start_slot          (scatter_slot),
    .start_length        (scatter_length),
    .start_offset        (scatter_offset),
    .finish              (scatter_finish),
    .busy                (scatter_busy),
    .beat_valid          (scatter_beat_valid),
    .beat_index          (scatter_beat_index),
    .beat_last           (scatter_beat_last),
    .beat_abort          (scatter_beat_abort),
    .beat_done           (scatter_beat_done),
    .beat_idle           (scatter_beat_idle),
    .bytes_written       (scatter_bytes),
    .entries_used        (scatter_entries_used),
    .overflow            (scatter_overflow),
    .bursts              (scatter_bursts),
    .head_address        (queue_head_address),
    .head_length         (queue_head_length),
    .head_entries        (queue_head_entries),
    .head_following      (queue_head_following),
    .take                (take),
    .take_queue          (take_queue),
    .take_entries        (take_entries),
    .read_request        (entry_read_request),
    .read_address        (entry_read_address),
    .read_valid          (entry_read_valid),
    .read_entry_address  (entry_read_address_data),
    .read_entry_length   (entry_read_length),
    .free_valid          (release_valid),
    .free_queue          (release_queue),
    .free_count          (release_count),
    .stall               (realign_stall),
    .op_valid            (op_valid),
    .op_rotate           (op_rotate),
    .op_mask             (op_mask),
    .op_complete         (op_complete),
    .op_emit             (op_emit),
    .op_first_lane       (op_first_lane),
    .op_last_lane        (op_last_lane),
    .op_none             (op_none),
    .op_start            (op_start),
    .op_address          (op_address),
    .op_length           (op_length),
    .op_queue            (op_queue),
    .op_slot             (op_slot)
  );

  // REALIGNER
  rxe_slice_realign u_realign (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_data         (classify_data),
    .op_rotate       (op_rotate),
    .op_mask         (op_mask),
    .op_complete     (op_complete),
    .op_emit         (op_emit),
    .op_first_lane   (op_first_lane),
    .op_last_lane    (op_last_lane),
    .op_none         (op_none),
    .op_start        (op_start),
    .op_address      (op_address),
    .op_length       (op_length),
    .op_queue        (op_queue),
    .op_slot         (op_slot),
    .stall           (realign_stall),
    .head_valid      (scatter_head_valid),
    .head_data       (scatter_head_data),
    .head_first_lane (scatter_head_first_lane),
    .head_last_lane  (scatter_head_last_lane),
    .head_none       (scatter_head_none),
    .head_start      (scatter_head_start),
    .head_address    (scatter_head_address),
    .head_length     (scatter_head_length),
    .head_queue      (scatter_head_queue),
    .count           (scatter_count),
    .arrive          (scatter_arrive),
    .pop             (scatter_pop),
    .burst_valid     (burst_valid),
    .burst_length    (burst_length),
    .burst_queue     (burst_queue),
    .burst_slot      (burst_slot)
  );

  // SCATTER-ENTRY CACHE
  rxe_slice_cache u_cache (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .entry_queue        (entry_queue),
    .entry_last         (entry_last),
    .entry_credit       (entry_credit),
    .drop_valid         (fill_drop),
    .drop_queue         (fill_drop_queue),
    .drop_count         (fill_drop_count),
    .lookup_queue       (lookup_queue),
    .head_valid         (cache_head_valid),
    .head_wait          (cache_head_wait),
    .head_address       (queue_head_address),
    .head_length        (queue_head_length),
    .head_entries       (queue_head_entries),
    .head_following     (queue_head_following),
    .take               (take),
    .take_queue         (take_queue),
    .take_entries       (take_entries),
    .read_request       (entry_read_request),
    .read_address       (entry_read_address),
    .read_valid         (entry_read_valid),
    .read_entry_address (entry_read_address_data),
    .read_entry_length  (entry_read_length),
    .release_valid      (release_valid),
    .release_queue      (release_queue),
    .release_count      (release_count),
    .free_grant         (free_grant),
    .free_valid         (free_valid),
    .free_queue         (free_queue),
    .free_count         (free_count)
  );

  // INLINE RING
  rxe_slice_inline_ring u_inline_ring (
    .clk            (core_clk),
    .rst            (rst),
    .lookup_queue   (lookup_queue),
    .space          (ring_space),
    .write_pair     (ring_pair),
    .push           (ring_push),
    .push_slot      (ring_slot),
    .push_piece     (ring_piece),
    .push_last_lane (ring_last_lane),
    .ready          (inline_ready),
    .head_slot      (inline_slot),
    .head_piece     (inline_piece),
    .head_last_lane (inline_last_lane),
    .head_pair      (inline_pair),
    .pop            (inline_pop),
    .pop_queue      (inline_pop_queue)
  );

  // STAGING
  rxe_slice_staging u_staging (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (staging_write),
    .write_row     (staging_write_row),
    .write_data    (staging_write_data),
    .write_grant   (staging_write_grant),
    .read_busy     (staging_read_busy),
    .launch        (launch),
    .launch_single (launch_single),
    .launch_row    (launch_row),
    .staged_data   (staged_data)
  );

  // ORDERING TRACKER
  rxe_slice_tracker u_tracker (
    .clk                (core_clk),
    .rst                (rst),
    .alloc              (alloc),
    .alloc_queue        (alloc_queue),
    .done               (done),
    .done_queue         (done_queue),
    .done_slot          (done_slot),
    .done_writes        (done_writes),
    .done_payload       (done_payload),
    .commit             (commit),
    .commit_slot        (commit_slot),
    .commit_completion  (commit_completion),
    .response           (response),
    .response_queue     (response_queue),
    .response_error     (response_error),
    .stray              (stray),
    .started            (started),
    .produced           (produced),
    .completion_ready   (completion_ready),
    .completion_error   (completion_error),
    .completion_payload (completion_payload),
    .data_head_valid    (data_head_valid),
    .data_head          (data_head),
    .tag_space          (tag_space)
  );

  // WRITE REQUEST STREAM
  rxe_slice_writer u_writer (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .slice_id           (slice_number),
    .completion_ready   (completion_ready),
    .completion_error   (completion_error),
    .completion_payload (completion_payload),
    .data_head_valid    (data_head_valid),
    .data_head          (data_head),
    .tag_space          (tag_space),
    .produced           (produced),
    .commit             (commit),
    .commit_slot        (commit_slot),
    .commit_completion  (commit_completion),
    .inline_ready       (inline_ready),
    .inline_slot        (inline_slot),
    .inline_piece       (inline_piece),
    .inline_last_lane   (inline_last_lane),
    .inline_pair        (inline_pair),
    .inline_pop         (inline_pop),
    .inline_pop_queue   (inline_pop_queue),
    .ring_size          (ring_size),
    .ring_base          (ring_base),
    .inline_base        (inline_base),
    .launch_hold        (staging_write_first),
    .rows_wanted        (rows_wanted),
    .launch             (launch),
    .launch_single      (launch_single),
    .launch_row         (launch_row),
    .staged_data        (staged_data),
    .head_valid         (scatter_head_valid),
    .head_data          (scatter_head_data),
    .head_first_lane    (scatter_head_first_lane),
    .head_last_lane     (scatter_head_last_lane),
    .head_none          (scatter_head_none),
    .head_start         (scatter_head_start),
    .head_address       (scatter_head_address),
    .head_length        (scatter_head_length),
    .head_queue         (scatter_head_queue),
    .queue_count        (scatter_count),
    .arrive             (scatter_arrive),
    .pop                (scatter_pop),
    .burst_valid        (burst_valid),
    .burst_length       (burst_length),
    .burst_queue        (burst_queue),
    .burst_slot         (burst_slot),
    .wr_request         (wr_request),
    .wr_request_beats   (wr_request_beats),
    .wr_more            (wr_more),
    .wr_more_beats      (wr_more_beats),
    .wr_pull            (wr_pull),
    .wr_valid           (wr_valid),
    .wr_start           (wr_start),
    .wr_id              (wr_id),
    .wr_addr            (wr_addr),
    .wr_len             (wr_len),
    .wr_data            (wr_data),
    .wr_byte_first      (wr_byte_first),
    .wr_byte_last       (wr_byte_last),
    .wr_byte_none       (wr_byte_none),
    .wr_last            (wr_last)
  );

  // REGISTERS
  rxe_slice_regs u_regs (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rbus_valid      (rbus_valid),
    .rbus_write      (rbus_write),
    .rbus_addr       (rbus_addr),
    .rbus_wdata      (rbus_wdata),
    .rbus_ack        (rbus_ack),
    .rbus_rdata      (rbus_rdata),
    .rbus_error      (rbus_error),
    .overrun         (overrun),
    .overrun_queue   (overrun_queue),
    .fill_drop       (fill_drop),
    .fill_drop_queue (fill_drop_queue),
    .fill_drop_count (fill_drop_count),
    .stray           (stray),
    .started         (started),
    .produced        (produced),
    .split           (split),
    .ring_size       (ring_size),
    .ring_base       (ring_base),
    .inline_base     (inline_base),
    .consumer        (consumer)
  );

endmodule
