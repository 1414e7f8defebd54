module rxe_host (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [6:0]   axi_awid,
  input  logic [63:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [6:0]   axi_bid,
  output logic [1:0]   axi_bresp
);
  import rxe_model::*;
  import rxe_check::*;

  // POLICY
  int latency_min[3] = '{32, 32, 32};         // by line kind: inline, scatter, completion
  int latency_max[3] = '{96, 96, 96};
  int error_percent[3] = '{0, 0, 0};
  int awready_percent = 100;
  int wready_percent = 100;
  int stall_percent = 0;                      // chance per cycle that a long stall starts
  int stall_min = 20;
  int stall_max = 200;
  bit active = 0;                             // set once the first reset has acted

  // DIRECTED HOLDS
  int w_cut_beats = 0;                        // hold W once this many beats of one burst are taken
  bit w_held = 0;
  bit aw_hold_armed = 0;                      // hold AW once a write on aw_hold_id is taken
  bit [6:0] aw_hold_id = 0;
  bit aw_held = 0;
  bit b_held = 0;                             // no new response is presented

  // STATE
  bit [511:0] memory[longint unsigned];
  rxe_burst presented_aw;
  rxe_burst address_queue[$];                 // AW taken, beats still to come
  rxe_burst responses[int][$];                // by ID, in issue order
  rxe_burst stray_queue[$];
  rxe_burst current_response;
  bit [511:0] beat_data[$];
  bit [63:0] beat_strobes[$];
  bit beat_last[$];
  bit w_presented = 0;
  bit [511:0] w_hold_data = 0;
  bit [63:0] w_hold_strobes = 0;
  bit w_hold_last = 0;
  longint unsigned w_first_cycle[int];
  int aw_count = 0;
  int w_burst_count = 0;
  int w_beat_index = 0;
  int aw_stall = 0;
  int w_stall = 0;
  longint unsigned outstanding = 0;
  int ready_beat_count = 0;                   // beats of the open burst, seen by the ready policy
  longint unsigned w_idle_cycles = 0;         // no W beat offered

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    presented_aw = null;
    current_response = null;
  end

  function automatic void forget();
    presented_aw = null;
    address_queue.delete();
    responses.delete();
    stray_queue.delete();
    current_response = null;
    beat_data.delete();
    beat_strobes.delete();
    beat_last.delete();
    w_presented = 0;
    w_first_cycle.delete();
    aw_count = 0;
    w_burst_count = 0;
    w_beat_index = 0;
    outstanding = 0;
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(high - low));
  endfunction

  // A response with an ID that has no write behind it.
  function automatic void inject_stray(bit [6:0] id, bit [1:0] response);
    rxe_burst item = new();
    item.stray = 1;
    item.id = id;
    item.response = response;
    stray_queue.push_back(item);
  endfunction

  function automatic bit idle();
    return presented_aw == null && address_queue.size() == 0 && outstanding == 0 && current_response == null
           && stray_queue.size() == 0 && beat_data.size() == 0 && !w_presented;
  endfunction

  function automatic void schedule(rxe_burst item);
    int kind = int'(item.kind);
    item.due = cycle + pick(latency_min[kind], latency_max[kind]);
    item.response = ($urandom_range(99) < error_percent[kind]) ? 2'b10 : 2'b00;
    responses[item.id].push_back(item);
    outstanding++;
  endfunction

  function automatic void match_beats();
    while (address_queue.size() > 0 && beat_data.size() > 0) begin
      rxe_burst item = address_queue[0];
      longint unsigned line = (item.address >> 6) + item.beats_seen;
      if (item.beats_seen == 0) begin
        item.w_cycle = w_first_cycle[item.number];
        w_first_cycle.delete(item.number);
        if (item.w_cycle != item.aw_cycle)
          fail($sformatf("AW 0x%0h shown at cycle %0d, its first W beat at cycle %0d", item.address, item.aw_cycle,
                         item.w_cycle));
        if (item.kind == LINE_COMPLETION) board.completion_shown(item);
      end
      board.beat(item, beat_data[0], beat_strobes[0], beat_last[0]);
      if (!memory.exists(line)) memory[line] = 0;
      for (int lane = 0; lane < 64; lane++)
        if (beat_strobes[0][lane]) memory[line][8 * lane +: 8] = beat_data[0][8 * lane +: 8];
      void'(beat_data.pop_front());
      void'(beat_strobes.pop_front());
      void'(beat_last.pop_front());
      if (item.beats_seen == item.beats) begin
        void'(address_queue.pop_front());
        schedule(item);
      end
    end
  endfunction

  // AW AND W CHANNELS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      forget();
    end else if (active) begin
      if (presented_aw != null) begin
        if (!axi_awvalid)
          fail($sformatf("awvalid dropped before AW 0x%0h was taken", presented_aw.address));
        else if (axi_awaddr != presented_aw.address || axi_awlen != 8'(presented_aw.beats - 1)
                 || axi_awid != presented_aw.id || axi_awcache != presented_aw.cache
                 || axi_awprot != presented_aw.protection)
          fail({$sformatf("AW changed while waiting: 0x%0h awlen %0d id 0x%0h awcache 0x%0h awprot %0d,", axi_awaddr,
                          axi_awlen, axi_awid, axi_awcache, axi_awprot),
                $sformatf(" was 0x%0h awcache 0x%0h awprot %0d", presented_aw.address, presented_aw.cache,
                          presented_aw.protection)});
      end else if (axi_awvalid) begin
        presented_aw = board.address_shown(axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
                                     axi_awid, aw_count);
        aw_count++;
      end
      if (axi_awvalid && axi_awready) begin
        board.address_taken(presented_aw);
        address_queue.push_back(presented_aw);
        presented_aw = null;
      end

      if (!axi_wvalid) w_idle_cycles++;
      if (w_presented) begin
        if (!axi_wvalid)
          fail("wvalid dropped before the beat was taken");
        else if (axi_wdata != w_hold_data || axi_wstrb != w_hold_strobes || axi_wlast != w_hold_last)
          fail("W beat changed while waiting");
      end else if (axi_wvalid) begin
        w_presented = 1;
        w_hold_data = axi_wdata;
        w_hold_strobes = axi_wstrb;
        w_hold_last = axi_wlast;
        if (w_beat_index == 0) w_first_cycle[w_burst_count] = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        w_presented = 0;
        beat_data.push_back(axi_wdata);
        beat_strobes.push_back(axi_wstrb);
        beat_last.push_back(axi_wlast);
        w_beat_index++;
        if (axi_wlast) begin
          w_beat_index = 0;
          w_burst_count++;
        end
      end
      match_beats();
    end
    board.attributes_edge();
  end

  // READY POLICY
  always @(posedge core_clk) begin
    if (!core_rst_n || !active) begin
      axi_awready <= 0;
      axi_wready <= 0;
      aw_stall = 0;
      w_stall = 0;
      w_cut_beats = 0;
      w_held = 0;
      aw_hold_armed = 0;
      aw_held = 0;
      ready_beat_count = 0;
    end else begin
      // The holds are decided here from the port signals, so the ready register
      // falls at the very edge that takes the last allowed transfer.
      if (axi_wvalid && axi_wready) begin
        ready_beat_count = axi_wlast ? 0 : ready_beat_count + 1;
        if (w_cut_beats > 0 && ready_beat_count == w_cut_beats) w_held = 1;
      end
      if (aw_hold_armed && axi_awvalid && axi_awready && axi_awid == aw_hold_id) begin
        aw_hold_armed = 0;
        aw_held = 1;
      end

      if (aw_stall == 0 && $urandom_range(999) < 10 * stall_percent) aw_stall = pick(stall_min, stall_max);
      if (w_stall == 0 && $urandom_range(999) < 10 * stall_percent) w_stall = pick(stall_min, stall_max);
      axi_awready <= !aw_held && aw_stall == 0 && $urandom_range(99) < awready_percent;
      axi_wready <= !w_held && w_stall == 0 && $urandom_range(99) < wready_percent;
      if (aw_stall > 0) aw_stall--;
      if (w_stall > 0) w_stall--;
    end
  end

  // B CHANNEL
  always @(posedge core_clk) begin
    if (!core_rst_n || !active) begin
      axi_bvalid <= 0;
    end else begin
      bit taken;
      taken = axi_bvalid && axi_bready;
      if (taken) begin
        board.response(current_response);
        if (!current_response.stray) outstanding--;
        current_response = null;
      end
      if (current_response == null && !b_held) begin
        int chosen;
        longint unsigned earliest;
        chosen = -1;
        earliest = 0;
        foreach (responses[id]) begin
          if (responses[id].size() > 0 && responses[id][0].due <= cycle
              && (chosen < 0 || responses[id][0].due < earliest)) begin
            chosen = id;
            earliest = responses[id][0].due;
          end
        end
        if (chosen >= 0) begin
          current_response = responses[chosen].pop_front();
          if (responses[chosen].size() == 0) responses.delete(chosen);
        end else if (stray_queue.size() > 0) begin
          current_response = stray_queue.pop_front();
        end
      end
      if (current_response != null) begin
        axi_bvalid <= 1;
        axi_bid <= current_response.id;
        axi_bresp <= current_response.response;
      end else begin
        axi_bvalid <= 0;
      end
    end
  end

endmodule
