package rxe_check;
  import rxe_model::*;

  longint unsigned cycle = 0;         // core_clk edges since time 0
  rxe_reference model = new();

  function automatic void fail(string text);
    $display("[%0t] core cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endfunction

  // Problems that the model found on its own inputs
  function automatic void poll_model();
    if (model.problems.size() > 0) fail(model.problems[0]);
  endfunction

  function automatic bit [6:0] axi_id(int queue);
    return {3'(queue % SLICES), 4'(queue / SLICES)};
  endfunction

  function automatic bit contiguous(bit [63:0] strobes);
    bit [64:0] run;
    if (strobes == 0) return 1;
    while (!strobes[0]) strobes = strobes >> 1;
    run = {1'b0, strobes} + 1;
    return ({1'b0, strobes} & run) == 0;
  endfunction

  // ONE AXI WRITE
  class rxe_burst;
    int number;                       // order of presentation on AW
    bit [63:0] address;
    int beats;
    bit [6:0] id;
    rxe_message owner;
    line_kind_e kind;
    int entry;
    int beats_seen;
    longint unsigned aw_cycle;
    longint unsigned w_cycle;
    longint unsigned due;
    bit [1:0] response;
    bit stray;                        // a response with no write behind it
    bit [3:0] cache;
    bit [2:0] protection;
    int attributes_epoch;             // attribute writes acknowledged before it was shown
    bit attributes_either;            // shown while an attribute write was in flight
  endclass

  // WRITE CHECKER
  class rxe_scoreboard;
    longint unsigned w_beats;
    longint unsigned writes;
    longint unsigned last_activity;
    int completions_acked[QUEUES];
    int latency_worst;
    int latency_count;
    string latency_log[$];

    // WRITE_ATTRIBUTES at the last core edge, at which the AW shown now was loaded
    bit [6:0] attributes_old;
    bit [6:0] attributes_new;
    bit attributes_either;
    int attributes_epoch;
    int attributes_last_epoch;

    // cases of the attribute rule met
    int shown_after_write;            // first AW shown after a write's reg_ack
    int shown_during_write;           // shown between a write's reg_req and reg_ack
    int shown_during_new;             // of those, with the new value
    int waited_across_write;          // shown before a write's reg_req, taken after its reg_ack

    function new();
      clear();
    endfunction

    function void clear();
      foreach (completions_acked[q]) completions_acked[q] = 0;
      attributes_last_epoch = 0;
    endfunction

    function void attributes_edge();
      attributes_old = model.attributes_committed;
      attributes_new = model.attributes_requested;
      attributes_either = model.attributes_changing;
      attributes_epoch = model.attributes_writes;
    endfunction

    // A new AW was presented.
    function rxe_burst address_shown(bit [63:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                                     bit [3:0] cache, bit [2:0] protection, bit [6:0] id, int number);
      rxe_burst item = new();
      rxe_line line;
      longint unsigned last_byte;
      item.number = number;
      item.address = address;
      item.beats = length + 1;
      item.id = id;
      item.aw_cycle = cycle;
      last_activity = cycle;
      writes++;

      if (size != 3'd6 || burst != 2'd1)
        fail($sformatf("AW 0x%0h: awsize %0d awburst %0d", address, size, burst));

      item.cache = cache;
      item.protection = protection;
      item.attributes_epoch = attributes_epoch;
      item.attributes_either = attributes_either;
      if ({protection, cache} != attributes_old && !(attributes_either && {protection, cache} == attributes_new))
        fail($sformatf("AW 0x%0h: awcache 0x%0h awprot %0d, expected WRITE_ATTRIBUTES 0x%02h%s", address, cache,
                       protection, attributes_old,
                       attributes_either ? $sformatf(" or 0x%02h of the write in flight", attributes_new) : ""));
      if (attributes_either) begin
        shown_during_write++;
        if ({protection, cache} == attributes_new && attributes_new != attributes_old) shown_during_new++;
      end else if (attributes_epoch != attributes_last_epoch) begin
        shown_after_write++;
      end
      attributes_last_epoch = attributes_epoch;
      if (length > 7) fail($sformatf("AW 0x%0h: awlen %0d above 7", address, length));
      last_byte = {address[63:6], 6'd0} + 64 * item.beats - 1;
      if ((address >> 12) != (last_byte >> 12))
        fail($sformatf("AW 0x%0h awlen %0d crosses a 4 KB boundary", address, length));

      if (!model.lines.exists(address >> 6))
        fail($sformatf("AW 0x%0h id 0x%0h awlen %0d: no message owns this address", address, id, length));
      line = model.lines[address >> 6];
      item.owner = line.owner;
      item.kind = line.kind;
      item.entry = line.entry;
      if (id != axi_id(item.owner.queue))
        fail($sformatf("AW 0x%0h for %s has id 0x%0h, expected 0x%0h", address, item.owner.describe(), id,
                       axi_id(item.owner.queue)));

      case (item.kind)
        LINE_COMPLETION: begin
          rxe_message expected = model.next_completion(item.owner.queue);
          if (length != 0 || address[5:0] != 0)
            fail($sformatf("completion write 0x%0h with awlen %0d", address, length));
          if (expected != item.owner)
            fail($sformatf("completion of %s written out of order, %s is older", item.owner.describe(),
                           (expected == null) ? "none" : expected.describe()));
          if (!item.owner.closed)
            fail($sformatf("completion of %s written before the message ended", item.owner.describe()));
          if (item.owner.pending_bytes != 0)
            fail($sformatf("completion of %s written while %0d of its bytes are not", item.owner.describe(),
                           item.owner.pending_bytes));
          if (item.owner.open_writes != 0 || item.owner.last_response_cycle >= cycle)
            fail($sformatf("completion of %s written before its %0d writes were acknowledged", item.owner.describe(),
                           item.owner.open_writes));
        end
        LINE_INLINE: begin
          if (length != 0) fail($sformatf("inline write 0x%0h with awlen %0d", address, length));
        end
        default: begin
          for (int i = 1; i < item.beats; i++) begin
            longint unsigned beat_line = (address >> 6) + i;
            if (!model.lines.exists(beat_line) || model.lines[beat_line].owner != item.owner
                || model.lines[beat_line].kind != LINE_SCATTER || model.lines[beat_line].entry != item.entry)
              fail($sformatf("scatter burst 0x%0h awlen %0d of %s leaves its entry at beat %0d", address, length,
                             item.owner.describe(), i));
          end
        end
      endcase
      item.owner.open_writes++;
      if (item.kind != LINE_COMPLETION && item.owner.first_write_cycle == 0)
        item.owner.first_write_cycle = cycle;
      return item;
    endfunction

    // The host took an AW.
    function void address_taken(rxe_burst item);
      if (!item.attributes_either && item.attributes_epoch != model.attributes_writes) waited_across_write++;
    endfunction

    // A W beat matched to its burst.
    function void beat(rxe_burst item, bit [511:0] data, bit [63:0] strobes, bit last);
      int index = item.beats_seen;
      longint unsigned line_address = (item.address >> 6) + index;
      rxe_line line;
      item.beats_seen++;
      w_beats++;
      last_activity = cycle;
      if (last != (index == item.beats - 1))
        fail($sformatf("burst 0x%0h awlen %0d: wlast %0d on beat %0d", item.address, item.beats - 1, last, index));
      if (!contiguous(strobes))
        fail($sformatf("burst 0x%0h beat %0d: strobes 0x%016h not contiguous", item.address, index, strobes));
      if (index == 0 && (strobes & ((64'd1 << item.address[5:0]) - 1)) != 0)
        fail($sformatf("burst 0x%0h: strobes 0x%016h below the start address", item.address, strobes));

      if (item.kind == LINE_COMPLETION) begin
        byte unsigned expected[64];
        bit [511:0] expected_data;
        item.owner.completion(expected);
        foreach (expected[i]) expected_data[8 * i +: 8] = expected[i];
        if (strobes != '1)
          fail($sformatf("completion of %s with strobes 0x%016h", item.owner.describe(), strobes));
        if (data != expected_data)
          fail($sformatf("completion of %s differs\n  seen     %s\n  expected %s", item.owner.describe(),
                         fields(data), fields(expected_data)));
        if (item.owner.zero_strobe_beats && !item.owner.framing)
          fail($sformatf("%s had zero-strobe beats without a framing close", item.owner.describe()));
        model.completion_written(item.owner);
        return;
      end

      item.owner.write_beats++;
      item.owner.last_write_cycle = cycle;
      if (strobes == 0) begin
        item.owner.zero_strobe_beats = 1;
        return;
      end
      line = model.lines[line_address];
      for (int lane = 0; lane < 64; lane++) begin
        if (!strobes[lane]) continue;
        if (!line.pending[lane])
          fail($sformatf("byte 0x%0h written by burst 0x%0h beat %0d of %s is not expected (extra or repeated)",
                         {line_address, 6'(lane)}, item.address, index, item.owner.describe()));
        if (line.data[8 * lane +: 8] != data[8 * lane +: 8])
          fail($sformatf("byte 0x%0h of %s is 0x%02h, expected 0x%02h", {line_address, 6'(lane)},
                         item.owner.describe(), data[8 * lane +: 8], line.data[8 * lane +: 8]));
        line.pending[lane] = 0;
        item.owner.pending_bytes--;
      end
    endfunction

    // The host returned the write's response.
    function void response(rxe_burst item);
      last_activity = cycle;
      if (item.stray) begin
        model.stray_response(item.id[6:4]);
        return;
      end
      item.owner.open_writes--;
      item.owner.last_response_cycle = cycle;
      if (item.kind == LINE_COMPLETION) completions_acked[item.owner.queue]++;
      else if (item.response != 0) item.owner.write_error = 1;
    endfunction

    // AW and W of a completion both shown: edges from the beat that brought the message.
    function void completion_shown(rxe_burst item);
      longint unsigned shown = (item.aw_cycle > item.w_cycle) ? item.aw_cycle : item.w_cycle;
      int latency = int'(shown - 1 - item.owner.first_cycle);
      latency_log.push_back($sformatf("%s: %0d edges", item.owner.describe(), latency));
      latency_count++;
      if (latency > latency_worst) latency_worst = latency;
    endfunction

    function string fields(bit [511:0] data);
      return {$sformatf("queue %0d status %0d seq %0d length %0d inline %0d scatter %0d", data[7:0], data[15:8],
                        data[31:16], data[47:32], data[63:48], data[79:64]),
              $sformatf(" entries %0d flags 0x%02h rest 0x%0h payload 0x%0h", data[87:80], data[95:88], data[255:96],
                        data[511:256])};
    endfunction
  endclass

  rxe_scoreboard board = new();

endpackage
