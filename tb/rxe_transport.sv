module rxe_transport (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [511:0] pkt_data,
  output logic [7:0]   pkt_queue,
  output logic [15:0]  pkt_length,
  output logic         pkt_first,
  output logic         pkt_last
);
  import rxe_model::*;
  import rxe_check::*;

  typedef struct {
    bit [511:0] data;
    bit [7:0] queue;
    bit [15:0] length;
    bit first;
    bit last;
    int gap;                          // idle cycles before the beat
  } beat_t;

  int gap_percent = 0;
  int gap_max = 4;
  bit active = 0;
  beat_t backlog[$];
  longint unsigned beats_taken = 0;
  longint unsigned last_taken_cycle = 0;
  longint unsigned refused_cycles = 0; // a beat offered and not taken
  longint unsigned empty_cycles = 0;  // no beat offered

  initial begin
    pkt_valid = 0;
    pkt_data = 0;
    pkt_queue = 0;
    pkt_length = 0;
    pkt_first = 0;
    pkt_last = 0;
  end

  function automatic void push(bit [511:0] data, bit [7:0] queue, bit [15:0] length, bit first, bit last);
    beat_t item;
    item.data = data;
    item.queue = queue;
    item.length = length;
    item.first = first;
    item.last = last;
    item.gap = ($urandom_range(99) < gap_percent) ? 1 + int'($urandom_range(gap_max - 1)) : 0;
    backlog.push_back(item);
  endfunction

  // A whole, well-formed message.
  function automatic void push_message(int queue, int length, const ref byte unsigned payload[]);
    int beats = beats_of(length);
    for (int k = 0; k < beats; k++) begin
      bit [511:0] data;
      for (int i = 0; i < 64; i++)
        data[8 * i +: 8] = (64 * k + i < length) ? payload[64 * k + i] : 8'($urandom);
      push(data, 8'(queue), 16'(length), k == 0, k == beats - 1);
    end
  endfunction

  function automatic int backlog_beats();
    return backlog.size() + (pkt_valid ? 1 : 0);
  endfunction

  function automatic void flush();
    backlog.delete();
  endfunction

  always @(posedge core_clk) begin
    if (!active) begin
      pkt_valid <= 0;
    end else begin
      bit taken;
      taken = pkt_valid && pkt_ready;
      if (pkt_valid && !pkt_ready) refused_cycles++;
      if (!pkt_valid) empty_cycles++;
      if (taken) begin
        model.beat(pkt_first, pkt_last, pkt_queue, pkt_length, pkt_data, cycle);
        beats_taken++;
        last_taken_cycle = cycle;
        if (backlog.size() > 0) void'(backlog.pop_front());
      end
      if (!pkt_valid || taken) begin
        if (backlog.size() > 0 && backlog[0].gap > 0) begin
          backlog[0].gap--;
          pkt_valid <= 0;
        end else if (backlog.size() > 0) begin
          pkt_valid <= 1;
          pkt_data <= backlog[0].data;
          pkt_queue <= backlog[0].queue;
          pkt_length <= backlog[0].length;
          pkt_first <= backlog[0].first;
          pkt_last <= backlog[0].last;
        end else begin
          pkt_valid <= 0;
        end
      end
    end
  end

endmodule
