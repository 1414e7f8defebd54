// Scatter-entry cache: fill buffer, per-queue slot rings, descriptor posting, head prefetch and freed-slot reports.
module rxe_slice_cache
  import rxe_pkg::*;
#(
  localparam int CB = $clog2(ENTRIES_PER_QUEUE)
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // FILL PORT
  input  logic           entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]   entry_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]     entry_queue,
  input  logic           entry_last,
  output logic           entry_credit,
  output logic           drop_valid,
  output logic [3:0]     drop_queue,
  output logic [2:0]     drop_count,

  // HEAD DESCRIPTOR OF THE LOOKUP QUEUE
  input  logic [3:0]     lookup_queue,
  output logic           head_valid,
  output logic           head_wait,

  // HEAD ENTRY OF EACH QUEUE
  output logic [63:0]    head_address [QUEUES_PER_SLICE],
  output logic [16:0]    head_length [QUEUES_PER_SLICE],
  output logic [2:0]     head_entries [QUEUES_PER_SLICE],
  output logic [CB-1:0]  head_following [QUEUES_PER_SLICE],

  // DESCRIPTOR COMMIT
  input  logic           take,
  input  logic [3:0]     take_queue,
  input  logic [2:0]     take_entries,

  // SCATTER ENGINE READS
  input  logic           read_request,
  input  logic [6:0]     read_address,
  output logic           read_valid,
  output logic [63:0]    read_entry_address,
  output logic [16:0]    read_entry_length,

  // FREED SLOTS
  input  logic           release_valid,
  input  logic [3:0]     release_queue,
  input  logic [5:0]     release_count,
  input  logic           free_grant,
  output logic           free_valid,
  output logic [3:0]     free_queue,
  output logic [5:0]     free_count
);

  localparam int Q = QUEUES_PER_SLICE;
  localparam int QB = $clog2(Q);
  localparam int SHARE = ENTRIES_PER_QUEUE;
  localparam int UB = $clog2(SHARE + 1);
  localparam int SLOTS = Q * SHARE;
  localparam logic [2:0] MOST = 3'(MAX_ENTRIES_PER_DESCRIPTOR);

  // FILL BUFFER
  logic         fill_valid;
  logic [100:0] fill_word;
  logic         fill_pop;
  logic [63:0]  fill_address;
  logic [31:0]  fill_length;
  logic [3:0]   fill_queue;
  logic         fill_last;

  rxe_slice_credit_buffer #(
    .WIDTH (101),
    .SLOTS (ENTRY_CREDITS - 1)
  ) u_fill_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (entry_valid),
    .in_data   ({entry_last, entry_queue, entry_data[95:0]}),
    .out_valid (fill_valid),
    .out_data  (fill_word),
    .out_pop   (fill_pop)
  );

  assign fill_address = fill_word[63:0];
  assign fill_length = fill_word[95:64];
  assign fill_queue = fill_word[99:96];
  assign fill_last = fill_word[100];

  // QUEUE STATE
  logic [UB-1:0]  used [Q];
  logic [CB-1:0]  write_slot [Q];
  logic [2:0]     open_entries [Q];
  logic [UB-1:0]  posted [Q];
  logic [CB-1:0]  head_slot [Q];
  logic [Q-1:0]   head_loaded;
  logic [Q-1:0]   head_pending;
  logic [63:0]    head_entry_address [Q];
  logic [16:0]    head_entry_length [Q];
  logic [SLOTS-1:0] last_flag;
  logic [Q-1:0]   dropping;                       // later entries of a dropped descriptor
  logic [2:0]     dropped_entries [Q];            // entries of that descriptor dropped so far
  logic [6:0]     pending_free [Q];

  function automatic logic [CB-1:0] step(input logic [CB-1:0] index, input int amount);
    int sum;
    sum = int'(index) + amount;
    if (sum >= SHARE) begin
      sum = sum - SHARE;
    end
    step = CB'(sum);
  endfunction

  function automatic logic [6:0] cache_row(input logic [3:0] queue, input logic [CB-1:0] index);
    cache_row = 7'(int'(queue) * SHARE + int'(index));
  endfunction

  // HEAD LOOKUP
  logic [QB-1:0] lookup;
  logic          lookup_present;

  assign lookup = QB'(lookup_queue);
  assign lookup_present = (int'(lookup_queue) < Q);
  assign head_valid = lookup_present & head_loaded[lookup];
  assign head_wait = lookup_present & !head_loaded[lookup] & (posted[lookup] != '0);

  // HEAD DESCRIPTOR SIZE
  // The entry count is registered per queue. It lags a take by one cycle, but
  // the head is not loaded again until two cycles after a take.
  logic [2:0] head_count [Q];

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < Q; queue++) begin
      head_count[queue] <= MOST;
      for (int index = MAX_ENTRIES_PER_DESCRIPTOR - 1; index >= 0; index--) begin
        if (last_flag[cache_row(4'(queue), step(head_slot[queue], index))]) begin
          head_count[queue] <= 3'(index + 1);
        end
      end
    end
  end

  for (genvar queue = 0; queue < Q; queue++) begin : g_head_out
    assign head_address[queue] = head_entry_address[queue];
    assign head_length[queue] = head_entry_length[queue];
    assign head_entries[queue] = head_count[queue];
    assign head_following[queue] = step(head_slot[queue], 1);
  end

  // PORT ARBITRATION
  logic          prefetch_needed;
  logic [QB-1:0] prefetch_queue;
  logic          do_engine_read;
  logic          do_prefetch;
  logic          fill_present;
  logic          fill_full;
  logic          fill_rest;
  logic          five_entries;
  logic [2:0]    held_entries;
  logic          do_fill_write;
  logic          do_fill_drop;
  logic [QB-1:0] fill_index;

  always_comb begin
    prefetch_needed = 1'b0;
    prefetch_queue = '0;
    for (int queue = Q - 1; queue >= 0; queue--) begin
      if ((posted[queue] != '0) & !head_loaded[queue] & !head_pending[queue]) begin
        prefetch_needed = 1'b1;
        prefetch_queue = QB'(queue);
      end
    end
  end

  assign fill_index = QB'(fill_queue);
  assign fill_present = (int'(fill_queue) < Q);
  assign fill_full = (used[fill_index] == UB'(SHARE));
  assign fill_rest = dropping[fill_index] & (dropped_entries[fill_index] != MOST);
  assign five_entries = (open_entries[fill_index] == MOST);
  assign held_entries = five_entries ? 3'd0 : open_entries[fill_index];

  assign do_engine_read = read_request;
  assign do_prefetch = !read_request & prefetch_needed;
  assign do_fill_drop = fill_valid & (!fill_present | fill_rest | fill_full);
  assign do_fill_write = fill_valid & fill_present & !fill_rest & !fill_full & !read_request & !prefetch_needed;
  assign fill_pop = do_fill_drop | do_fill_write;

  // A drop for a full share also drops the entries of its descriptor already held.
  assign drop_valid = do_fill_drop & fill_present;
  assign drop_queue = fill_queue;
  assign drop_count = fill_rest ? 3'd1 : held_entries + 3'd1;

  // MACROS
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_enable = do_engine_read | do_prefetch | do_fill_write;
  assign ram_write = do_fill_write;

  always_comb begin
    if (do_engine_read) begin
      ram_address = read_address;
    end else if (do_prefetch) begin
      ram_address = cache_row(4'(prefetch_queue), head_slot[prefetch_queue]);
    end else begin
      ram_address = cache_row(fill_queue, write_slot[fill_index]);
    end
  end

  rxe_sram_128x64 u_cache_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (fill_address),
    .read_data  (ram_read_low)
  );

  rxe_sram_128x64 u_cache_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({32'd0, fill_length}),
    .read_data  (ram_read_high)
  );

  // Entry lengths past one message's reach are clipped to 64 KB.
  logic [16:0] ram_length;

  assign ram_length = (ram_read_high[31:16] != '0) ? 17'h10000 : {1'b0, ram_read_high[15:0]};

  logic          prefetch_return;
  logic [QB-1:0] prefetch_return_queue;

  assign read_entry_address = ram_read_low;
  assign read_entry_length = ram_length;

  // HEAD ENTRY REGISTERS
  for (genvar queue = 0; queue < Q; queue++) begin : g_head
    logic        head_clk;
    logic [63:0] stored_address;
    logic [16:0] stored_length;

    rxe_clock_gate u_head_gate (
      .clk       (clk),
      .enable    ((prefetch_return & (prefetch_return_queue == QB'(queue))) | rst),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      stored_address <= ram_read_low;
      stored_length <= ram_length;
    end

    assign head_entry_address[queue] = stored_address;
    assign head_entry_length[queue] = stored_length;
  end

  // FREE REPORT CANDIDATE
  // Queues take turns, and a report carries at most 32 slots.
  logic          candidate_valid;
  logic [3:0]    candidate_queue;
  logic [5:0]    candidate_count;
  logic          candidate_found;
  logic [QB-1:0] candidate_index;
  logic [6:0]    candidate_pending;
  logic [5:0]    candidate_take;
  logic [QB-1:0] candidate_turn;

  always_comb begin
    logic          upper_found;
    logic [QB-1:0] upper_index;

    candidate_found = 1'b0;
    candidate_index = '0;
    upper_found = 1'b0;
    upper_index = '0;
    for (int queue = Q - 1; queue >= 0; queue--) begin
      if (pending_free[queue] != '0) begin
        candidate_found = 1'b1;
        candidate_index = QB'(queue);
        if (QB'(queue) >= candidate_turn) begin
          upper_found = 1'b1;
          upper_index = QB'(queue);
        end
      end
    end
    if (upper_found) begin
      candidate_index = upper_index;
    end
  end

  assign candidate_pending = pending_free[candidate_index];
  assign candidate_take = (candidate_pending > 7'd32) ? 6'd32 : candidate_pending[5:0];

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int queue = 0; queue < Q; queue++) begin
        used[queue] <= '0;
        write_slot[queue] <= '0;
        open_entries[queue] <= '0;
        posted[queue] <= '0;
        head_slot[queue] <= '0;
        pending_free[queue] <= '0;
      end
      head_loaded <= '0;
      head_pending <= '0;
      dropping <= '0;
      last_flag <= '0;
      entry_credit <= 1'b0;
      read_valid <= 1'b0;
      prefetch_return <= 1'b0;
      prefetch_return_queue <= '0;
      candidate_valid <= 1'b0;
      candidate_queue <= '0;
      candidate_count <= '0;
      candidate_turn <= '0;
      free_valid <= 1'b0;
      free_queue <= '0;
      free_count <= '0;
    end else begin
      entry_credit <= fill_pop;
      read_valid <= do_engine_read;
      prefetch_return <= do_prefetch;
      prefetch_return_queue <= prefetch_queue;

      if (do_prefetch) begin
        head_pending[prefetch_queue] <= 1'b1;
      end
      if (prefetch_return) begin
        head_pending[prefetch_return_queue] <= 1'b0;
        head_loaded[prefetch_return_queue] <= 1'b1;
      end

      for (int queue = 0; queue < Q; queue++) begin
        logic [UB-1:0] used_next;
        logic [UB-1:0] posted_next;
        logic [6:0]    pending_next;
        logic          filled;

        used_next = used[queue];
        posted_next = posted[queue];
        pending_next = pending_free[queue];
        filled = fill_pop & fill_present & (fill_index == QB'(queue));

        if (take & (take_queue == 4'(queue))) begin
          posted_next = posted_next - 1'b1;
          head_slot[queue] <= step(head_slot[queue], int'(take_entries));
          head_loaded[queue] <= 1'b0;
        end

        if (release_valid & (release_queue == 4'(queue))) begin
          used_next = used_next - UB'(release_count);
          pending_next = pending_next + 7'(release_count);
        end

        // A fifth entry posts the four before it, whether it is written or dropped.
        if (filled & do_fill_write) begin
          used_next = used_next + 1'b1;
          write_slot[queue] <= step(write_slot[queue], 1);
          posted_next = posted_next + UB'(five_entries) + UB'(fill_last);
          dropping[queue] <= 1'b0;
          if (fill_last) begin
            open_entries[queue] <= 3'd0;
          end else if (five_entries) begin
            open_entries[queue] <= 3'd1;
          end else begin
            open_entries[queue] <= open_entries[queue] + 3'd1;
          end
        end

        if (filled & do_fill_drop & fill_rest) begin
          pending_next = pending_next + 7'd1;
          dropped_entries[queue] <= dropped_entries[queue] + 3'd1;
          if (fill_last) begin
            dropping[queue] <= 1'b0;
          end
        end

        // The held entries go back to the free end of the ring.
        if (filled & do_fill_drop & !fill_rest) begin
          used_next = used_next - UB'(held_entries);
          write_slot[queue] <= step(write_slot[queue], SHARE - int'(held_entries));
          posted_next = posted_next + UB'(five_entries);
          pending_next = pending_next + 7'(held_entries) + 7'd1;
          open_entries[queue] <= 3'd0;
          dropping[queue] <= !fill_last;
          dropped_entries[queue] <= held_entries + 3'd1;
        end

        if (!candidate_valid & candidate_found & (candidate_index == QB'(queue))) begin
          pending_next = pending_next - 7'(candidate_take);
        end

        used[queue] <= used_next;
        posted[queue] <= posted_next;
        pending_free[queue] <= pending_next;
      end

      // A descriptor closes on its last entry or on a fifth entry.
      if (do_fill_write) begin
        last_flag[cache_row(fill_queue, write_slot[fill_index])] <= fill_last;
      end
      if (fill_pop & fill_present & !fill_rest & five_entries) begin
        last_flag[cache_row(fill_queue, step(write_slot[fill_index], SHARE - 1))] <= 1'b1;
      end

      if (!candidate_valid & candidate_found) begin
        candidate_valid <= 1'b1;
        candidate_queue <= 4'(candidate_index);
        candidate_count <= candidate_take;
        candidate_turn <= (int'(candidate_index) == Q - 1) ? '0 : candidate_index + 1'b1;
      end else if (free_grant) begin
        candidate_valid <= 1'b0;
      end
      free_valid <= free_grant & candidate_valid;
      free_queue <= candidate_queue;
      free_count <= candidate_count;
    end
  end

endmodule
