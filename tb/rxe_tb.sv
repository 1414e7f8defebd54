module rxe_tb;
  import rxe_model::*;
  import rxe_check::*;

  // CLOCKS AND RESETS
  real core_period = 1.0;
  real cfg_period = 5.0;
  real cfg_offset = 1.37;             // keeps cfg_clk edges off the core_clk grid
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(cfg_offset);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DESIGN
  logic         pkt_valid;
  logic         pkt_ready;
  logic [511:0] pkt_data;
  logic [7:0]   pkt_queue;
  logic [15:0]  pkt_length;
  logic         pkt_first;
  logic         pkt_last;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [7:0]   fill_queue;
  logic         fill_last;
  logic         fill_free_valid;
  logic [7:0]   fill_free_queue;
  logic [5:0]   fill_free_count;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [6:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  rxe_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .pkt_valid       (pkt_valid),
    .pkt_ready       (pkt_ready),
    .pkt_data        (pkt_data),
    .pkt_queue       (pkt_queue),
    .pkt_length      (pkt_length),
    .pkt_first       (pkt_first),
    .pkt_last        (pkt_last),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_queue      (fill_queue),
    .fill_last       (fill_last),
    .fill_free_valid (fill_free_valid),
    .fill_free_queue (fill_free_queue),
    .fill_free_count (fill_free_count),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // MODELS OF THE NEIGHBOURS
  rxe_transport u_transport (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_data   (pkt_data),
    .pkt_queue  (pkt_queue),
    .pkt_length (pkt_length),
    .pkt_first  (pkt_first),
    .pkt_last   (pkt_last)
  );

  rxe_fetcher u_fetcher (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_queue      (fill_queue),
    .fill_last       (fill_last),
    .fill_free_valid (fill_free_valid),
    .fill_free_queue (fill_free_queue),
    .fill_free_count (fill_free_count)
  );

  rxe_host u_host (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  rxe_register u_register (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  // REGISTER ADDRESSES
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CONFIG = 16'h0004;
  localparam bit [15:0] WRITE_ATTRIBUTES = 16'h0008;
  localparam bit [15:0] ENABLE_LO = 16'h0010;
  localparam bit [15:0] ENABLE_HI = 16'h0014;
  localparam bit [15:0] DROPPED_MESSAGES = 16'h0020;
  localparam bit [15:0] STRAY_BEATS = 16'h0024;
  localparam bit [15:0] FRAMING_CLOSES = 16'h0028;
  localparam bit [15:0] SPLIT = 16'h00;
  localparam bit [15:0] RING_SIZE = 16'h04;
  localparam bit [15:0] RING_BASE_LO = 16'h08;
  localparam bit [15:0] RING_BASE_HI = 16'h0C;
  localparam bit [15:0] INLINE_BASE_LO = 16'h10;
  localparam bit [15:0] INLINE_BASE_HI = 16'h14;
  localparam bit [15:0] CONSUMER = 16'h18;
  localparam bit [15:0] PRODUCER = 16'h1C;
  localparam bit [15:0] STARTED = 16'h20;
  localparam bit [15:0] OVERRUNS = 16'h24;
  localparam bit [15:0] FILL_DROPS = 16'h28;

  function automatic bit [15:0] queue_register(int queue, bit [15:0] offset);
    return 16'h8000 + 16'h1000 * 16'(queue % SLICES) + 16'h40 * 16'(queue / SLICES) + offset;
  endfunction

  function automatic bit [15:0] slice_register(int slice);
    return 16'h8000 + 16'h1000 * 16'(slice) + 16'h40 * 16'd15;
  endfunction

  // HOST ADDRESS MAP
  localparam int SETTLE = 40;         // cycles from a posted descriptor to its first use
  localparam int FIRST_WRITE_EDGE = 12;
  longint unsigned next_buffer = 64'h0000_0010_0000_0000;

  function automatic bit [63:0] ring_base_of(int queue);
    return 64'h4000_0000 + 64'h10_0000 * queue + ((queue % 2 == 1) ? 64'h2_0000_0000 : 0);
  endfunction

  function automatic bit [63:0] inline_base_of(int queue);
    return 64'h8000_0000 + 64'h100_0000 * queue + ((queue % 3 == 1) ? 64'h3_0000_0000 : 0);
  endfunction

  // A fresh buffer that shares no 64 B line with any other.
  function automatic longint unsigned allocate(int length, bit aligned, bit cross_4k);
    longint unsigned start = ((next_buffer >> 6) + 2) << 6;
    if (cross_4k && length > 1) begin
      longint unsigned before_boundary = 1 + $urandom_range(((length - 1) < 700) ? length - 2 : 699);
      longint unsigned boundary = ((start + before_boundary) >> 12 << 12) + 4096;
      start = boundary - before_boundary;
    end else if (!aligned) begin
      start += $urandom_range(63);
    end
    next_buffer = start + length;
    return start;
  endfunction

  // RUN STATE
  string test_name;
  int seed = 1;
  bit verbose = 0;
  longint unsigned max_cycles = 400000;
  bit reading[QUEUES];                // the host reads this ring
  bit serving = 0;
  bit driver_busy = 0;
  int consumed[QUEUES];               // CONSUMER as last written and acknowledged
  int planned[QUEUES];                // messages sent that the queue will accept
  int needing[QUEUES];                // messages sent that will look for a descriptor
  bit used[QUEUES];

  // traffic settings
  int traffic_queues[$];
  bit generating = 0;
  int backlog_limit = 32;
  int small_percent = 35;
  int medium_percent = 25;
  int large_max = 4096;
  int split_choices[$] = '{0, 40, 64, 100, 128, 200, 256, 300};
  int fed_queues[$];
  bit feeding = 0;
  int capacity_slack = 600;
  int short_percent = 0;              // descriptors shorter than the message
  int cross_percent = 10;
  int aligned_percent = 30;
  int max_entries = 4;
  int zero_percent = 0;               // entries of length 0

  // CORE RESET WINDOW
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_checks = 0;
  int cfg_low_edges = 0;
  longint unsigned ready_low_cycles = 0;  // pkt_ready low outside the reset window

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges > 3) core_low_edges = 0;
    end
    if (core_checks && core_low_edges >= 4 && (!core_rst_n || core_high_edges <= 3)) begin
      if (pkt_ready !== 1'b0 || fill_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
          || axi_bready !== 1'b0 || fill_free_valid !== 1'b0 || {axi_awprot, axi_awcache} !== ATTRIBUTES_RESET)
        fail({$sformatf("in core reset (edge %0d of reset, %0d after): pkt_ready %b fill_ready %b",
                        core_low_edges, core_high_edges, pkt_ready, fill_ready),
              $sformatf(" awvalid %b wvalid %b bready %b fill_free_valid %b awcache %b awprot %b", axi_awvalid,
                        axi_wvalid, axi_bready, fill_free_valid, axi_awcache, axi_awprot)});
    end
    if (core_checks && core_rst_n && core_low_edges == 0) begin
      if ($isunknown({pkt_ready, fill_ready, axi_awvalid, axi_wvalid, axi_bready, fill_free_valid}))
        fail("a control output of the core domain is unknown");
      if (core_high_edges > 10 && axi_bready !== 1'b1) fail("axi_bready low outside reset");
      if (core_high_edges > 3 && pkt_ready !== 1'b1) ready_low_cycles++;
    end
    poll_model();
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    if (core_checks && cfg_low_edges >= 4 && reg_ack !== 1'b0) fail("reg_ack high in cfg reset");
    if (core_checks && cfg_rst_n && $isunknown(reg_ack)) fail("reg_ack unknown");
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_cycles));
  end

  function automatic void note(string text);
    if (verbose) $display("[%0t] core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Methods of a class are not inlined at every call, which keeps the bench quick to build.
  class rxe_runs;

    task cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task cfg_cycles(int count);
      repeat (count) @(posedge cfg_clk);
    endtask

    // RESET SEQUENCES
    function void forget_traffic();
      model.reset();
      board.clear();
      foreach (planned[q]) begin
        planned[q] = 0;
        needing[q] = 0;
        consumed[q] = 0;
      end
      u_transport.flush();
      u_fetcher.forget();
    endfunction

    task first_reset();
      core_rst_n = 0;
      cfg_rst_n = 0;
      cycles(12);
      #(core_period * 0.37);
      core_rst_n = 1;
      cfg_cycles(1);
      #(cfg_period * 0.21);
      cfg_rst_n = 1;
      cfg_cycles(4);
      u_host.active = 1;
      u_transport.active = 1;
      u_fetcher.active = 1;
      u_fetcher.watching = 1;
      u_register.watching = 1;
      core_checks = 1;
      cycles(8);
    endtask

    // Stop the ring driver between its accesses.
    task pause_driver();
      serving = 0;
      while (driver_busy) @(posedge cfg_clk);
    endtask

    // QUEUE SET-UP
    task configure_queue(int queue, int split, int ring_log2);
      bit [63:0] ring = ring_base_of(queue);
      bit [63:0] inline_area = inline_base_of(queue);
      u_register.port.write(queue_register(queue, SPLIT), split);
      u_register.port.write(queue_register(queue, RING_SIZE), ring_log2);
      u_register.port.write(queue_register(queue, RING_BASE_LO), ring[31:0]);
      if (model.queues[queue].ring_base[63:32] != ring[63:32])
        u_register.port.write(queue_register(queue, RING_BASE_HI), ring[63:32]);
      u_register.port.write(queue_register(queue, INLINE_BASE_LO), inline_area[31:0]);
      if (model.queues[queue].inline_base[63:32] != inline_area[63:32])
        u_register.port.write(queue_register(queue, INLINE_BASE_HI), inline_area[63:32]);
      if (model.queues[queue].consumer != model.queues[queue].started)
        u_register.port.write(queue_register(queue, CONSUMER), 32'(model.queues[queue].started));
      used[queue] = 1;
      reading[queue] = 1;
    endtask

    task set_enables(bit [63:0] mask);
      u_register.port.write(ENABLE_LO, mask[31:0]);
      u_register.port.write(ENABLE_HI, mask[63:32]);
    endtask

    task enable_queue(int queue, bit on);
      bit [63:0] mask = model.enable;
      mask[queue] = on;
      if (queue < 32) u_register.port.write(ENABLE_LO, mask[31:0]);
      else u_register.port.write(ENABLE_HI, mask[63:32]);
    endtask

    // DESCRIPTORS
    function void post_descriptor(int queue, int entries, int capacity, bit cross_4k);
      int left = capacity;
      for (int i = 0; i < entries; i++) begin
        entry_t entry;
        int share = (i == entries - 1) ? left : 1 + int'($urandom_range(left - (entries - i)));
        if (share < 1) share = 1;
        if (i < entries - 1 && $urandom_range(99) < zero_percent) share = 0;
        left -= share;
        entry.length = share;
        entry.address = allocate((share == 0) ? 1 : share, $urandom_range(99) < aligned_percent,
                               cross_4k && $urandom_range(1) == 0);
        u_fetcher.push(queue, entry, i == entries - 1);
      end
    endfunction

    function int cache_room(int queue);
      return CACHE_SHARE - u_fetcher.outstanding(queue) - u_fetcher.waiting(queue);
    endfunction

    // Keep every fed queue's cache share filled with descriptors.
    function void feed();
      foreach (fed_queues[i]) begin
        int queue = fed_queues[i];
        int entries = 1 + int'($urandom_range(max_entries - 1));
        int scatter_max = large_max - model.queues[queue].effective_split();
        int capacity;
        if (cache_room(queue) < entries) continue;
        if ($urandom_range(99) < short_percent) capacity = 1 + int'($urandom_range(scatter_max / 2));
        else capacity = scatter_max + int'($urandom_range(capacity_slack));
        if (capacity < entries) capacity = entries;
        post_descriptor(queue, entries, capacity, $urandom_range(99) < cross_percent);
      end
    endfunction

    // SENDING
    function bit needs_descriptor(int queue, int length);
      return queue < QUEUES && model.enable[queue] && length > COMPLETION_PAYLOAD
             && length > model.queues[queue].effective_split();
    endfunction

    function bit ring_room(int queue);
      return planned[queue] - consumed[queue] < model.queues[queue].ring_size();
    endfunction

    // Sent messages that have not yet reached the model and will look for a descriptor.
    function int claims(int queue);
      return needing[queue] - model.queues[queue].descriptor_starts;
    endfunction

    function bit descriptor_ready(int queue);
      return model.free_descriptors(queue, cycle, SETTLE) > claims(queue);
    endfunction

    // No descriptor is posted or on its way, so a message finds none.
    function bit surely_no_buffer(int queue);
      rxe_queue state = model.queues[queue];
      return state.posted.size() - state.promised <= claims(queue) && u_fetcher.waiting(queue) == 0
             && u_fetcher.last_fill(queue) + SETTLE <= cycle
             && (state.building == null || state.building.entries.size() < MAX_DESCRIPTOR_ENTRIES);
    endfunction

    function bit can_send(int queue, int length);
      if (queue >= QUEUES || !model.enable[queue]) return 1;
      if (!ring_room(queue)) return 0;
      return !needs_descriptor(queue, length) || descriptor_ready(queue) || surely_no_buffer(queue);
    endfunction

    function void random_payload(ref byte unsigned payload[], input int length);
      payload = new[length];
      foreach (payload[i]) payload[i] = 8'($urandom);
    endfunction

    function void plan(int queue, int length);
      if (queue >= QUEUES || !model.enable[queue]) return;
      if (needs_descriptor(queue, length)) needing[queue]++;
      planned[queue]++;
    endfunction

    function void push_message(int queue, int length);
      byte unsigned payload[];
      random_payload(payload, length);
      plan(queue, length);
      u_transport.push_message(queue, length, payload);
    endfunction

    task send(int queue, int length);
      int waited = 0;
      while (!can_send(queue, length)) begin
        @(posedge core_clk);
        if (++waited > 20000) fail($sformatf("queue %0d never ready for a message of %0d bytes", queue, length));
      end
      push_message(queue, length);
    endtask

    // Beats of one message, cut or malformed on purpose.
    function void push_beats(int queue, int length, int first_beat, int beat_count, bit first_flag,
                             int last_at);
      byte unsigned payload[];
      random_payload(payload, 64 * (first_beat + beat_count));
      if (first_flag) plan(queue, length);
      for (int k = first_beat; k < first_beat + beat_count; k++) begin
        bit [511:0] data;
        for (int i = 0; i < 64; i++) data[8 * i +: 8] = payload[64 * k + i];
        u_transport.push(data, 8'(queue), 16'(length), first_flag && k == first_beat, k == last_at);
      end
    endfunction

    function int pick_length();
      int draw = $urandom_range(99);
      if (draw < small_percent) return $urandom_range(COMPLETION_PAYLOAD);
      if (draw < small_percent + medium_percent) return 33 + $urandom_range(256 - 33);
      return 257 + $urandom_range(large_max - 257);
    endfunction

    function void generate_one();
      int queue = traffic_queues[$urandom_range(traffic_queues.size() - 1)];
      int length = pick_length();
      if (!can_send(queue, length)) length = $urandom_range(COMPLETION_PAYLOAD);
      if (!can_send(queue, length)) return;
      push_message(queue, length);
    endfunction

    // BACKGROUND THREADS
    task background();
      fork
        forever begin
          @(posedge core_clk);
          if (generating && u_transport.backlog_beats() < backlog_limit) generate_one();
          if (feeding) feed();
        end
        serve_rings();
      join_none
    endtask

    // The host reads new completions from its memory and reports them through CONSUMER.
    task serve_rings();
      int queue = 0;
      forever begin
        bit worked = 0;
        if (serving) begin
          for (int n = 0; n < QUEUES; n++) begin
            queue = (queue + 1) % QUEUES;
            if (reading[queue] && board.completions_acked[queue] > consumed[queue]) begin
              int target = board.completions_acked[queue];
              driver_busy = 1;
              check_ring(queue, consumed[queue], target);
              u_register.port.write(queue_register(queue, CONSUMER), 32'(target & 16'hFFFF));
              consumed[queue] = target;
              driver_busy = 0;
              worked = 1;
              break;
            end
          end
        end
        if (!worked) @(posedge cfg_clk);
      end
    endtask

    function void check_ring(int queue, int from, int to);
      rxe_queue state = model.queues[queue];
      for (int seq = from; seq < to; seq++) begin
        longint unsigned line = (state.ring_base + 64 * (seq & (state.ring_size() - 1))) >> 6;
        bit [511:0] entry = u_host.memory.exists(line) ? u_host.memory[line] : '0;
        if (entry[7:0] != 8'(queue) || entry[31:16] != 16'(seq))
          fail($sformatf("ring of queue %0d slot %0d holds queue %0d seq %0d, expected seq %0d", queue,
                         seq & (state.ring_size() - 1), entry[7:0], entry[31:16], seq));
      end
    endfunction

    // QUIESCENCE
    function bit settled();
      bit rings_read = 1;
      foreach (reading[q]) if (reading[q] && serving && board.completions_acked[q] != consumed[q]) rings_read = 0;
      return u_transport.backlog_beats() == 0 && !pkt_valid && u_fetcher.backlog.size() == 0 && !fill_valid
             && u_fetcher.delayed.size() == 0
             && model.messages.size() == 0 && u_host.idle() && model.unfreed_descriptors() == 0 && rings_read
             && !u_register.busy;
    endfunction

    // Fails when nothing moves on the ports for stall_limit cycles.
    task wait_idle(int stall_limit = 5000);
      longint unsigned last_progress = cycle;
      longint unsigned seen = 0;
      while (!settled()) begin
        longint unsigned progress;
        @(posedge core_clk);
        progress = board.last_activity + u_transport.last_taken_cycle + u_fetcher.entries_taken + u_fetcher.slots_freed
                   + u_register.accesses;
        if (progress != seen) begin
          seen = progress;
          last_progress = cycle;
        end
        if (cycle - last_progress > stall_limit) begin
          string pending = "";
          if (model.messages.size() > 0) pending = {pending, "oldest waiting: ", model.messages[0].describe(),
            $sformatf(" closed %0d pending bytes %0d open writes %0d; ", model.messages[0].closed,
                      model.messages[0].pending_bytes, model.messages[0].open_writes)};
          pending = {pending, $sformatf("%0d messages waiting, %0d beats to send, %0d entries to fill,",
                                        model.messages.size(), u_transport.backlog_beats(), u_fetcher.backlog.size()),
                     $sformatf(" host idle %0d, unfreed descriptors %0d", u_host.idle(), model.unfreed_descriptors()),
                     model.unfreed_report()};
          fail({$sformatf("hang, no progress for %0d cycles: ", stall_limit), pending});
        end
      end
      cycles(40);
    endtask

    task check_counters();
      u_register.port.check(DROPPED_MESSAGES);
      u_register.port.check(STRAY_BEATS);
      u_register.port.check(FRAMING_CLOSES);
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (!used[queue]) continue;
        u_register.port.check(queue_register(queue, STARTED));
        u_register.port.check(queue_register(queue, PRODUCER));
        u_register.port.check(queue_register(queue, CONSUMER));
        u_register.port.check(queue_register(queue, OVERRUNS));
        u_register.port.check(queue_register(queue, FILL_DROPS));
      end
      for (int slice = 0; slice < SLICES; slice++) u_register.port.check(slice_register(slice));
    endtask

    task finish_run();
      generating = 0;
      feeding = 0;
      wait_idle();
      pause_driver();
      check_counters();
      poll_model();
      if (model.accepted_count != model.completed_count)
        fail($sformatf("%0d messages accepted, %0d completed", model.accepted_count, model.completed_count));
      $display("run %s: %0d messages completed, %0d AXI writes, %0d W beats, %0d register accesses",
               test_name, model.completed_count, board.writes, board.w_beats, u_register.accesses);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // Standard set-up: queues on every slice, their descriptors and the ring driver.
    task standard_queues(int count, int ring_log2);
      bit [63:0] mask = 0;
      traffic_queues.delete();
      fed_queues.delete();
      for (int i = 0; i < count; i++) begin
        int queue = (i % SLICES) + SLICES * (i / SLICES);
        configure_queue(queue, split_choices[i % split_choices.size()], ring_log2);
        traffic_queues.push_back(queue);
        fed_queues.push_back(queue);
        mask[queue] = 1;
      end
      set_enables(mask);
      serving = 1;
    endtask

    // RUN: WORKLOAD
    task run_workload();
      longint unsigned window_start, window_end, beats_start, beats;
      longint unsigned ingress_start, refused_start, empty_start, w_idle_start;
      int warm_up = 3000;
      int window = 12000;
      int split;
      if ($value$plusargs("split=%d", split)) split_choices = '{split};
      standard_queues(16, 6);
      void'($value$plusargs("small_percent=%d", small_percent));
      void'($value$plusargs("medium_percent=%d", medium_percent));
      void'($value$plusargs("large_max=%d", large_max));
      backlog_limit = 96;
      aligned_percent = 50;
      feeding = 1;
      cycles(200);
      generating = 1;
      cycles(warm_up);
      window_start = cycle;
      beats_start = board.w_beats;
      ingress_start = u_transport.beats_taken;
      refused_start = u_transport.refused_cycles;
      empty_start = u_transport.empty_cycles;
      w_idle_start = u_host.w_idle_cycles;
      cycles(window);
      window_end = cycle;
      beats = board.w_beats - beats_start;
      $display("workload window: %0d ingress beats, %0d cycles with a beat refused, %0d with none offered, %0d with no W beat",
               u_transport.beats_taken - ingress_start, u_transport.refused_cycles - refused_start,
               u_transport.empty_cycles - empty_start, u_host.w_idle_cycles - w_idle_start);
      $display("FIGURE write_beats_per_kcycle %0d", beats * 1000 / (window_end - window_start));
      $display("workload: %0d W beats in %0d cycles, %0d ingress beats", beats, window_end - window_start,
               u_transport.beats_taken);
      if (beats * 1000 / (window_end - window_start) < 900)
        fail($sformatf("throughput %0d W beats per 1000 cycles, below 900", beats * 1000 / (window_end - window_start)));
      finish_run();
    endtask

    // RUN: LATENCY
    task run_latency();
      int queues[$] = '{0, 9, 18, 27, 4, 13, 22, 31, 3, 12};
      bit [63:0] mask = 0;
      foreach (queues[i]) begin
        configure_queue(queues[i], 0, 4);
        mask[queues[i]] = 1;
      end
      set_enables(mask);
      serving = 1;
      for (int i = 0; i < 30; i++) begin
        int length = (i < 4) ? i * 32 / 3 : $urandom_range(COMPLETION_PAYLOAD);
        if (i == 3) length = 32;
        wait_idle();
        cycles(20 + $urandom_range(20));
        send(queues[i % queues.size()], length);
        wait_idle();
      end
      $display("latency: %0d messages of 0 to 32 bytes", board.latency_count);
      foreach (board.latency_log[i]) $display("  %s", board.latency_log[i]);
      $display("FIGURE small_latency_cycles %0d", board.latency_worst);
      if (board.latency_count != 30) fail($sformatf("%0d latencies measured, expected 30", board.latency_count));
      if (board.latency_worst > 13) fail($sformatf("small message latency %0d edges, above 13", board.latency_worst));
      overfill_shares('{0, 9, 18, 27});
      finish_run();
    endtask

    // SHARE OVERFLOW
    function void push_descriptor(int queue, int entries, int length);
      for (int i = 0; i < entries; i++) begin
        entry_t entry;
        entry.length = length;
        entry.address = allocate(length, 0, 0);
        u_fetcher.push(queue, entry, i == entries - 1);
      end
    endfunction

    // Until the model has heard of every entry sent to the queue.
    task wait_told(int queue);
      while (u_fetcher.waiting(queue) > 0 || u_fetcher.delayed_entries(queue) > 0) @(posedge core_clk);
    endtask

    // Until every entry of the queue is in the cache or reported free.
    task wait_reported(int queue);
      int waited = 0;
      wait_told(queue);
      while (model.queues[queue].taken.size() > 0 || model.queues[queue].drops_unreported > 0) begin
        @(posedge core_clk);
        if (++waited > 20000) fail($sformatf("bench: queue %0d never had its slots reported", queue));
      end
    endtask

    // The share is topped up to exactly full, then a message takes one descriptor, and one
    // entry more is offered up to 12 cycles before its beat or up to 36 after.
    task overfill_at_message_ends(int queue, int rounds);
      for (int k = 0; k < rounds; k++) begin
        bit [15:0] started = model.queues[queue].started;
        int lead = $urandom_range(47);
        for (int i = cache_room(queue); i > 0; i--) push_descriptor(queue, 1, 64);
        wait_told(queue);
        if (lead < 12) push_descriptor(queue, 1, 64);
        send(queue, 33 + $urandom_range(31));
        while (model.queues[queue].started == started) @(posedge core_clk);
        if (lead >= 12) begin
          cycles(lead - 12);
          push_descriptor(queue, 1, 64);
        end
        wait_told(queue);
        if (model.queues[queue].undecided) u_register.port.check(queue_register(queue, FILL_DROPS));
      end
    endtask

    // The share fills inside a descriptor, so its held entries go with the drop, and a short
    // descriptor is later dropped whole. Every queue takes fresh descriptors afterwards.
    task overfill_shares(int queues[$]);
      note("cache shares overflow inside a descriptor on each local queue");
      foreach (queues[i]) begin
        push_descriptor(queues[i], 2, 64);
        for (int d = 0; d < 7; d++) push_descriptor(queues[i], 4, 64);
        push_descriptor(queues[i], 4, 64);
        push_descriptor(queues[i], 2, 64);
        push_descriptor(queues[i], 3, 64);
      end
      while (u_fetcher.backlog.size() > 0) @(posedge core_clk);
      cycles(SETTLE);
      foreach (queues[i]) begin
        if (model.queues[queues[i]].fill_drops != 7 || model.queues[queues[i]].posted.size() != 9)
          fail($sformatf("bench: queue %0d share overflow left %0d drops and %0d descriptors", queues[i],
                         model.queues[queues[i]].fill_drops, model.queues[queues[i]].posted.size()));
        u_register.port.check(queue_register(queues[i], FILL_DROPS));
        u_register.port.write(queue_register(queues[i], FILL_DROPS), 32'h5);
        u_register.port.check(queue_register(queues[i], FILL_DROPS));
      end

      for (int k = 0; k < 9; k++) foreach (queues[i]) send(queues[i], 100);
      wait_idle();

      note("fresh descriptors after the overflow, with a fifth entry that closes the first");
      foreach (queues[i]) push_descriptor(queues[i], 6, 64);
      foreach (queues[i]) begin
        send(queues[i], 250);
        send(queues[i], 120);
      end
      wait_idle();
      foreach (queues[i]) u_register.port.check(queue_register(queues[i], FILL_DROPS));
    endtask

    // RUN: SCATTER
    task run_scatter();
      int partial_queue = 25;
      int fifth_queue = 26;
      int starved_queue = 15;
      entry_t entry;
      split_choices = '{0, 1, 17, 33, 64, 100, 255, 511};
      standard_queues(16, 5);
      void'(fed_queues.pop_back());   // queue 15 gets no descriptor
      large_max = 3000;
      max_entries = 4;
      short_percent = 15;
      cross_percent = 35;
      aligned_percent = 10;
      capacity_slack = 200;
      zero_percent = 8;
      u_transport.gap_percent = 20;
      u_fetcher.gap_percent = 20;
      feeding = 1;
      cycles(300);
      generating = 1;
      cycles(12000);
      generating = 0;
      wait_idle();
      if (model.queues[starved_queue].started == 0) fail("bench: the starved queue got no message");

      note("descriptor still loading when the message arrives");
      configure_queue(partial_queue, 64, 4);
      enable_queue(partial_queue, 1);
      entry.length = 300;
      entry.address = allocate(300, 0, 1);
      u_fetcher.push(partial_queue, entry, 0);
      entry.length = 150;
      entry.address = allocate(150, 0, 0);
      u_fetcher.push(partial_queue, entry, 0);
      cycles(SETTLE + 10);
      send(partial_queue, 500);
      wait_idle();
      entry.length = 200;
      entry.address = allocate(200, 0, 0);
      u_fetcher.push(partial_queue, entry, 1);
      cycles(SETTLE + 10);
      if (!descriptor_ready(partial_queue)) fail("bench: partial descriptor not posted");
      send(partial_queue, 64 + 640);
      wait_idle();

      note("a fifth entry without fill_last starts a new descriptor");
      configure_queue(fifth_queue, 0, 4);
      enable_queue(fifth_queue, 1);
      for (int i = 0; i < 6; i++) begin
        entry.length = 100 + 37 * i;
        entry.address = allocate(entry.length, 0, i == 2);
        u_fetcher.push(fifth_queue, entry, i == 5);
      end
      cycles(SETTLE + 10);
      send(fifth_queue, 900);
      send(fifth_queue, 200);
      send(fifth_queue, 900);
      wait_idle();

      note("entry lengths over 65,536");
      entry.length = 32'h0001_0005;
      entry.address = allocate(65536, 0, 0);
      u_fetcher.push(fifth_queue, entry, 0);
      entry.length = 0;
      entry.address = allocate(1, 0, 0);
      u_fetcher.push(fifth_queue, entry, 1);
      cycles(SETTLE + 10);
      send(fifth_queue, 1100);
      wait_idle();

      // Entry reads of the scatter engine and head loads keep the slice's cache port
      // busy, so back-to-back entries for the same slice need the entry credits to hold
      // the fill port.
      note("entries for one slice back to back while its scatter engine reads entries");
      feeding = 0;
      u_fetcher.gap_percent = 0;
      while (u_fetcher.backlog.size() > 0) @(posedge core_clk);
      configure_queue(22, 0, 4);
      configure_queue(30, 0, 4);
      enable_queue(22, 1);
      enable_queue(30, 1);
      for (int i = 0; i < CACHE_SHARE; i++) begin
        entry.length = 16;
        entry.address = allocate(16, 0, 0);
        u_fetcher.push(22, entry, i % 4 == 3);
      end
      cycles(SETTLE + 10);
      for (int i = 0; i < CACHE_SHARE; i++) begin
        entry.length = 16;
        entry.address = allocate(16, 0, 0);
        u_fetcher.push(30, entry, i % 4 == 3);
      end
      for (int i = 0; i < CACHE_SHARE / 4; i++) send(22, 64);
      cycles(SETTLE + 10);
      for (int i = 0; i < CACHE_SHARE / 4; i++) send(30, 64);
      wait_idle();
      finish_run();
    endtask

    // RUN: ORDERING
    task run_ordering();
      int queue_a = 5;
      int queue_b = 13;
      int queue_c = 6;
      int others[$] = '{0, 1, 2, 3, 4, 7};
      entry_t entry;
      configure_queue(queue_a, 0, 5);
      configure_queue(queue_b, 64, 5);
      configure_queue(queue_c, 64, 5);
      foreach (others[i]) configure_queue(others[i], 128, 5);
      set_enables(64'h0000_0000_0000_20FF);
      serving = 1;
      traffic_queues = others;
      fed_queues = others;
      large_max = 1500;
      feeding = 1;
      cycles(200);

      note("case A: completion, then a message of two bursts on the same ID");
      u_host.latency_min = '{32, 32, 90};
      u_host.latency_max = '{40, 40, 96};
      generating = 1;
      for (int i = 0; i < 8; i++) begin
        entry.length = 1024;
        entry.address = allocate(1024, 1, 0);
        u_fetcher.push(queue_a, entry, 1);
        cycles(SETTLE + 2);
        send(queue_a, $urandom_range(COMPLETION_PAYLOAD));
        send(queue_a, 600 + $urandom_range(400));
        cycles($urandom_range(100));
      end
      generating = 0;
      wait_idle();

      // Replays murphi_case_b in both forms: 48 B then 100 B as traced, and two messages
      // of 100 B as in the design review.
      note("case B: inline and scatter writes of two messages interleave on one ID");
      u_host.latency_min = '{32, 32, 32};
      u_host.latency_max = '{96, 96, 96};
      generating = 1;
      for (int i = 0; i < 12; i++) begin
        for (int k = 0; k < 2; k++) begin
          entry.length = 40;
          entry.address = allocate(40, 0, 0);
          u_fetcher.push(queue_b, entry, 1);
        end
        cycles(SETTLE + 2);
        send(queue_b, (i % 2 == 0) ? 100 : 48);
        send(queue_b, 100);
        cycles(200);
      end
      generating = 0;
      wait_idle();

      // Replays murphi_case_a: the response of C0 comes back first and must not count for W1.
      note("case A as traced: a fast completion response, then a slow inline write");
      u_host.latency_min = '{90, 32, 32};
      u_host.latency_max = '{96, 40, 40};
      for (int i = 0; i < 4; i++) begin
        send(queue_b, $urandom_range(COMPLETION_PAYLOAD));
        send(queue_b, 33 + $urandom_range(31));
        cycles($urandom_range(30));
      end
      wait_idle();

      note("case C: a completion ready while its own scatter write still waits");
      u_host.awready_percent = 25;
      u_host.wready_percent = 60;
      u_host.latency_min = '{32, 80, 32};
      u_host.latency_max = '{40, 96, 40};
      for (int i = 0; i < 16; i++) begin
        entry.length = 64;
        entry.address = allocate(64, 0, i % 4 == 0);
        u_fetcher.push(queue_c, entry, 1);
        cycles(SETTLE + 2);
        send(queue_c, 65 + $urandom_range(60));
        if (i % 3 == 0) send(queue_c, $urandom_range(COMPLETION_PAYLOAD));
      end
      wait_idle();
      u_host.awready_percent = 100;
      u_host.wready_percent = 100;
      u_host.latency_min = '{32, 32, 32};
      u_host.latency_max = '{40, 40, 40};

      // Replays murphi_case_c: one write of the message is acknowledged while the other
      // waits behind axi_awready, so nothing is outstanding on the ID.
      note("case C as traced: AW held after the first write of a message");
      for (int i = 0; i < 3; i++) begin
        rxe_message held;
        entry.length = 64;
        entry.address = allocate(64, 0, 0);
        u_fetcher.push(queue_c, entry, 1);
        cycles(SETTLE + 2);
        u_host.aw_hold_id = axi_id(queue_c);
        u_host.aw_hold_armed = 1;
        send(queue_c, 100);
        while (!u_host.aw_held) @(posedge core_clk);
        cycles(150);
        held = model.next_completion(queue_c);
        if (held == null || held.pending_bytes == 0 || u_host.outstanding != 0 || u_host.presented_aw == null)
          fail("bench: case C did not hold the second write");
        u_host.aw_held = 0;
        wait_idle();
      end

      // Replays murphi_release_missed: the responses of the two writes of queue 13 come on
      // consecutive cycles while a completion of queue 5, in the same slice, waits for the
      // write stream.
      note("equal compare: consecutive responses while another completion waits");
      for (int i = 0; i < 3; i++) begin
        u_host.b_held = 1;
        send(queue_b, 48);
        send(queue_b, 40 + $urandom_range(24));
        while (u_host.outstanding < 2) @(posedge core_clk);
        u_host.aw_held = 1;
        send(queue_a, $urandom_range(COMPLETION_PAYLOAD));
        cycles(60);
        if (model.next_completion(queue_a) == null) fail("bench: no completion waiting behind the held write stream");
        u_host.b_held = 0;
        cycles(4 + i);
        u_host.aw_held = 0;
        wait_idle();
      end
      finish_run();
    endtask

    // RUN: FRAMING
    task run_framing();
      int background_queues[$] = '{1, 3, 5, 7, 9, 11, 13, 15};
      entry_t entry;
      bit [63:0] mask = 0;
      int framed[$] = '{2, 10, 4, 12, 6};
      longint unsigned refused_before;
      configure_queue(2, 0, 4);
      configure_queue(10, 0, 4);
      configure_queue(4, 128, 4);
      configure_queue(12, 64, 4);
      configure_queue(6, 256, 4);
      foreach (background_queues[i]) configure_queue(background_queues[i], 100, 5);
      foreach (framed[i]) mask[framed[i]] = 1;
      foreach (background_queues[i]) mask[background_queues[i]] = 1;
      set_enables(mask);
      serving = 1;
      traffic_queues = background_queues;
      fed_queues = background_queues;
      foreach (framed[i]) fed_queues.push_back(framed[i]);
      large_max = 1200;
      feeding = 1;
      cycles(200);
      generating = 1;
      cycles(500);

      note("first beat while open, same slice, mid-burst");
      frame_case(2, 1000, 5, -1, 0, 10, 700);
      cycles(300);
      note("first beat while open, another slice");
      frame_case(2, 1000, 11, -1, 0, 3, 500);
      cycles(300);
      note("last beat early");
      frame_case(4, 1000, 7, 6, 0, -1, 0);
      cycles(300);
      frame_case(12, 900, 3, 2, 0, 5, 33);
      cycles(300);
      note("stated length reached without last, then stray beats");
      frame_case(4, 600, 10, -1, 2, 7, 1100);
      cycles(300);
      note("stray beats with no message open");
      push_strays(3);
      cycles(300);
      note("first beat cuts a message still in its inline part");
      frame_case(6, 2000, 3, -1, 0, 1, 40);
      cycles(300);
      generating = 0;
      wait_idle();

      note("queue disabled in the middle of its message");
      generating = 1;
      disable_mid_message(12, 2000);
      generating = 0;
      wait_idle();

      note("pkt_ready on an idle engine: one cycle low for each close by a first beat");
      refused_before = ready_low_cycles;
      frame_case(2, 1000, 3, -1, 0, 10, 40);
      wait_idle();
      frame_case(2, 700, 2, -1, 0, 5, 20);
      wait_idle();
      if (ready_low_cycles - refused_before != 2)
        fail($sformatf("pkt_ready low for %0d cycles over two closes by a first beat, expected 2",
                       ready_low_cycles - refused_before));
      refused_before = ready_low_cycles;
      frame_case(4, 1000, 3, 1, 0, 10, 40);
      frame_case(6, 40, 1, -1, 0, -1, 0);
      push_strays(2);
      wait_idle();
      if (ready_low_cycles != refused_before)
        fail($sformatf("pkt_ready low for %0d cycles with no close by a first beat",
                       ready_low_cycles - refused_before));

      // A first beat that closes its message at once leaves the slice in the cycle
      // in which it is accepted, so a burst of them keeps pkt_ready high.
      note("small first beats without pkt_last back to back on one slice");
      configure_queue(17, 0, 4);
      configure_queue(25, 32, 4);
      mask[17] = 1;
      mask[25] = 1;
      set_enables(mask);
      refused_before = ready_low_cycles;
      for (int i = 0; i < 24; i++)
        push_beats(1 + SLICES * (i % 4), $urandom_range(COMPLETION_PAYLOAD), 0, 1, 1, -1);
      wait_idle();
      if (ready_low_cycles != refused_before)
        fail($sformatf("pkt_ready low for %0d cycles over small first beats that close at once",
                       ready_low_cycles - refused_before));
      finish_run();
    endtask

    // Beats 0 to count - 1 of a message, with pkt_last on beat last_at (-1: on none), then strays and the
    // message that follows, all pushed at once so that no background message comes between them.
    task frame_case(int queue, int length, int count, int last_at, int strays, int next_queue,
                    int next_length);
      int waited = 0;
      bit was_generating = generating;
      generating = 0;
      while (!can_send(queue, length) || (next_queue >= 0 && !can_send(next_queue, next_length))
             || u_transport.backlog_beats() > 0) begin
        @(posedge core_clk);
        if (++waited > 20000) fail($sformatf("queue %0d never ready for a framing case", queue));
      end
      push_beats(queue, length, 0, count, 1, last_at);
      push_strays(strays);
      if (next_queue >= 0) push_message(next_queue, next_length);
      while (u_transport.backlog_beats() > 0) @(posedge core_clk);
      generating = was_generating;
    endtask

    function void push_strays(int count);
      for (int i = 0; i < count; i++)
        u_transport.push({16{32'($urandom)}}, 8'($urandom_range(15)), 16'd64, 0, i == count - 1);
    endfunction

    task disable_mid_message(int queue, int length);
      int beats = beats_of(length);
      int waited = 0;
      while (!can_send(queue, length) || u_transport.backlog_beats() > 0) begin
        @(posedge core_clk);
        if (++waited > 20000) fail($sformatf("queue %0d never ready", queue));
      end
      generating = 0;
      begin
        byte unsigned payload[];
        random_payload(payload, length);
        plan(queue, length);
        for (int k = 0; k < beats; k++) begin
          bit [511:0] data;
          for (int i = 0; i < 64; i++) data[8 * i +: 8] = (64 * k + i < length) ? payload[64 * k + i] : 8'd0;
          u_transport.push(data, 8'(queue), 16'(length), k == 0, k == beats - 1);
          if (k == beats / 2) begin
            while (u_transport.backlog_beats() > 0) @(posedge core_clk);
            pause_driver();
            enable_queue(queue, 0);
            serving = 1;
          end
        end
      end
      while (u_transport.backlog_beats() > 0) @(posedge core_clk);
      send(queue, 300);
      send(queue, 10);
      while (u_transport.backlog_beats() > 0) @(posedge core_clk);
      cycles(50);
      pause_driver();
      enable_queue(queue, 1);
      serving = 1;
      send(queue, 500);
    endtask

    // RUN: STALLS
    task run_stalls();
      standard_queues(16, 6);
      u_host.awready_percent = 70;
      u_host.wready_percent = 55;
      u_host.stall_percent = 1;
      u_host.stall_min = 20;
      u_host.stall_max = 150;
      u_transport.gap_percent = 10;
      large_max = 2500;
      feeding = 1;
      cycles(200);
      generating = 1;
      fork
        cycles(15000);
        change_attributes();
      join
      generating = 0;
      wait_idle();
      $display({$sformatf("write attributes: %0d AWs shown after a write, %0d while one was in flight",
                          board.shown_after_write, board.shown_during_write),
                $sformatf(" (%0d with the new value), %0d waited across one", board.shown_during_new,
                          board.waited_across_write)});
      if (board.shown_after_write == 0 || board.shown_during_write == 0 || board.waited_across_write == 0)
        fail("bench: the attribute writes did not meet all three cases of AW timing");
      u_register.port.check(WRITE_ATTRIBUTES);
      u_host.awready_percent = 100;
      u_host.wready_percent = 100;
      u_host.stall_percent = 0;
      note("inline room filled behind a held write stream");
      fill_inline_room();
      finish_run();
    endtask

    // WRITE ATTRIBUTES UNDER TRAFFIC
    // The writes take turns: one with an AW held across it, one with an AW held until it
    // is in flight, and one under the run's own back-pressure. Consecutive values differ,
    // and each attribute bit is written as 0 and as 1.
    task change_attributes();
      bit [31:0] values[$] = '{32'hFFFF_FFFF, 32'h0000_0080, 32'hA5A5_A5D5, 32'h0000_002A, 32'h1234_5673,
                               32'h0000_000C};
      cycles(2000);
      note("WRITE_ATTRIBUTES written under traffic");
      foreach (values[i]) begin
        if (i % 3 == 2) u_register.port.write(WRITE_ATTRIBUTES, values[i]);
        else write_attributes_held(values[i], i % 3 == 0);
        cycles(1500 + $urandom_range(300));
      end
    endtask

    // An AW waits from before reg_req of the write. With across set, it is let go only
    // after reg_ack. Otherwise it is let go as reg_req rises, with W taken at full rate,
    // so that the writes queued behind it show their AWs between reg_req and reg_ack.
    task write_attributes_held(bit [31:0] value, bit across);
      int waited = 0;
      int stall_percent = u_host.stall_percent;
      int wready_percent = u_host.wready_percent;
      if (!across) begin
        u_host.stall_percent = 0;
        u_host.wready_percent = 100;
      end
      u_host.aw_held = 1;
      cycles(200);
      while (u_host.presented_aw == null) begin
        @(posedge core_clk);
        if (++waited > 5000) fail("bench: no AW waits for the attribute write");
      end
      fork
        u_register.port.write(WRITE_ATTRIBUTES, value);
        if (!across) begin
          while (!model.attributes_changing) @(posedge core_clk);
          u_host.aw_held = 0;
        end
      join
      cycles(20);
      u_host.aw_held = 0;
      u_host.stall_percent = stall_percent;
      u_host.wready_percent = wready_percent;
    endtask

    // RUN: REGISTERS
    task run_registers();
      bit [15:0] queue_offsets[$] = '{SPLIT, RING_SIZE, RING_BASE_LO, RING_BASE_HI, INLINE_BASE_LO, INLINE_BASE_HI,
                                     CONSUMER, PRODUCER, STARTED, OVERRUNS, FILL_DROPS};
      bit [15:0] writable[$] = '{SPLIT, RING_SIZE, RING_BASE_LO, RING_BASE_HI, INLINE_BASE_LO, INLINE_BASE_HI, CONSUMER};
      bit [31:0] attribute_values[$] = '{32'hFFFF_FFFF, 32'hFFFF_FF80, 32'h0000_0055, 32'h8000_00AA, 32'h0000_0002};
      bit [15:0] unmapped[$] = '{16'h000C, 16'h0018, 16'h001C, 16'h002C, 16'h0030, 16'h0048, 16'h0100, 16'h4000,
                                 16'h4008, 16'h7FFC, 16'h802C, 16'h803C, 16'h8100, 16'h9140, 16'h8200, 16'h8228,
                                 16'h8380, 16'h83C4, 16'h83FC, 16'h8400, 16'h8FC0, 16'hF3C8, 16'hFFFC};
      bit [15:0] misaligned[$] = '{16'h0001, 16'h0002, 16'h0003, 16'h000A, 16'h0012, 16'h8001, 16'h8006, 16'h904B,
                                   16'h83C1};
      entry_t entry;

      note("reset values");
      u_register.port.check(ID);
      u_register.port.check(CONFIG);
      u_register.port.check(WRITE_ATTRIBUTES);
      u_register.port.check(ENABLE_LO);
      u_register.port.check(ENABLE_HI);
      u_register.port.check(DROPPED_MESSAGES);
      u_register.port.check(STRAY_BEATS);
      u_register.port.check(FRAMING_CLOSES);
      for (int queue = 0; queue < QUEUES; queue++)
        foreach (queue_offsets[i]) u_register.port.check(queue_register(queue, queue_offsets[i]));
      for (int slice = 0; slice < SLICES; slice++) u_register.port.check(slice_register(slice));

      note("every writable register, then read back");
      foreach (attribute_values[i]) begin
        u_register.port.write(WRITE_ATTRIBUTES, attribute_values[i]);
        u_register.port.check(WRITE_ATTRIBUTES);
      end
      u_register.port.write(WRITE_ATTRIBUTES, $urandom);
      u_register.port.write(ENABLE_LO, $urandom);
      u_register.port.write(ENABLE_HI, $urandom);
      for (int queue = 0; queue < QUEUES; queue++)
        foreach (writable[i]) u_register.port.write(queue_register(queue, writable[i]), $urandom);
      u_register.port.check(WRITE_ATTRIBUTES);
      u_register.port.check(ENABLE_LO);
      u_register.port.check(ENABLE_HI);
      for (int queue = 0; queue < QUEUES; queue++)
        foreach (writable[i]) u_register.port.check(queue_register(queue, writable[i]));

      note("read-only registers refuse writes");
      u_register.port.write(ID, 32'hFFFF_FFFF);
      u_register.port.write(CONFIG, 32'h0);
      for (int queue = 0; queue < QUEUES; queue += 7) begin
        u_register.port.write(queue_register(queue, PRODUCER), $urandom);
        u_register.port.write(queue_register(queue, STARTED), $urandom);
        u_register.port.check(queue_register(queue, PRODUCER));
        u_register.port.check(queue_register(queue, STARTED));
      end
      u_register.port.check(ID);
      u_register.port.check(CONFIG);

      note("unmapped and misaligned addresses");
      foreach (unmapped[i]) begin
        u_register.port.check(unmapped[i]);
        u_register.port.write(unmapped[i], $urandom);
      end
      for (int local_queue = QUEUES_PER_SLICE; local_queue < 15; local_queue++) begin
        u_register.port.check(16'h8000 + 16'h1000 * 16'(local_queue % SLICES) + 16'h40 * 16'(local_queue));
        u_register.port.write(16'h8000 + 16'h40 * 16'(local_queue) + SPLIT, 32'h80);
      end
      foreach (misaligned[i]) begin
        u_register.port.check(misaligned[i]);
        u_register.port.write(misaligned[i], 32'hFFFF_FFFF);
      end
      u_register.port.check(WRITE_ATTRIBUTES);
      u_register.port.check(ENABLE_LO);
      u_register.port.check(queue_register(0, SPLIT));
      u_register.port.check(queue_register(0, RING_SIZE));
      u_register.port.check(queue_register(1, SPLIT));

      note("split points above 256");
      begin
        bit [31:0] values[$] = '{257, 300, 511, 32'hFFFF_FFFF, 256, 255};
        foreach (values[k]) begin
          u_register.port.write(queue_register(21, SPLIT), values[k]);
          u_register.port.check(queue_register(21, SPLIT));
        end
      end

      note("every counter counts and clears");
      standard_queues(8, 1);
      reading[3] = 0;
      set_enables(64'h0000_0000_0000_00FF);
      send(3, 10);
      send(3, 20);
      while (board.completions_acked[3] < 2) @(posedge core_clk);
      for (int i = 0; i < 2; i++) begin
        byte unsigned payload[];
        random_payload(payload, 10 + i);
        u_transport.push_message(3, 10 + i, payload);
      end
      send(8, 10);                    // disabled
      send(200, 10);                  // absent
      push_strays(2);
      cycles(100);
      frame_case(0, 300, 2, -1, 0, 0, 40);
      for (int i = 0; i < CACHE_SHARE / 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          entry.length = 64;
          entry.address = allocate(64, 1, 0);
          u_fetcher.push(5, entry, k == 3);
        end
      end
      entry.address = allocate(64, 1, 0);
      u_fetcher.push(5, entry, 1);
      u_host.inject_stray({3'd6, 4'd9}, 2'b00);
      u_host.inject_stray({3'd2, 4'd15}, 2'b10);
      u_host.inject_stray({3'd2, 4'd1}, 2'b00);
      cycles(400);

      // every other queue: a full share, then one entry more
      for (int round = 0; round <= CACHE_SHARE; round++) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (queue == 5) continue;
          entry.length = 64;
          entry.address = allocate(64, 1, 0);
          u_fetcher.push(queue, entry, round % 4 == 3 || round == CACHE_SHARE);
        end
      end
      while (u_transport.backlog_beats() > 0 || u_fetcher.backlog.size() > 0 || !u_host.idle())
        @(posedge core_clk);
      cycles(100);
      pause_driver();
      check_counters();
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (model.queues[queue].fill_drops != 1)
          fail($sformatf("bench: queue %0d dropped %0d fill entries, expected 1", queue,
                         model.queues[queue].fill_drops));
        if (!used[queue]) u_register.port.check(queue_register(queue, FILL_DROPS));
      end
      if (model.queues[3].overruns != 2 || model.dropped_messages != 2 || model.stray_beats != 2
          || model.framing_closes != 1 || model.queues[5].fill_drops != 1 || model.stray_responses[6] != 1
          || model.stray_responses[2] != 2)
        fail("bench: the counter events did not all happen");
      u_register.port.write(DROPPED_MESSAGES, 32'h1234);
      u_register.port.write(STRAY_BEATS, 0);
      u_register.port.write(FRAMING_CLOSES, 32'hFFFF_FFFF);
      u_register.port.write(queue_register(3, OVERRUNS), 1);
      u_register.port.write(queue_register(5, FILL_DROPS), 0);
      for (int slice = 0; slice < SLICES; slice++) u_register.port.write(slice_register(slice), $urandom);
      check_counters();
      reading[3] = 1;
      serving = 1;
      finish_run();
    endtask

    // RUN: CORE RESET
    // A queue holds state while a completion of it waits or a response on its ID is due.
    function bit holds_state(int queue);
      bit [6:0] id = axi_id(queue);
      if (model.queues[queue].waiting.size() > 0) return 1;
      return u_host.responses.exists(id) && u_host.responses[id].size() > 0;
    endfunction

    // Raise a register access, and assert a core reset of `length` cycles in the core
    // cycle `delay` cycles after reg_req rises.
    task access_met_by_reset(bit write, bit [15:0] address, bit [31:0] data, int delay, int length,
                             output bit [31:0] rdata, output bit error);
      u_register.port.lock();
      fork
        begin
          u_register.port.raise(write, address, data);
          u_register.port.wait_ack(rdata, error);
          u_register.port.release_request();
        end
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge core_clk);
          #(core_period * 0.4);
          core_rst_n = 0;
          forget_traffic();
          repeat (length) @(posedge core_clk);
          #(core_period * 0.45);
          core_rst_n = 1;
        end
      join
      u_register.port.unlock();
    endtask

    // A write reported failed must change nothing, and a read must end with
    // reg_error or with its register's value.
    task register_cut_by_reset();
      int lengths[3] = '{4, 6, 8};
      bit [31:0] rdata;
      bit [31:0] value;
      bit error;
      bit read_error;
      string problem;

      u_transport.active = 0;
      u_fetcher.active = 0;
      foreach (lengths[i]) begin
        for (int delay = 0; delay <= 8; delay++) begin
          access_met_by_reset(1, ENABLE_LO, 32'h0000_00FF, delay, lengths[i], rdata, error);
          if (!error) begin
            problem = model.write_done(ENABLE_LO, 32'h0000_00FF, 0);
            if (problem != "") fail(problem);
          end
          cycles(4);
          u_register.port.access(0, ENABLE_LO, 0, value, read_error);
          if (error && value != 0)
            fail($sformatf("write of ENABLE_LO ended with reg_error (reset %0d cycles after reg_req, %0d long), %s",
                           delay, lengths[i], $sformatf("and ENABLE_LO reads 0x%08h", value)));
          problem = model.read_done(ENABLE_LO, value, read_error);
          if (problem != "") fail(problem);
        end
        for (int delay = 12; delay <= 32; delay++) begin
          access_met_by_reset(0, ID, 0, delay, lengths[i], rdata, error);
          if (!error) begin
            problem = model.read_done(ID, rdata, 0);
            if (problem != "")
              fail($sformatf("read of ID without reg_error at a reset %0d cycles after reg_req (%0d long): %s",
                             delay, lengths[i], problem));
          end
          cycles(4);
        end
      end
      u_register.port.write(ENABLE_LO, 0);
      u_transport.active = 1;
      u_fetcher.active = 1;
    endtask

    task run_core_reset();
      bit [63:0] all = '1;
      bit [31:0] rdata;
      bit error;
      entry_t entry;
      int start;
      int long_queue = 24;            // split 0, fed only by the run
      int cut_beat = 1 + $urandom_range(6);
      int cut_queue;
      rxe_burst cut;

      note("register accesses met by a core reset");
      register_cut_by_reset();

      for (int queue = 0; queue < QUEUES; queue++) begin
        configure_queue(queue, split_choices[queue % split_choices.size()], 5);
        if (queue == long_queue) continue;
        traffic_queues.push_back(queue);
        fed_queues.push_back(queue);
      end
      set_enables(all);
      serving = 1;
      large_max = 1500;
      feeding = 1;
      cycles(300);
      generating = 1;
      cycles(1000);
      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_004B);
      cycles(1500);

      note("slow responses, then a message on every queue");
      // Responses due after the reset are never returned, so every write issued from
      // here on stays outstanding until the reset.
      u_host.latency_min = '{6000, 6000, 6000};
      u_host.latency_max = '{6100, 6100, 6100};
      generating = 0;
      feeding = 0;
      cycles(100);
      for (int queue = 0; queue < QUEUES; queue++) send(queue, $urandom_range(COMPLETION_PAYLOAD));
      start = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        while (!holds_state(queue) || model.queues[queue].started == 0) begin
          @(posedge core_clk);
          if (++start > 3000) fail($sformatf("bench: queue %0d holds no state before the reset", queue));
        end
      end

      note($sformatf("hold W after beat %0d of a burst of more beats", cut_beat));
      entry.length = 1024;
      entry.address = ((next_buffer >> 12) + 1) << 12;
      next_buffer = entry.address + entry.length;
      u_fetcher.push(long_queue, entry, 1);
      cycles(SETTLE + 2);
      pause_driver();
      u_host.w_cut_beats = cut_beat;
      send(long_queue, 1024);
      start = 0;
      while (!u_host.w_held) begin
        @(posedge core_clk);
        if (++start > 3000) fail("bench: no burst long enough to hold");
      end
      cycles(4);
      if (u_host.address_queue.size() == 0) fail("bench: the held burst has no address");
      cut = u_host.address_queue[0];
      cut_queue = cut.owner.queue;
      if (cut.beats_seen != cut_beat || cut.beats <= cut_beat)
        fail($sformatf("bench: held burst has %0d of %0d beats, expected %0d", cut.beats_seen, cut.beats, cut_beat));

      note("register access cut by the reset");
      fork
        begin
          u_register.port.lock();
          u_register.port.raise(0, queue_register(9, RING_BASE_LO), 0);
          u_register.port.wait_ack(rdata, error);
          if (!error) fail("register access cut by core reset ended without reg_error");
          u_register.port.release_request();
          u_register.port.unlock();
        end
        begin
          @(posedge reg_req);
          #(core_period * 1.3);
          u_transport.active = 0;
          u_fetcher.active = 0;
          #(core_period * 0.2);
          if (u_host.address_queue.size() == 0 || u_host.address_queue[0] != cut
              || cut.beats_seen != cut_beat || u_host.outstanding == 0)
            fail("bench: the reset cut no burst");
          for (int queue = 0; queue < QUEUES; queue++)
            if (!holds_state(queue)) fail($sformatf("bench: queue %0d holds no state at the reset", queue));
          note($sformatf("reset in burst 0x%0h of %s at beat %0d of %0d, %0d writes outstanding", cut.address,
                         cut.owner.describe(), cut_beat, cut.beats, u_host.outstanding));
          core_rst_n = 0;
          forget_traffic();
        end
      join
      reset_tail(20);
      cfg_cycles(20);
      if (reg_ack !== 1'b0) fail("reg_ack high after the cut access");
      u_register.port.check(WRITE_ATTRIBUTES);

      // Replays murphi_reset_stale_response: the engine must count nothing of the writes
      // that were outstanding, so a response now is stray and the next message waits for
      // its own write.
      note("stale response: the queue of the cut burst starts again");
      u_host.latency_min = '{150, 32, 32};
      u_host.latency_max = '{160, 40, 40};
      u_host.inject_stray(axi_id(cut_queue), 2'b00);
      configure_queue(cut_queue, 64, 4);
      enable_queue(cut_queue, 1);
      send(cut_queue, 48);
      wait_idle();
      u_register.port.check(slice_register(cut_queue % SLICES));
      if (model.stray_responses[cut_queue % SLICES] != 1 || model.completed_count != 1)
        fail("bench: the stale response case did not run as planned");
      u_host.latency_min = '{32, 32, 32};
      u_host.latency_max = '{96, 96, 96};

      note("fresh state: every queue again");
      foreach (used[q]) used[q] = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        configure_queue(queue, split_choices[(queue + 3) % split_choices.size()], 4);
      set_enables(all);
      serving = 1;
      feeding = 1;
      cycles(300);
      generating = 1;
      cycles(3000);
      generating = 0;
      feeding = 0;
      for (int queue = 0; queue < QUEUES; queue++) send(queue, (queue % 4 == 0) ? 700 : $urandom_range(200));
      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_001C);
      wait_idle();
      check_counters();

      note("an idle reset, then every port offered in the first cycle after it");
      pause_driver();
      u_transport.active = 0;
      u_fetcher.active = 0;
      cycles(2);
      #(core_period * 0.4);
      core_rst_n = 0;
      forget_traffic();
      cycles(6);
      u_transport.active = 1;
      u_fetcher.active = 1;
      u_transport.push({16{32'h5a5a_a5a5}}, 8'd17, 16'd100, 0, 1);
      u_transport.push({16{32'h0123_4567}}, 8'd9, 16'd20, 1, 1);
      entry.address = allocate(500, 0, 0);
      entry.length = 500;
      u_fetcher.push(9, entry, 1);
      cycles(10);
      #(core_period * 0.6);
      fork
        core_rst_n = 1;
        begin
          string problem;
          u_register.port.lock();
          u_register.port.raise(0, WRITE_ATTRIBUTES, 0);
          u_register.port.wait_ack(rdata, error);
          problem = model.read_done(WRITE_ATTRIBUTES, rdata, error);
          if (problem != "") fail({"first access after core reset: ", problem});
          u_register.port.release_request();
          u_register.port.unlock();
        end
      join
      u_register.port.check(ID);
      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_0031);
      wait_idle();
      if (model.stray_beats != 1 || model.dropped_messages != 1 || model.queues[9].posted.size() != 1)
        fail("bench: the beats and entry offered after reset were not all taken");
      foreach (used[q]) used[q] = 0;
      configure_queue(9, 0, 3);
      enable_queue(9, 1);
      serving = 1;
      send(9, 400);
      send(9, 12);
      finish_run();
    endtask

    // Keep core_rst_n low for a while, then release it between edges.
    task reset_tail(int length);
      cycles(4);
      u_transport.active = 1;
      u_transport.push({16{32'hdead_beef}}, 8'd1, 16'd64, 1, 1);
      cycles(length);
      u_transport.active = 0;
      u_transport.flush();
      cycles(1);
      #(core_period * 0.45);
      core_rst_n = 1;
      cycles(4);
      u_transport.active = 1;
      u_fetcher.active = 1;
    endtask

    // RUN: CFG RESET
    task run_cfg_reset();
      bit [31:0] rdata;
      bit error;
      standard_queues(16, 6);
      feeding = 1;
      cycles(200);
      generating = 1;
      cycles(500);
      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_006E);
      cycles(1000);
      configure_queue(24, 0, 3);
      reading[24] = 0;

      note("a write cut in mid-access");
      u_register.port.lock();
      u_register.port.raise(1, queue_register(24, RING_BASE_LO), 32'h1234_5600);
      model.write_unknown(queue_register(24, RING_BASE_LO), 32'h1234_5600);
      cfg_cycles(2);
      if (reg_ack) fail("bench: register access finished before the cut");
      #(cfg_period * 0.3);
      cfg_rst_n = 0;
      u_register.drop();
      cfg_cycles(6);
      #(cfg_period * 0.4);
      cfg_rst_n = 1;
      u_register.port.raise(0, queue_register(24, RING_BASE_LO), 0);
      u_register.port.wait_ack(rdata, error);
      u_register.port.release_request();
      begin
        string problem = model.read_done(queue_register(24, RING_BASE_LO), rdata, error);
        if (problem != "") fail({"first access after cfg reset: ", problem});
      end
      u_register.port.unlock();
      cycles(1000);

      note("a read cut in mid-access");
      u_register.port.lock();
      u_register.port.raise(0, ID, 0);
      cfg_cycles(1);
      #(cfg_period * 0.6);
      cfg_rst_n = 0;
      u_register.drop();
      cfg_cycles(5);
      #(cfg_period * 0.3);
      cfg_rst_n = 1;
      u_register.port.unlock();
      u_register.port.check(CONFIG);
      u_register.port.check(WRITE_ATTRIBUTES);
      cycles(1000);

      note("mid-traffic with no access, then an access in the first cycle after");
      u_register.port.lock();
      cfg_cycles(1);
      #(cfg_period * 0.7);
      cfg_rst_n = 0;
      cfg_cycles(8);
      #(cfg_period * 0.1);
      cfg_rst_n = 1;
      u_register.port.raise(0, WRITE_ATTRIBUTES, 0);
      u_register.port.wait_ack(rdata, error);
      u_register.port.release_request();
      u_register.port.unlock();
      begin
        string problem = model.read_done(WRITE_ATTRIBUTES, rdata, error);
        if (problem != "") fail({"first access after cfg reset: ", problem});
      end
      u_register.port.check(ID);
      u_register.port.write(queue_register(24, RING_BASE_LO), 32'h0042_0000);
      u_register.port.check(queue_register(24, RING_BASE_LO));
      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_0017);
      cycles(2000);
      finish_run();
    endtask

    // RUN: OVERRUN
    task run_overrun();
      int full_queue = 9;
      int drop_queue = 17;
      int table_queues[$] = '{2, 11, 27};
      int refused;
      int start;
      int others[$];
      int single_queues[$];
      int drops_before[QUEUES];
      int drops;
      bit [15:0] started[QUEUES];
      entry_t entry;
      bit [63:0] mask = 0;
      longint unsigned completed_before;
      for (int i = 0; i < 14; i++) others.push_back((i < 8) ? i : i + 10);
      foreach (others[i]) begin
        configure_queue(others[i], split_choices[i % split_choices.size()], 6);
        mask[others[i]] = 1;
      end
      configure_queue(full_queue, 64, 2);
      configure_queue(drop_queue, 0, 4);
      mask[full_queue] = 1;
      mask[drop_queue] = 1;
      set_enables(mask);
      serving = 1;
      traffic_queues = others;
      fed_queues = others;
      fed_queues.push_back(full_queue);
      large_max = 2000;
      feeding = 1;
      cycles(200);
      generating = 1;
      reading[full_queue] = 0;

      note("fill the ring of a queue whose host has stopped reading");
      send(full_queue, 10);
      send(full_queue, 200);
      send(full_queue, 900);
      send(full_queue, 50);
      while (board.completions_acked[full_queue] < 4) @(posedge core_clk);

      // Replays murphi_ring_full_release: every reserved slot gets its completion while
      // CONSUMER is still 0.
      u_register.port.check(queue_register(full_queue, CONSUMER));
      u_register.port.check(queue_register(full_queue, PRODUCER));
      u_register.port.check(queue_register(full_queue, STARTED));
      if (model.queues[full_queue].producer != 4 || model.queues[full_queue].consumer != 0)
        fail("bench: the ring of the full queue is not as planned");
      completed_before = model.completed_count;
      for (int i = 0; i < 6; i++) begin
        int length = (i % 3 == 0) ? 20 : (i % 3 == 1) ? 150 : 1200;
        byte unsigned payload[];
        random_payload(payload, length);
        u_transport.push_message(full_queue, length, payload);
      end
      cycles(3000);
      if (model.completed_count - completed_before < 20)
        fail($sformatf("only %0d completions on other queues while one ring was full",
                       model.completed_count - completed_before));

      note("overfill a cache share while other queues keep filling");
      for (int d = 0; d < CACHE_SHARE / 4 + 2; d++) begin
        for (int i = 0; i < 4; i++) begin
          entry.length = 128;
          entry.address = allocate(128, 0, 0);
          u_fetcher.push(drop_queue, entry, i == 3);
        end
      end
      cycles(500);
      generating = 0;
      wait_idle();
      pause_driver();
      u_register.port.check(queue_register(full_queue, OVERRUNS));
      u_register.port.check(queue_register(drop_queue, FILL_DROPS));
      if (model.queues[full_queue].overruns != 6 || model.queues[drop_queue].fill_drops != 8)
        fail("bench: overruns or fill drops not as planned");
      u_register.port.write(queue_register(full_queue, OVERRUNS), 0);
      u_register.port.check(queue_register(full_queue, OVERRUNS));

      note("reading resumes, and both queues work again");
      reading[full_queue] = 1;
      serving = 1;
      for (int i = 0; i < 6; i++) send(full_queue, (i % 2 == 0) ? 30 : 500);
      for (int i = 0; i < 6; i++) send(drop_queue, 300 + 50 * i);
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        entry.length = 700;
        entry.address = allocate(700, 0, 1);
        u_fetcher.push(drop_queue, entry, 1);
      end
      cycles(SETTLE + 10);
      for (int i = 0; i < 4; i++) send(drop_queue, 600);
      wait_idle();

      // A ring of one entry is full at a distance of 1. The overrunning message comes
      // long after the accepted one, so only STARTED and CONSUMER can refuse it.
      note("rings of one entry on every queue of slice 0 and one queue of each other slice");
      single_queues.delete();
      for (int queue = 0; queue < QUEUES; queue += SLICES) single_queues.push_back(queue);
      for (int slice = 1; slice < SLICES; slice++) single_queues.push_back(QUEUES - SLICES + slice);
      pause_driver();
      foreach (single_queues[i]) begin
        int queue = single_queues[i];
        if (used[queue]) u_register.port.write(queue_register(queue, RING_SIZE), 0);
        else configure_queue(queue, 0, 0);
        reading[queue] = 0;
        mask[queue] = 1;
      end
      set_enables(mask);
      serving = 1;
      foreach (single_queues[i]) send(single_queues[i], 8 + i);
      foreach (single_queues[i])
        while (board.completions_acked[single_queues[i]] < planned[single_queues[i]]) @(posedge core_clk);
      cycles(20);
      foreach (single_queues[i]) begin
        byte unsigned payload[];
        random_payload(payload, 20);
        u_transport.push_message(single_queues[i], 20, payload);
      end
      while (u_transport.backlog_beats() > 0) @(posedge core_clk);
      cycles(100);
      pause_driver();
      foreach (single_queues[i]) begin
        u_register.port.check(queue_register(single_queues[i], OVERRUNS));
        if (model.queues[single_queues[i]].overruns != 1)
          fail($sformatf("bench: queue %0d with a full ring of one entry has %0d overruns",
                         single_queues[i], model.queues[single_queues[i]].overruns));
        reading[single_queues[i]] = 1;
      end
      serving = 1;
      wait_idle();

      // A small first beat without pkt_last is accepted and leaves the input stage in one
      // cycle, so the next first beat of the same queue meets the ring check in the cycle
      // after an acceptance. The rings go back to 16 entries first, because a ring of one
      // entry is full after every acceptance and would hide a wrong check.
      note("small first beats back to back on one queue, each queue of slice 0");
      for (int queue = 0; queue < QUEUES; queue += SLICES)
        u_register.port.write(queue_register(queue, RING_SIZE), 4);
      for (int queue = 0; queue < QUEUES; queue += SLICES)
        for (int k = 0; k < 4; k++) push_beats(queue, $urandom_range(COMPLETION_PAYLOAD), 0, 1, 1, -1);
      wait_idle();
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        u_register.port.check(queue_register(queue, OVERRUNS));
        u_register.port.check(queue_register(queue, STARTED));
      end

      // Replays murphi_table_full: with the write stream held, a queue gets more messages
      // than its slice has room for, and the ingress must stall rather than reuse room.
      // A small first beat without its last beat closes at once and frees the input stage in
      // the same cycle, so the next first beat meets the room and ring checks one cycle after
      // an acceptance.
      note("more messages than the message room, write stream held");
      configure_queue(11, 64, 6);
      enable_queue(11, 1);
      u_register.port.write(queue_register(27, RING_SIZE), 6);
      foreach (table_queues[i]) begin
        int overruns = model.queues[table_queues[i]].overruns;
        u_host.aw_held = 1;
        for (int k = 0; k < 48; k++) begin
          if (i == 0) send(table_queues[i], $urandom_range(COMPLETION_PAYLOAD));
          else push_beats(table_queues[i], $urandom_range(COMPLETION_PAYLOAD), 0, 1, 1, -1);
        end
        refused = 0;
        start = 0;
        while (refused < 40) begin
          @(posedge core_clk);
          refused = (pkt_valid && !pkt_ready) ? refused + 1 : 0;
          if (++start > 2000) fail("pkt_ready never fell with the message room of a queue full");
        end
        note($sformatf("ingress stalled on queue %0d with %0d of 48 messages taken", table_queues[i],
                       48 - u_transport.backlog_beats()));
        u_host.aw_held = 0;
        wait_idle();
        if (model.queues[table_queues[i]].overruns != overruns)
          fail($sformatf("bench: table queue %0d overran its ring", table_queues[i]));
      end

      // Every queue of slice 0 keeps its share exactly full while its own messages end, and
      // each round offers one entry more before or after a message ends. The slots of an
      // ended message are free from the slice's own check, before their report, so an entry
      // that comes between is kept or dropped, and FILL_DROPS settles which.
      note("an exactly full share under traffic, one entry more as each message ends, each queue of slice 0");
      traffic_queues = others.find(queue) with (queue % SLICES != 0);
      fed_queues = traffic_queues;
      fed_queues.push_back(full_queue);
      for (int queue = 0; queue < QUEUES; queue += SLICES) drops_before[queue] = model.queues[queue].fill_drops;
      feeding = 1;
      generating = 1;
      fork
        overfill_at_message_ends(0, 10);
        overfill_at_message_ends(8, 10);
        overfill_at_message_ends(16, 10);
        overfill_at_message_ends(24, 10);
      join
      drops = 0;
      for (int queue = 0; queue < QUEUES; queue += SLICES)
        drops += model.queues[queue].fill_drops - drops_before[queue];
      $display("share at message ends: %0d entries kept and %0d dropped before the report, %0d drops in all",
               model.undecided_kept, model.undecided_dropped, drops);
      if (model.undecided_kept == 0 || drops == 0)
        fail("bench: no entry was kept before the report of the slots it took, or none was dropped");

      // The first entry of a three-entry descriptor meets a full share. Two messages then free
      // two slots, which are reported before its other two entries arrive, and those must still
      // be dropped. A new descriptor of two entries fits the share afterwards. The other queues
      // keep their traffic throughout.
      note("the rest of a dropped descriptor after its share has room again, each queue of slice 0");
      for (int queue = 0; queue < QUEUES; queue += SLICES) wait_reported(queue);
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        int room = cache_room(queue);
        for (int i = 0; i < room; i++) push_descriptor(queue, 1, 64);
        entry.length = 64;
        entry.address = allocate(64, 0, 0);
        u_fetcher.push(queue, entry, 0);
      end
      for (int queue = 0; queue < QUEUES; queue += SLICES) wait_told(queue);
      cycles(SETTLE);
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        if (!model.queues[queue].dropping)
          fail($sformatf("bench: queue %0d share not full at the dropped entry", queue));
        started[queue] = model.queues[queue].started;
        send(queue, 64);
        send(queue, 64);
      end
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        while (16'(model.queues[queue].started - started[queue]) < 2) @(posedge core_clk);
        wait_reported(queue);
      end
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        for (int i = 0; i < 2; i++) begin
          entry.address = allocate(64, 0, 0);
          u_fetcher.push(queue, entry, i == 1);
        end
      end
      for (int queue = 0; queue < QUEUES; queue += SLICES) wait_told(queue);
      cycles(SETTLE);
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        u_register.port.check(queue_register(queue, FILL_DROPS));
        drops_before[queue] = model.queues[queue].fill_drops;
        push_descriptor(queue, 2, 64);
      end
      for (int queue = 0; queue < QUEUES; queue += SLICES) wait_told(queue);
      cycles(SETTLE);
      generating = 0;
      for (int queue = 0; queue < QUEUES; queue += SLICES) begin
        if (model.queues[queue].fill_drops != drops_before[queue])
          fail($sformatf("bench: queue %0d dropped the new descriptor", queue));
        u_register.port.check(queue_register(queue, FILL_DROPS));
      end
      finish_run();
    endtask

    // RUN: TIMING
    // One message at a time on an idle engine, on local queue 0 of each slice in turn, with a
    // single-entry descriptor that holds the whole scatter part. Every scatter part covers at
    // least two 64 B lines.
    task run_timing();
      int splits[3] = '{0, 64, 128};
      int rounds[3] = '{4, 4, 2};
      int messages = 0;
      bit [63:0] mask = 0;
      for (int queue = 0; queue < SLICES; queue++) begin
        configure_queue(queue, 0, 4);
        mask[queue] = 1;
      end
      set_enables(mask);
      serving = 1;
      u_host.latency_max = '{40, 40, 40};
      foreach (splits[k]) begin
        for (int queue = 0; queue < SLICES; queue++) u_register.port.write(queue_register(queue, SPLIT), splits[k]);
        for (int round = 0; round < rounds[k]; round++) begin
          for (int queue = 0; queue < SLICES; queue++) begin
            entry_t entry;
            rxe_message message;
            bit [15:0] started = model.queues[queue].started;
            int length = (round % 2 == 0) ? 700 + $urandom_range(1300) : splits[k] + 129 + $urandom_range(300);
            int first_edge;
            entry.length = 4096 - 64;
            entry.address = (((next_buffer >> 12) + 1) << 12) + $urandom_range(63);
            next_buffer = entry.address + entry.length;
            u_fetcher.push(queue, entry, 1);
            cycles(SETTLE + 2);
            wait_idle();
            cycles($urandom_range(7));
            send(queue, length);
            while (model.queues[queue].started == started) @(posedge core_clk);
            message = model.queues[queue].waiting[$];
            wait_idle();
            first_edge = int'(message.first_write_cycle - 1 - message.first_cycle);
            note($sformatf("%s split %0d: first write at edge %0d, %0d W beats over %0d cycles",
                           message.describe(), splits[k], first_edge, message.write_beats,
                           message.last_write_cycle - message.first_write_cycle + 1));
            if (splits[k] <= 64 && first_edge != FIRST_WRITE_EDGE)
              fail($sformatf("%s with split %0d: first write at edge %0d, expected %0d", message.describe(),
                             splits[k], first_edge, FIRST_WRITE_EDGE));
            if (message.last_write_cycle - message.first_write_cycle + 1 != message.write_beats)
              fail($sformatf("%s with split %0d: %0d W beats over %0d cycles, expected no idle cycle",
                             message.describe(), splits[k], message.write_beats,
                             message.last_write_cycle - message.first_write_cycle + 1));
            messages++;
          end
        end
      end
      $display("timing: %0d messages, first write at edge %0d, no idle W cycle", messages, FIRST_WRITE_EDGE);
      finish_run();
    endtask

    // RUN: INLINE ROOM
    // The write stream is held while one queue takes more messages of whole inline pieces than
    // its inline room holds, then let go. The ninth message comes after the release.
    // It is also the last phase of the stalls run, since the bench has no
    // run to spare.
    task fill_inline_room();
      configure_queue(0, 256, 6);
      enable_queue(0, 1);
      serving = 1;
      u_host.aw_held = 1;
      for (int i = 0; i < 8; i++) send(0, 256);
      cycles(300);
      u_host.aw_held = 0;
      send(0, 256);
      wait_idle();
    endtask

    task run_inline_room();
      fill_inline_room();
      finish_run();
    endtask

    // RUN: ERRORS
    task run_errors();
      entry_t entry;
      standard_queues(16, 6);
      configure_queue(20, 0, 4);      // configured, never enabled
      u_register.port.write(ENABLE_HI, 32'hFFFF_FFFF);
      feeding = 1;
      large_max = 2000;
      u_host.error_percent = '{15, 15, 15};
      cycles(200);
      generating = 1;
      cycles(6000);

      note("disabled and absent queues");
      for (int i = 0; i < 5; i++) begin
        send(20, 100 + 200 * i);
        send(32 + 41 * i, 50 + 300 * i);
        cycles(100);
      end
      send(255, 3000);
      cycles(2000);
      generating = 0;
      wait_idle();
      u_host.error_percent = '{0, 0, 0};

      note("responses with no write behind them");
      pause_driver();
      u_host.inject_stray({3'd3, 4'd12}, 2'b00);
      u_host.inject_stray({3'd3, 4'd12}, 2'b10);
      u_host.inject_stray({3'd6, 4'd3}, 2'b00);
      u_host.inject_stray({3'd0, 4'd2}, 2'b11);
      cycles(100);

      note("scatter entries for absent queues");
      for (int i = 0; i < 3; i++) begin
        entry.length = 100;
        entry.address = allocate(100, 0, 0);
        u_fetcher.push(40 + 50 * i, entry, 1);
      end
      cycles(100);
      serving = 1;
      generating = 1;
      cycles(1500);
      finish_run();
    endtask
  endclass

  rxe_runs runs = new();

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    foreach (reading[q]) begin
      reading[q] = 0;
      used[q] = 0;
      consumed[q] = 0;
      planned[q] = 0;
      needing[q] = 0;
    end
    case (test_name)
      "latency", "ordering", "framing", "overrun", "timing", "inline_room": max_cycles = 50000;
      "registers": max_cycles = 120000;
      default: max_cycles = 80000;
    endcase
    void'($value$plusargs("max_cycles=%d", max_cycles));
    runs.first_reset();
    runs.background();
    case (test_name)
      "workload": runs.run_workload();
      "latency": runs.run_latency();
      "scatter": runs.run_scatter();
      "ordering": runs.run_ordering();
      "framing": runs.run_framing();
      "stalls": runs.run_stalls();
      "registers": runs.run_registers();
      "core_reset": runs.run_core_reset();
      "cfg_reset": runs.run_cfg_reset();
      "overrun": runs.run_overrun();
      "errors": runs.run_errors();
      "timing": runs.run_timing();
      "inline_room": runs.run_inline_room();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
