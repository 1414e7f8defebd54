// Staging memory: four 256 x 64 macros under one address, with the read hold for the write stream.
module rxe_slice_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITES FROM THE CLASSIFIER
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         write_grant,
  output logic         read_busy,

  // READS FOR THE WRITE STREAM
  input  logic         launch,
  input  logic         launch_single,
  input  logic [7:0]   launch_row,
  output logic [511:0] staged_data
);

  logic         first_fresh;
  logic         second_read;
  logic [7:0]   second_row;
  logic         second_fresh;
  logic         read_now;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_read;

  // PORT ARBITRATION
  // Reads go first: a launched read takes this cycle, and the next one for its second row.
  assign read_now = launch | second_read;
  assign read_busy = second_read;
  assign write_grant = write_valid & !read_now;
  assign ram_enable = read_now | write_valid;
  assign ram_write = !read_now & write_valid;

  always_comb begin
    if (launch) begin
      ram_address = launch_row;
    end else if (second_read) begin
      ram_address = second_row;
    end else begin
      ram_address = write_row;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rxe_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (write_data[64*bank +: 64]),
      .read_data  (ram_read[64*bank +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_fresh <= 1'b0;
      second_read <= 1'b0;
      second_fresh <= 1'b0;
    end else begin
      first_fresh <= launch;
      second_read <= launch & !launch_single;
      second_fresh <= second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      second_row <= launch_row + 8'd1;
    end
  end

  // READ HOLD
  logic [255:0] hold_low;
  logic [255:0] hold_high;
  logic         low_clk;
  logic         high_clk;

  rxe_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (first_fresh | rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  rxe_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (second_fresh | rst),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    hold_low <= ram_read;
  end

  always_ff @(posedge high_clk) begin
    hold_high <= ram_read;
  end

  // The second row is taken straight from the macros in the cycle after its read.
  assign staged_data = {second_fresh ? ram_read : hold_high, hold_low};

endmodule
