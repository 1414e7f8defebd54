// Scatter engine: walks the entries of a message's descriptor and drives the realigner pass by pass.
module rxe_slice_scatter
  import rxe_pkg::*;
#(
  localparam int SB = $clog2(MESSAGE_SLOTS),
  localparam int CB = $clog2(ENTRIES_PER_QUEUE),
  localparam int QB = $clog2(QUEUES_PER_SLICE)
) (
  input  logic           clk,
  input  logic           rst,

  // MESSAGE START AND END
  input  logic           start,
  input  logic [3:0]     start_queue,
  input  logic [SB-1:0]  start_slot,
  input  logic [15:0]    start_length,
  input  logic [15:0]    start_offset,
  input  logic           finish,
  output logic           busy,

  // CURRENT BEAT
  input  logic           beat_valid,
  input  logic [9:0]     beat_index,
  input  logic           beat_last,
  input  logic           beat_abort,
  output logic           beat_done,
  output logic           beat_idle,

  // RESULTS
  output logic [15:0]    bytes_written,
  output logic [2:0]     entries_used,
  output logic           overflow,
  output logic [7:0]     bursts,

  // CACHE
  input  logic [63:0]    head_address [QUEUES_PER_SLICE],
  input  logic [16:0]    head_length [QUEUES_PER_SLICE],
  input  logic [2:0]     head_entries [QUEUES_PER_SLICE],
  input  logic [CB-1:0]  head_following [QUEUES_PER_SLICE],
  output logic           take,
  output logic [3:0]     take_queue,
  output logic [2:0]     take_entries,
  output logic           read_request,
  output logic [6:0]     read_address,
  input  logic           read_valid,
  input  logic [63:0]    read_entry_address,
  input  logic [16:0]    read_entry_length,
  output logic           free_valid,
  output logic [3:0]     free_queue,
  output logic [5:0]     free_count,

  // REALIGNER
  input  logic           stall,
  output logic           op_valid,
  output logic [5:0]     op_rotate,
  output logic [63:0]    op_mask,
  output logic           op_complete,
  output logic           op_emit,
  output logic [5:0]     op_first_lane,
  output logic [5:0]     op_last_lane,
  output logic           op_none,
  output logic           op_start,
  output logic [63:0]    op_address,
  output logic [2:0]     op_length,
  output logic [3:0]     op_queue,
  output logic [SB-1:0]  op_slot
);

  localparam int SHARE = ENTRIES_PER_QUEUE;

  // MESSAGE STATE
  logic          active;
  logic [3:0]    queue;
  logic [SB-1:0] slot;
  logic [15:0]   length;
  logic [15:0]   position;
  logic [2:0]    entries_total;
  logic [2:0]    entries_left;
  logic [CB-1:0] next_entry;
  logic [9:0]    first_beat;
  logic          committed;

  // NEXT ENTRY
  logic          next_valid;
  logic [63:0]   next_address;
  logic [16:0]   next_length;
  logic          read_wait;

  // HEAD OF THE QUEUE
  // A start records the message only. In the next cycle the first entry and
  // the descriptor size come from the queue's head registers in the cache,
  // which keeps the accept decision off these wide loads.
  logic          fetch;
  logic [63:0]   source_address;
  logic [16:0]   source_length;
  logic [2:0]    source_entries;
  logic [CB-1:0] source_next_entry;

  assign source_address = fetch ? head_address[QB'(queue)] : next_address;
  assign source_length = fetch ? head_length[QB'(queue)] : next_length;
  assign source_entries = fetch ? head_entries[QB'(queue)] : entries_left;
  assign source_next_entry = fetch ? head_following[QB'(queue)] : next_entry;

  // CURRENT ENTRY
  logic          entry_valid;
  logic [16:0]   entry_left;
  logic [57:0]   window;
  logic [5:0]    lane;
  logic [5:0]    window_first;
  logic          residue_valid;
  logic [10:0]   window_index;
  logic [10:0]   window_final;
  logic          entry_touched;

  // BURST
  logic [2:0]    burst_left;
  logic          flush_pending;
  logic [5:0]    flush_last_lane;

  // DECISION
  logic need_bytes;
  logic entry_empty;
  logic abort_here;
  logic bytes_here;
  logic do_flush_pending;
  logic do_flush_abort;
  logic do_pad;
  logic do_load;
  logic do_overflow;
  logic do_pass;
  logic run;

  assign run = !stall;
  assign need_bytes = active & !overflow & (position < length);
  assign entry_empty = !entry_valid | (entry_left == '0);
  assign abort_here = beat_valid & beat_abort & active;
  assign bytes_here = beat_valid & !beat_abort & need_bytes & (position[15:6] == beat_index) & !entry_empty;

  assign do_flush_pending = run & flush_pending;
  assign do_flush_abort = run & !flush_pending & abort_here & residue_valid;
  assign do_pad = run & !flush_pending & abort_here & !residue_valid & (burst_left != '0);
  assign do_overflow = run & !flush_pending & !abort_here & need_bytes & entry_empty & (source_entries == '0);
  assign do_load = run & !flush_pending & !abort_here & need_bytes & entry_empty & (source_entries != '0) & next_valid;
  assign do_pass = run & !flush_pending & !abort_here & bytes_here;

  // A beat may leave in the cycle of its last pass, but the message closes only once nothing is pending.
  always_comb begin
    if (!beat_valid) begin
      beat_idle = 1'b0;
    end else if (beat_abort) begin
      beat_idle = !active | (!flush_pending & !residue_valid & (burst_left == '0));
    end else begin
      beat_idle = !flush_pending & !(need_bytes & (position[15:6] == beat_index));
    end
  end

  assign busy = read_wait | read_request;

  // DESCRIPTOR COMMIT
  // The cache gives up the descriptor only when the beat with the first scatter
  // byte arrives, because a message closed before that byte takes no descriptor.
  assign take = active & !committed & beat_valid & !beat_abort & (beat_index == first_beat);
  assign take_queue = queue;
  assign take_entries = fetch ? head_entries[QB'(queue)] : entries_total;

  // PASS ARITHMETIC
  logic [5:0]  last_message_lane;
  logic [5:0]  beat_end_lane;
  logic [6:0]  beat_bytes;
  logic [6:0]  pass_bytes;
  logic [6:0]  lane_sum;
  logic        complete;
  logic        entry_end;
  logic        message_end;
  logic        pass_flush;
  logic [5:0]  current_last_lane;
  logic [5:0]  first_lane;
  logic [63:0] pass_mask;

  assign last_message_lane = 6'(length - 16'd1);
  assign beat_end_lane = beat_last ? last_message_lane : 6'd63;
  assign beat_bytes = {1'b0, beat_end_lane} - {1'b0, position[5:0]} + 7'd1;
  assign pass_bytes = (entry_left < 17'(beat_bytes)) ? entry_left[6:0] : beat_bytes;
  assign lane_sum = {1'b0, lane} + pass_bytes;
  assign complete = lane_sum[6];
  assign entry_end = (entry_left == 17'(pass_bytes));
  assign message_end = beat_last & (pass_bytes == beat_bytes);
  assign pass_flush = entry_end | message_end;
  assign current_last_lane = complete ? 6'd63 : 6'(lane_sum - 7'd1);
  assign first_lane = residue_valid ? window_first : lane;
  assign beat_done = beat_idle | (do_pass & (pass_bytes == beat_bytes));

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      pass_mask[index] = (6'(index) >= lane) & (6'(index) <= current_last_lane);
    end
  end

  // BURST ARITHMETIC
  logic        emit;
  logic        aborting;
  logic [3:0]  page_windows;
  logic [11:0] data_windows;
  logic [3:0]  new_beats;
  logic        burst_start;
  logic [2:0]  burst_left_next;
  logic [5:0]  emit_first_lane;

  assign emit = do_flush_pending | do_flush_abort | do_pad | (do_pass & (complete | pass_flush));
  assign aborting = do_flush_abort;
  assign page_windows = (window[5:3] == 3'd7) ? 4'(7'd64 - {1'b0, window[5:0]}) : 4'(MAX_BURST_BEATS);
  assign data_windows = {1'b0, window_final} - {1'b0, window_index} + 12'd1;

  always_comb begin
    new_beats = 4'(MAX_BURST_BEATS);
    if (page_windows < new_beats) begin
      new_beats = page_windows;
    end
    if (data_windows < 12'(new_beats)) begin
      new_beats = data_windows[3:0];
    end
    if (aborting) begin
      new_beats = 4'd1;
    end
  end

  assign burst_start = (burst_left == '0);
  assign burst_left_next = burst_start ? 3'(new_beats - 4'd1) : burst_left - 3'd1;

  always_comb begin
    if (do_flush_pending) begin
      emit_first_lane = 6'd0;
    end else if (do_flush_abort) begin
      emit_first_lane = window_first;
    end else begin
      emit_first_lane = first_lane;
    end
  end

  // OPERATION
  assign op_valid = do_flush_pending | do_flush_abort | do_pad | do_pass;
  assign op_rotate = lane - position[5:0];
  assign op_mask = do_pass ? pass_mask : '0;
  assign op_complete = do_pass & complete;
  assign op_emit = emit;
  assign op_first_lane = emit_first_lane;
  always_comb begin
    if (do_flush_pending) begin
      op_last_lane = flush_last_lane;
    end else if (do_flush_abort) begin
      op_last_lane = lane - 6'd1;
    end else begin
      op_last_lane = current_last_lane;
    end
  end
  assign op_none = do_pad;
  assign op_start = emit & burst_start;
  assign op_address = {window, emit_first_lane};
  assign op_length = 3'(new_beats - 4'd1);
  assign op_queue = queue;
  assign op_slot = slot;

  // ENTRY LOAD
  logic [16:0] message_left;
  logic [16:0] load_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] load_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign message_left = 17'(length) - 17'(position);
  assign load_bytes = (source_length < message_left) ? source_length : message_left;
  assign load_end = 18'(source_address[5:0]) + 18'(load_bytes) - 18'd1;

  function automatic logic [CB-1:0] next_cache_entry(input logic [CB-1:0] index);
    next_cache_entry = (index == CB'(SHARE - 1)) ? '0 : index + 1'b1;
  endfunction

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      overflow <= 1'b0;
      next_valid <= 1'b0;
      read_wait <= 1'b0;
      read_request <= 1'b0;
      entry_valid <= 1'b0;
      residue_valid <= 1'b0;
      burst_left <= '0;
      flush_pending <= 1'b0;
      free_valid <= 1'b0;
      bytes_written <= '0;
      entries_used <= '0;
      bursts <= '0;
      entries_left <= '0;
      committed <= 1'b0;
      fetch <= 1'b0;
    end else begin
      read_request <= 1'b0;
      free_valid <= 1'b0;

      if (start) begin
        active <= 1'b1;
        queue <= start_queue;
        slot <= start_slot;
        length <= start_length;
        position <= start_offset;
        first_beat <= start_offset[15:6];
        committed <= 1'b0;
        overflow <= 1'b0;
        fetch <= 1'b1;
        next_valid <= 1'b1;
        entry_valid <= 1'b0;
        residue_valid <= 1'b0;
        burst_left <= '0;
        flush_pending <= 1'b0;
        bytes_written <= '0;
        entries_used <= '0;
        bursts <= '0;
      end else if (finish) begin
        active <= 1'b0;
        entry_valid <= 1'b0;
        next_valid <= 1'b0;
        free_valid <= active & (committed | take);
        free_queue <= queue;
        free_count <= 6'(entries_total);
      end else begin
        if (take) begin
          committed <= 1'b1;
        end

        if (fetch) begin
          fetch <= 1'b0;
          entries_total <= source_entries;
          entries_left <= source_entries;
          next_entry <= source_next_entry;
          next_address <= source_address;
          next_length <= source_length;
        end

        if (read_valid) begin
          next_valid <= 1'b1;
          next_address <= read_entry_address;
          next_length <= read_entry_length;
        end

        if (do_overflow) begin
          overflow <= 1'b1;
        end

        if (do_load) begin
          entry_valid <= 1'b1;
          entry_left <= source_length;
          window <= source_address[63:6];
          lane <= source_address[5:0];
          window_first <= source_address[5:0];
          residue_valid <= 1'b0;
          window_index <= '0;
          window_final <= load_end[16:6];
          entry_touched <= 1'b0;
          entries_left <= source_entries - 3'd1;
          next_valid <= 1'b0;
          if (source_entries != 3'd1) begin
            read_request <= 1'b1;
            read_address <= 7'(int'(queue) * SHARE + int'(source_next_entry));
            next_entry <= next_cache_entry(source_next_entry);
          end
        end

        if (do_pass) begin
          position <= position + 16'(pass_bytes);
          entry_left <= entry_left - 17'(pass_bytes);
          bytes_written <= bytes_written + 16'(pass_bytes);
          entry_touched <= 1'b1;
          if (!entry_touched) begin
            entries_used <= entries_used + 3'd1;
          end
          lane <= lane_sum[5:0];
          if (complete) begin
            window <= window + 58'd1;
            window_index <= window_index + 11'd1;
            window_first <= 6'd0;
            residue_valid <= (lane_sum[5:0] != 6'd0);
            flush_pending <= pass_flush & (lane_sum[5:0] != 6'd0);
            flush_last_lane <= lane_sum[5:0] - 6'd1;
          end else if (pass_flush) begin
            residue_valid <= 1'b0;
          end else begin
            residue_valid <= 1'b1;
            window_first <= first_lane;
          end
        end

        if (do_flush_pending | do_flush_abort) begin
          flush_pending <= 1'b0;
          residue_valid <= 1'b0;
        end

        if (emit) begin
          burst_left <= burst_left_next;
          if (burst_start) begin
            bursts <= bursts + 8'd1;
          end
        end
      end

      if (read_request) begin
        read_wait <= 1'b1;
      end else if (read_valid) begin
        read_wait <= 1'b0;
      end
    end
  end

endmodule
