module rxe_fetcher (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  output logic [7:0]   fill_queue,
  output logic         fill_last,
  input  logic         fill_free_valid,
  input  logic [7:0]   fill_free_queue,
  input  logic [5:0]   fill_free_count
);
  import rxe_model::*;
  import rxe_check::*;

  typedef struct {
    entry_t entry;
    bit [7:0] queue;
    bit last;
  } fill_t;

  bit active = 0;
  bit watching = 0;
  int gap_percent = 0;
  fill_t backlog[$];
  int queued[int];                    // entries waiting in the backlog, by queue
  int unreturned[int];                // entries taken and not yet reported free, by queue
  longint unsigned last_fill_cycle[int];
  longint unsigned entries_taken = 0;
  longint unsigned entries_dropped = 0;
  longint unsigned slots_freed = 0;

  initial begin
    fill_valid = 0;
    fill_data = 0;
    fill_queue = 0;
    fill_last = 0;
  end

  function automatic void push(int queue, entry_t entry, bit last);
    fill_t item;
    item.entry = entry;
    item.queue = 8'(queue);
    item.last = last;
    backlog.push_back(item);
    if (!queued.exists(queue)) queued[queue] = 0;
    queued[queue]++;
  endfunction

  function automatic int waiting(int queue);
    return queued.exists(queue) ? queued[queue] : 0;
  endfunction

  function automatic int outstanding(int queue);
    return unreturned.exists(queue) ? unreturned[queue] : 0;
  endfunction

  function automatic longint unsigned last_fill(int queue);
    return last_fill_cycle.exists(queue) ? last_fill_cycle[queue] : 0;
  endfunction

  function automatic void forget();
    backlog.delete();
    queued.delete();
    unreturned.delete();
    last_fill_cycle.delete();
  endfunction

  always @(posedge core_clk) begin
    if (!active) begin
      fill_valid <= 0;
    end else begin
      bit taken;
      taken = fill_valid && fill_ready;
      if (taken) begin
        entry_t entry;
        entry.address = fill_data[63:0];
        entry.length = fill_data[95:64];
        if (model.fill(fill_queue, entry, fill_last, cycle)) entries_dropped++;
        entries_taken++;
        if (fill_queue < QUEUES) unreturned[fill_queue] = outstanding(fill_queue) + 1;
        last_fill_cycle[fill_queue] = cycle;
        if (backlog.size() > 0) begin
          queued[backlog[0].queue]--;
          void'(backlog.pop_front());
        end
      end
      if (!fill_valid || taken) begin
        if (backlog.size() > 0 && $urandom_range(99) >= gap_percent) begin
          fill_valid <= 1;
          fill_data <= {32'd0, 32'(backlog[0].entry.length), backlog[0].entry.address};
          fill_queue <= backlog[0].queue;
          fill_last <= backlog[0].last;
        end else begin
          fill_valid <= 0;
        end
      end
    end
  end

  // FREED SLOTS
  always @(posedge core_clk) begin
    if (core_rst_n && watching && fill_free_valid) begin
      if (fill_free_count == 0)
        fail($sformatf("fill_free report of 0 slots on queue %0d", fill_free_queue));
      model.free_report(fill_free_queue, fill_free_count);
      unreturned[fill_free_queue] = outstanding(fill_free_queue) - fill_free_count;
      slots_freed += fill_free_count;
      poll_model();
    end
  end

endmodule
