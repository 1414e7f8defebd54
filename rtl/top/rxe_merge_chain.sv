// Row registers of the merge chain in the spine and the chain register at its north end.
module rxe_merge_chain
  import rxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SLICES-1:0]        capture,

  // SLICE WRITE REQUEST REGISTERS
  input  logic [SLICES-1:0]        wr_valid,
  input  logic [SLICES-1:0]        wr_start,
  input  logic [SLICES-1:0][6:0]   wr_id,
  input  logic [SLICES-1:0][63:0]  wr_addr,
  input  logic [SLICES-1:0][2:0]   wr_len,
  input  logic [SLICES-1:0][511:0] wr_data,
  input  logic [SLICES-1:0][5:0]   wr_byte_first,
  input  logic [SLICES-1:0][5:0]   wr_byte_last,
  input  logic [SLICES-1:0]        wr_byte_none,
  input  logic [SLICES-1:0]        wr_last,

  // CHAIN REGISTER
  output logic                     chain_valid,
  output logic                     chain_start,
  output logic [6:0]               chain_id,
  output logic [63:0]              chain_addr,
  output logic [2:0]               chain_len,
  output logic [511:0]             chain_data,
  output logic [5:0]               chain_byte_first,
  output logic [5:0]               chain_byte_last,
  output logic                     chain_byte_none,
  output logic                     chain_last
);

  localparam int ROWS = SLICES / 2;

  typedef struct packed {
    logic         start;
    logic [6:0]   id;
    logic [63:0]  addr;
    logic [2:0]   len;
    logic [511:0] data;
    logic [5:0]   byte_first;
    logic [5:0]   byte_last;
    logic         byte_none;
    logic         last;
  } write_beat_t;

  // SLICE BEATS
  write_beat_t slice_beat [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_beat[s].start      = wr_start[s];
      slice_beat[s].id         = wr_id[s];
      slice_beat[s].addr       = wr_addr[s];
      slice_beat[s].len        = wr_len[s];
      slice_beat[s].data       = wr_data[s];
      slice_beat[s].byte_first = wr_byte_first[s];
      slice_beat[s].byte_last  = wr_byte_last[s];
      slice_beat[s].byte_none  = wr_byte_none[s];
      slice_beat[s].last       = wr_last[s];
    end
  end

  // ROW REGISTERS
  // Each row takes the beat of whichever of its two slices is captured.
  logic        row_valid_q [ROWS];
  write_beat_t row_beat_q  [ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid_q[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid_q[r] <= (capture[2*r] & wr_valid[2*r]) | (capture[2*r+1] & wr_valid[2*r+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_beat_q[r] <= capture[2*r+1] ? slice_beat[2*r+1] : slice_beat[2*r];
    end
  end

  // CHAIN
  // At most one row holds a valid beat in any cycle, so each row passes its
  // own register when valid and the bus from the row below otherwise.
  logic        bus_valid [ROWS];
  write_beat_t bus_beat  [ROWS];

  always_comb begin
    bus_valid[ROWS-1] = row_valid_q[ROWS-1];
    bus_beat[ROWS-1]  = row_beat_q[ROWS-1];
    for (int r = ROWS - 2; r >= 0; r--) begin
      bus_valid[r] = row_valid_q[r] | bus_valid[r+1];
      bus_beat[r]  = row_valid_q[r] ? row_beat_q[r] : bus_beat[r+1];
    end
  end

  // CHAIN REGISTER
  write_beat_t chain_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= bus_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    chain_beat_q <= bus_beat[0];
  end

  assign chain_start      = chain_beat_q.start;
  assign chain_id         = chain_beat_q.id;
  assign chain_addr       = chain_beat_q.addr;
  assign chain_len        = chain_beat_q.len;
  assign chain_data       = chain_beat_q.data;
  assign chain_byte_first = chain_beat_q.byte_first;
  assign chain_byte_last  = chain_beat_q.byte_last;
  assign chain_byte_none  = chain_beat_q.byte_none;
  assign chain_last       = chain_beat_q.last;

endmodule
