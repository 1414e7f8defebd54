// Constants shared by the top and the slices.
package rxe_pkg;

  // SIZING
  localparam int QUEUES_PER_SLICE = 4;                    // 4 to 12, set from the first synthesis
  localparam int SLICES = 8;
  localparam int STAGING_ROWS = 256;
  localparam int CACHE_ENTRIES = 128;
  localparam int ROWS_PER_QUEUE = STAGING_ROWS / QUEUES_PER_SLICE;
  localparam int ENTRIES_PER_QUEUE = CACHE_ENTRIES / QUEUES_PER_SLICE;
  localparam int MAX_SPLIT = 256;
  localparam int MAX_ENTRIES_PER_DESCRIPTOR = 4;
  localparam int MAX_BURST_BEATS = 8;

  // SPINE FLOW CONTROL
  localparam int BEAT_CREDITS = 8;                        // slice input buffer, beats
  localparam int ENTRY_CREDITS = 4;                       // slice fill buffer, entries

  // SLICE INTERNALS
  localparam int MESSAGE_SLOTS = (ROWS_PER_QUEUE >= 32) ? 8 : 4;           // messages in flight per queue
  localparam int INLINE_PAIRS = (ROWS_PER_QUEUE - 2 * MESSAGE_SLOTS) / 2;   // 64 B inline buffers per queue
  localparam int WRITE_TAGS = 16;                                           // outstanding writes per queue

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_CFG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_CFG_SCAN_CHAINS;

  // COMPLETION STATUS
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_WRITE_ERROR = 8'd1;
  localparam logic [7:0] STATUS_LENGTH_OVERFLOW = 8'd2;
  localparam logic [7:0] STATUS_NO_BUFFER = 8'd3;
  localparam logic [7:0] STATUS_FRAMING = 8'd4;

  // AXI FIXED FIELDS
  localparam logic [2:0] AXI_SIZE_64B = 3'd6;
  localparam logic [1:0] AXI_BURST_INCR = 2'd1;
  localparam logic [3:0] AXI_CACHE = 4'b0010;
  localparam logic [2:0] AXI_PROT = 3'b000;

  localparam logic [31:0] ENGINE_ID = 32'h5258_4501;

endpackage
