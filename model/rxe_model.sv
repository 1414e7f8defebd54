package rxe_model;

  // SIZES
  localparam int SLICES = 8;
  localparam int QUEUES_PER_SLICE = rxe_pkg::QUEUES_PER_SLICE; // the build's sizing choice
  localparam int QUEUES = SLICES * QUEUES_PER_SLICE;
  localparam int CACHE_SHARE = 128 / QUEUES_PER_SLICE;
  localparam int MAX_SPLIT = 256;
  localparam int MAX_DESCRIPTOR_ENTRIES = 4;
  localparam longint unsigned MAX_ENTRY_LENGTH = 65536;
  localparam int COMPLETION_PAYLOAD = 32;
  localparam bit [31:0] ENGINE_ID = 32'h5258_4501;
  localparam bit [31:0] ENGINE_CONFIG = {24'd0, 4'(SLICES - 1), 4'(QUEUES_PER_SLICE)};
  localparam bit [6:0] ATTRIBUTES_RESET = 7'h02;  // AWPROT 3'b000, AWCACHE 4'b0010

  // COMPLETION STATUS
  localparam byte unsigned STATUS_OK = 0;
  localparam byte unsigned STATUS_WRITE_ERROR = 1;
  localparam byte unsigned STATUS_LENGTH_OVERFLOW = 2;
  localparam byte unsigned STATUS_NO_BUFFER = 3;
  localparam byte unsigned STATUS_FRAMING = 4;

  // REGISTER MAP
  typedef enum {
    REG_NONE,
    REG_ID, REG_CONFIG, REG_WRITE_ATTRIBUTES, REG_ENABLE_LO, REG_ENABLE_HI, REG_ENABLE_EXT,
    REG_DROPPED_MESSAGES, REG_STRAY_BEATS, REG_FRAMING_CLOSES,
    REG_SPLIT, REG_RING_SIZE, REG_RING_BASE_LO, REG_RING_BASE_HI,
    REG_INLINE_BASE_LO, REG_INLINE_BASE_HI, REG_CONSUMER, REG_PRODUCER,
    REG_STARTED, REG_OVERRUNS, REG_FILL_DROPS,
    REG_STRAY_RESPONSES
  } register_e;

  typedef enum {LINE_INLINE, LINE_SCATTER, LINE_COMPLETION} line_kind_e;

  typedef struct {
    longint unsigned address;
    int unsigned length;
  } entry_t;

  function automatic int beats_of(int length);
    return (length == 0) ? 1 : (length + 63) / 64;
  endfunction

  function automatic bit [15:0] saturate16(bit [15:0] value);
    return (value == 16'hFFFF) ? value : value + 1;
  endfunction

  function automatic bit [31:0] saturate32(bit [31:0] value);
    return (value == 32'hFFFF_FFFF) ? value : value + 1;
  endfunction

  // RECEIVE DESCRIPTOR
  class rxe_descriptor;
    entry_t entries[$];
    longint unsigned posted_cycle;
    bit ended;                        // its message has ended at the ingress
  endclass

  // MESSAGE
  class rxe_message;
    int id;
    int queue;
    int length;
    byte unsigned payload[];
    longint unsigned first_cycle;

    bit accepted;
    bit [15:0] seq;
    int slot;
    int split;
    int inline_limit;
    bit fits_entry;
    longint unsigned ring_address;
    longint unsigned inline_address;
    rxe_descriptor descriptor;
    bit promised;                     // a descriptor was posted at the first beat

    bit framing;
    bit no_buffer;
    bit overflow;
    bit write_error;
    bit closed;
    int inline_bytes;
    int scatter_bytes;
    int entries_used;

    int pending_bytes;                // expected bytes not yet written
    int open_writes;                  // writes presented and not yet acknowledged
    longint unsigned last_response_cycle;
    longint unsigned first_write_cycle;   // first inline or scatter AW
    longint unsigned last_write_cycle;    // last inline or scatter W beat
    int write_beats;
    bit zero_strobe_beats;
    longint unsigned lines[$];

    function byte unsigned status();
      if (framing) return STATUS_FRAMING;
      if (no_buffer) return STATUS_NO_BUFFER;
      if (overflow) return STATUS_LENGTH_OVERFLOW;
      if (write_error) return STATUS_WRITE_ERROR;
      return STATUS_OK;
    endfunction

    function void completion(output byte unsigned entry[64]);
      foreach (entry[i]) entry[i] = 0;
      entry[0] = 8'(queue);
      entry[1] = status();
      {entry[3], entry[2]} = seq;
      {entry[5], entry[4]} = 16'(length);
      {entry[7], entry[6]} = 16'(inline_bytes);
      {entry[9], entry[8]} = 16'(scatter_bytes);
      entry[10] = 8'(entries_used);
      if (fits_entry && !framing && accepted) begin
        entry[11] = 8'h01;
        for (int i = 0; i < length; i++) entry[32 + i] = payload[i];
      end
    endfunction

    function string describe();
      return $sformatf("message %0d (queue %0d seq %0d length %0d)", id, queue, seq, length);
    endfunction
  endclass

  // EXPECTED HOST LINE
  class rxe_line;
    line_kind_e kind;
    rxe_message owner;
    int entry;
    bit [63:0] pending;
    bit [511:0] data;
  endclass

  // QUEUE STATE
  class rxe_queue;
    bit [8:0] split;
    bit [3:0] ring_log2;
    bit [63:0] ring_base;
    bit [63:0] inline_base;
    bit [15:0] consumer;
    bit [15:0] producer;
    bit [15:0] started;
    bit [15:0] overruns;
    bit overrun_flag;
    bit [15:0] fill_drops;

    rxe_descriptor building;
    rxe_descriptor posted[$];
    rxe_descriptor taken[$];
    int occupancy;                    // cache slots not yet reported free
    bit dropping;                     // later entries of a dropped descriptor
    int dropping_count;
    int drops_unreported;
    int promised;                     // posted descriptors owed to started messages
    int descriptor_starts;            // accepted messages that needed a descriptor
    rxe_message waiting[$];           // accepted, completion not yet written

    // A single-entry descriptor that met the share while slots were being freed,
    // kept or dropped as FILL_DROPS shows when it is next read.
    bit undecided;
    entry_t undecided_entry;
    longint unsigned undecided_cycle;
    int held_reports[$];              // reports that wait for the outcome

    function int ring_size();
      return 1 << ring_log2;
    endfunction

    function int effective_split();
      return (split > MAX_SPLIT) ? MAX_SPLIT : int'(split);
    endfunction
  endclass

  // ENGINE
  class rxe_reference;
    rxe_queue queues[QUEUES];
    bit [95:0] enable;
    bit [31:0] dropped_messages;
    bit [31:0] stray_beats;
    bit [31:0] framing_closes;
    bit [15:0] stray_responses[SLICES];
    bit [6:0] write_attributes;

    // AW attributes as the rule allows them now, moved on reg_req and reg_ack
    bit [6:0] attributes_committed;   // from the last acknowledged write
    bit [6:0] attributes_requested;   // of the write in flight
    bit attributes_changing;          // between its reg_req and reg_ack
    int attributes_writes;            // acknowledged since reset

    rxe_line lines[longint unsigned];
    rxe_message messages[$];          // accepted messages not yet completed
    int next_id;
    longint unsigned accepted_count;
    longint unsigned completed_count;

    // dispatcher
    rxe_message open;
    int open_beat;

    // register writes whose outcome is not known (cut by a cfg reset)
    bit [31:0] alternative[int];

    int undecided_kept;
    int undecided_dropped;

    string problems[$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (queues[q]) queues[q] = new();
      enable = 0;
      dropped_messages = 0;
      stray_beats = 0;
      framing_closes = 0;
      foreach (stray_responses[s]) stray_responses[s] = 0;
      write_attributes = ATTRIBUTES_RESET;
      attributes_committed = ATTRIBUTES_RESET;
      attributes_changing = 0;
      attributes_writes = 0;
      lines.delete();
      messages.delete();
      open = null;
      open_beat = 0;
      alternative.delete();
      accepted_count = 0;
      completed_count = 0;
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    // REGISTER DECODE
    function register_e decode(bit [15:0] address, output int queue, output int slice);
      int local_queue;
      queue = -1;
      slice = -1;
      if (address[1:0] != 0) return REG_NONE;
      if (address < 16'h8000) begin
        case (address)
          16'h0000: return REG_ID;
          16'h0004: return REG_CONFIG;
          16'h0008: return REG_WRITE_ATTRIBUTES;
          16'h0010: return REG_ENABLE_LO;
          16'h0014: return REG_ENABLE_HI;
          16'h0018: return (QUEUES_PER_SLICE > 8) ? REG_ENABLE_EXT : REG_NONE;
          16'h0020: return REG_DROPPED_MESSAGES;
          16'h0024: return REG_STRAY_BEATS;
          16'h0028: return REG_FRAMING_CLOSES;
          default: return REG_NONE;
        endcase
      end
      slice = address[14:12];
      local_queue = address[11:6];
      if (local_queue == 15) return (address[5:0] == 0) ? REG_STRAY_RESPONSES : REG_NONE;
      if (local_queue >= QUEUES_PER_SLICE) return REG_NONE;
      queue = local_queue * SLICES + slice;
      case (address[5:0])
        6'h00: return REG_SPLIT;
        6'h04: return REG_RING_SIZE;
        6'h08: return REG_RING_BASE_LO;
        6'h0C: return REG_RING_BASE_HI;
        6'h10: return REG_INLINE_BASE_LO;
        6'h14: return REG_INLINE_BASE_HI;
        6'h18: return REG_CONSUMER;
        6'h1C: return REG_PRODUCER;
        6'h20: return REG_STARTED;
        6'h24: return REG_OVERRUNS;
        6'h28: return REG_FILL_DROPS;
        default: return REG_NONE;
      endcase
    endfunction

    function bit read_only(register_e name);
      return name inside {REG_ID, REG_CONFIG, REG_PRODUCER, REG_STARTED};
    endfunction

    function bit [31:0] peek(register_e name, int queue, int slice);
      rxe_queue state;
      if (queue >= 0) state = queues[queue];
      case (name)
        REG_ID: return ENGINE_ID;
        REG_CONFIG: return ENGINE_CONFIG;
        REG_WRITE_ATTRIBUTES: return 32'(write_attributes);
        REG_ENABLE_LO: return enable[31:0];
        REG_ENABLE_HI: return enable[63:32];
        REG_ENABLE_EXT: return enable[95:64];
        REG_DROPPED_MESSAGES: return dropped_messages;
        REG_STRAY_BEATS: return stray_beats;
        REG_FRAMING_CLOSES: return framing_closes;
        REG_SPLIT: return 32'(state.effective_split());
        REG_RING_SIZE: return 32'(state.ring_log2);
        REG_RING_BASE_LO: return {state.ring_base[31:6], 6'd0};
        REG_RING_BASE_HI: return state.ring_base[63:32];
        REG_INLINE_BASE_LO: return {state.inline_base[31:8], 8'd0};
        REG_INLINE_BASE_HI: return state.inline_base[63:32];
        REG_CONSUMER: return 32'(state.consumer);
        REG_PRODUCER: return 32'(state.producer);
        REG_STARTED: return 32'(state.started);
        REG_OVERRUNS: return {state.overrun_flag, 15'd0, state.overruns};
        REG_FILL_DROPS: return 32'(state.fill_drops);
        REG_STRAY_RESPONSES: return 32'(stray_responses[slice]);
        default: return 0;
      endcase
    endfunction

    // Expected outcome of a read: value and error flag.
    function void read_expected(bit [15:0] address, output bit [31:0] value, output bit error);
      int queue, slice;
      register_e name = decode(address, queue, slice);
      error = (name == REG_NONE);
      value = error ? 0 : peek(name, queue, slice);
    endfunction

    // A read came back: compare, and settle a write of unknown outcome.
    function string read_done(bit [15:0] address, bit [31:0] value, bit error);
      bit [31:0] expected;
      bit expected_error;
      int queue, slice;
      if (decode(address, queue, slice) == REG_FILL_DROPS && !error) settle(queue, value);
      read_expected(address, expected, expected_error);
      if (error != expected_error || value != expected) begin
        if (alternative.exists(address) && !error && value == alternative[address]) begin
          void'(write_done(address, alternative[address], 0));
          alternative.delete(address);
          return "";
        end
        return $sformatf("register 0x%04h read 0x%08h error %0d, expected 0x%08h error %0d",
                         address, value, error, expected, expected_error);
      end
      alternative.delete(address);
      return "";
    endfunction

    // A write was acknowledged: apply it, and compare the error flag.
    function string write_done(bit [15:0] address, bit [31:0] data, bit error);
      int queue, slice;
      rxe_queue state;
      register_e name = decode(address, queue, slice);
      bit expected_error = (name == REG_NONE) || read_only(name);
      if (error != expected_error)
        return $sformatf("register 0x%04h write 0x%08h error %0d, expected %0d", address, data, error, expected_error);
      if (expected_error) return "";
      if (queue >= 0) state = queues[queue];
      case (name)
        REG_WRITE_ATTRIBUTES: write_attributes = data[6:0];
        REG_ENABLE_LO: enable[31:0] = data;
        REG_ENABLE_HI: enable[63:32] = data;
        REG_ENABLE_EXT: enable[95:64] = data;
        REG_DROPPED_MESSAGES: dropped_messages = 0;
        REG_STRAY_BEATS: stray_beats = 0;
        REG_FRAMING_CLOSES: framing_closes = 0;
        REG_SPLIT: state.split = data[8:0];
        REG_RING_SIZE: state.ring_log2 = data[3:0];
        REG_RING_BASE_LO: state.ring_base[31:0] = {data[31:6], 6'd0};
        REG_RING_BASE_HI: state.ring_base[63:32] = data;
        REG_INLINE_BASE_LO: state.inline_base[31:0] = {data[31:8], 8'd0};
        REG_INLINE_BASE_HI: state.inline_base[63:32] = data;
        REG_CONSUMER: state.consumer = data[15:0];
        REG_OVERRUNS: begin
          state.overruns = 0;
          state.overrun_flag = 0;
        end
        REG_FILL_DROPS: state.fill_drops = 0;
        REG_STRAY_RESPONSES: stray_responses[slice] = 0;
        default: ;
      endcase
      return "";
    endfunction

    // A write whose acknowledge was lost: either value may be in force.
    function void write_unknown(bit [15:0] address, bit [31:0] data);
      bit [31:0] previous;
      bit error;
      read_expected(address, previous, error);
      if (error) return;
      void'(write_done(address, data, 0));
      alternative[address] = previous;
    endfunction

    // AW ATTRIBUTE RULE
    function void attributes_request(bit [31:0] data);
      attributes_requested = data[6:0];
      attributes_changing = 1;
    endfunction

    // A write cut by a core reset ends with reg_error and changes nothing.
    function void attributes_acknowledge(bit error);
      if (!attributes_changing) return;
      attributes_changing = 0;
      if (error) return;
      attributes_committed = attributes_requested;
      attributes_writes++;
    endfunction

    // SCATTER FILL
    // Returns 1 when the entry is dropped. The fetcher calls it FILL_DELAY
    // cycles after the entry was taken, with the reports of those cycles held
    // back as well, so that the messages that ended in the meantime are known.
    function bit fill(int queue, entry_t entry, bit last, longint unsigned cycle);
      rxe_queue state;
      int ending;
      if (queue >= QUEUES) return 1;
      state = queues[queue];
      if (state.undecided) begin
        problem($sformatf("bench: entry for queue %0d before its undecided entry was settled", queue));
        return 0;
      end
      if (entry.length > MAX_ENTRY_LENGTH) entry.length = MAX_ENTRY_LENGTH;
      if (state.dropping && state.dropping_count == MAX_DESCRIPTOR_ENTRIES) state.dropping = 0;
      if (state.building != null && state.building.entries.size() == MAX_DESCRIPTOR_ENTRIES)
        post(state, cycle);

      // the rest of a dropped descriptor
      if (state.dropping) begin
        drop(state, 1);
        state.dropping_count++;
        if (last) state.dropping = 0;
        return 1;
      end

      // Slots of ended messages not yet reported may be free or not at the share check.
      ending = 0;
      foreach (state.taken[i]) if (state.taken[i].ended) ending += state.taken[i].entries.size();
      if (state.occupancy >= CACHE_SHARE && state.occupancy - ending < CACHE_SHARE) begin
        if (!last || state.building != null) begin
          problem($sformatf("bench: entry for queue %0d meets a share that %0d ending slots may or may not free",
                            queue, ending));
          return 0;
        end
        state.undecided = 1;
        state.undecided_entry = entry;
        state.undecided_cycle = cycle;
        return 0;
      end

      // share full: this entry and the part of its descriptor already held
      if (state.occupancy >= CACHE_SHARE) begin
        int held = (state.building == null) ? 0 : state.building.entries.size();
        drop(state, held + 1);
        state.occupancy -= held;
        state.building = null;
        state.dropping = !last;
        state.dropping_count = held + 1;
        return 1;
      end

      state.occupancy++;
      if (state.building == null) state.building = new();
      state.building.entries.push_back(entry);
      if (last) post(state, cycle);
      return 0;
    endfunction

    function void drop(rxe_queue state, int count);
      for (int i = 0; i < count; i++) state.fill_drops = saturate16(state.fill_drops);
      state.drops_unreported += count;
    endfunction

    function void post(rxe_queue state, longint unsigned cycle);
      state.building.posted_cycle = cycle;
      state.posted.push_back(state.building);
      state.building = null;
    endfunction

    // FILL_DROPS was read: the undecided entry was dropped when it counted.
    function void settle(int queue, bit [31:0] drops);
      rxe_queue state = queues[queue];
      int reports[$];
      bit dropped;
      if (!state.undecided) return;
      state.undecided = 0;
      dropped = (drops[15:0] != state.fill_drops);
      if (dropped) begin
        undecided_dropped++;
        drop(state, 1);
      end else begin
        undecided_kept++;
        state.occupancy++;
        state.building = new();
        state.building.entries.push_back(state.undecided_entry);
        post(state, state.undecided_cycle);
      end
      reports = state.held_reports;
      state.held_reports.delete();
      foreach (reports[i]) free_report(queue, reports[i]);
    endfunction

    // A report covers dropped entries and whole used descriptors, oldest first.
    function void free_report(int queue, int count);
      rxe_queue state;
      int covered = 0;
      int used = 0;
      if (queue >= QUEUES) begin
        problem($sformatf("free report for absent queue %0d", queue));
        return;
      end
      state = queues[queue];
      if (state.undecided) begin
        state.held_reports.push_back(count);
        return;
      end
      if (count < 1 || count > 32) problem($sformatf("free report of %0d slots on queue %0d", count, queue));
      while (count - covered > state.drops_unreported) begin
        if (used == state.taken.size()) begin
          problem({$sformatf("queue %0d frees %0d slots, more than its %0d used descriptors (%0d slots)", queue,
                             count, state.taken.size(), covered),
                   $sformatf(" and %0d dropped entries not yet reported; %0d descriptors posted and not used",
                             state.drops_unreported, state.posted.size())});
          return;
        end
        covered += state.taken[used].entries.size();
        used++;
      end
      if (count < covered) begin
        problem($sformatf("queue %0d frees %0d slots, which splits a descriptor", queue, count));
        return;
      end
      state.drops_unreported -= count - covered;
      for (int i = 0; i < used; i++) begin
        state.occupancy -= state.taken[0].entries.size();
        void'(state.taken.pop_front());
      end
    endfunction

    // Posted descriptors that no started message has claimed, posted at least settle cycles ago.
    function int free_descriptors(int queue, longint unsigned now, int settle);
      rxe_queue state = queues[queue];
      int count = 0;
      foreach (state.posted[i]) if (state.posted[i].posted_cycle + settle <= now) count++;
      return count - state.promised;
    endfunction

    // PACKET INGRESS
    function void beat(bit first, bit last, bit [7:0] queue, bit [15:0] length, bit [511:0] data,
                       longint unsigned cycle);
      if (first) begin
        if (open != null) close(1);
        start(queue, length, cycle);
        message_beat(last, data);
      end else if (open == null) begin
        stray_beats = saturate32(stray_beats);
      end else begin
        message_beat(last, data);
      end
    endfunction

    function void start(int queue, int length, longint unsigned cycle);
      rxe_queue state;
      rxe_message message = new();
      message.id = next_id++;
      message.queue = queue;
      message.length = length;
      message.payload = new[length];
      message.first_cycle = cycle;
      open = message;
      open_beat = 0;
      if (queue >= QUEUES || !enable[queue]) begin
        dropped_messages = saturate32(dropped_messages);
        return;
      end
      state = queues[queue];
      if (16'(state.started - state.consumer) >= state.ring_size()) begin
        state.overruns = saturate16(state.overruns);
        state.overrun_flag = 1;
        return;
      end
      message.accepted = 1;
      message.seq = state.started;
      state.started++;
      message.slot = message.seq & (state.ring_size() - 1);
      message.ring_address = state.ring_base + 64 * message.slot;
      message.inline_address = state.inline_base + 256 * message.slot;
      message.split = state.effective_split();
      message.fits_entry = (length <= COMPLETION_PAYLOAD);
      message.inline_limit = message.fits_entry ? 0 : ((length < message.split) ? length : message.split);
      if (!message.fits_entry && length > message.split) begin
        state.descriptor_starts++;
        if (state.posted.size() > state.promised) begin
          message.promised = 1;
          state.promised++;
        end else begin
          message.no_buffer = 1;
        end
      end
      claim_line(message.ring_address >> 6, LINE_COMPLETION, message, 0);
      state.waiting.push_back(message);
      messages.push_back(message);
      accepted_count++;
    endfunction

    // The first scatter byte takes the promised descriptor.
    function void take_descriptor(rxe_message message);
      rxe_queue state = queues[message.queue];
      message.descriptor = state.posted.pop_front();
      state.taken.push_back(message.descriptor);
      state.promised--;
      message.promised = 0;
      foreach (message.descriptor.entries[i]) begin
        entry_t entry = message.descriptor.entries[i];
        if (entry.length == 0) continue;
        for (longint unsigned line = entry.address >> 6; line <= (entry.address + entry.length - 1) >> 6; line++)
          claim_line(line, LINE_SCATTER, message, i);
      end
    endfunction

    function void claim_line(longint unsigned line, line_kind_e kind, rxe_message owner, int entry);
      rxe_line item;
      if (lines.exists(line)) begin
        problem($sformatf("bench: line 0x%0h of %s still held by %s", line << 6, owner.describe(),
                          lines[line].owner.describe()));
        return;
      end
      item = new();
      item.kind = kind;
      item.owner = owner;
      item.entry = entry;
      lines[line] = item;
      owner.lines.push_back(line);
    endfunction

    function void expect_byte(rxe_message message, longint unsigned address, byte unsigned value,
                              line_kind_e kind, int entry);
      longint unsigned line = address >> 6;
      int lane = address[5:0];
      if (!lines.exists(line)) claim_line(line, kind, message, entry);
      if (lines[line].pending[lane]) problem($sformatf("bench: byte 0x%0h expected twice", address));
      lines[line].pending[lane] = 1;
      lines[line].data[8 * lane +: 8] = value;
      message.pending_bytes++;
    endfunction

    function void message_beat(bit last, bit [511:0] data);
      int beats = beats_of(open.length);
      bit closing_early = last && open_beat < beats - 1;
      bit missing_last = !last && open_beat == beats - 1;
      if (closing_early || missing_last) begin
        close(1);
        return;
      end
      receive(open, 64 * open_beat, data);
      open_beat++;
      if (open_beat == beats) close(0);
    endfunction

    function void receive(rxe_message message, int offset, bit [511:0] data);
      int end_offset = offset + 64;
      if (end_offset > message.length) end_offset = message.length;
      for (int i = offset; i < end_offset; i++) message.payload[i] = data[8 * (i - offset) +: 8];
      if (!message.accepted || message.fits_entry) return;
      for (int i = offset; i < end_offset; i++) begin
        if (i < message.inline_limit) begin
          expect_byte(message, message.inline_address + i, message.payload[i], LINE_INLINE, 0);
          message.inline_bytes++;
        end else if (!message.no_buffer) begin
          if (message.descriptor == null) take_descriptor(message);
          scatter(message, i - message.inline_limit, message.payload[i]);
        end
      end
    endfunction

    function void scatter(rxe_message message, longint unsigned offset, byte unsigned value);
      longint unsigned base = 0;
      foreach (message.descriptor.entries[i]) begin
        entry_t entry = message.descriptor.entries[i];
        if (offset < base + entry.length) begin
          if (offset == base) message.entries_used++;
          expect_byte(message, entry.address + (offset - base), value, LINE_SCATTER, i);
          message.scatter_bytes++;
          return;
        end
        base += entry.length;
      end
      message.overflow = 1;
    endfunction

    function void close(bit framing);
      if (framing) begin
        framing_closes = saturate32(framing_closes);
        open.framing = 1;
        if (open.promised) begin
          queues[open.queue].promised--;
          open.promised = 0;
        end
      end
      open.closed = 1;
      if (open.descriptor != null) open.descriptor.ended = 1;
      open = null;
    endfunction

    // AXI WRITE SIDE
    function rxe_message next_completion(int queue);
      if (queue < 0 || queue >= QUEUES || queues[queue].waiting.size() == 0) return null;
      return queues[queue].waiting[0];
    endfunction

    function void completion_written(rxe_message message);
      rxe_queue state = queues[message.queue];
      void'(state.waiting.pop_front());
      state.producer++;
      foreach (message.lines[i]) lines.delete(message.lines[i]);
      foreach (messages[i]) begin
        if (messages[i] == message) begin
          messages.delete(i);
          break;
        end
      end
      completed_count++;
    endfunction

    function void stray_response(int slice);
      stray_responses[slice] = saturate16(stray_responses[slice]);
    endfunction

    // Whole descriptors that are used but not yet freed, and other loose ends.
    function string unfreed_report();
      string text = "";
      foreach (queues[q])
        if (queues[q].taken.size() > 0 || queues[q].drops_unreported > 0)
          text = {text, $sformatf(" queue %0d: %0d used descriptors not freed,", q, queues[q].taken.size()),
                  $sformatf(" %0d dropped entries not reported (FILL_DROPS %0d);", queues[q].drops_unreported,
                            queues[q].fill_drops)};
      return text;
    endfunction

    function int unfreed_descriptors();
      int count = 0;
      foreach (queues[q]) count += queues[q].taken.size() + queues[q].drops_unreported + queues[q].undecided;
      return count;
    endfunction
  endclass

endpackage
