// Register port with its four-phase handshake on cfg_clk and the register bus master on core_clk.
module rxe_reg_port
  import rxe_pkg::*;
(
  // CFG DOMAIN
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error,

  // CORE DOMAIN
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // TOP REGISTERS
  output logic                    top_valid,
  output logic                    bus_write,
  output logic [9:0]              bus_addr,
  output logic [31:0]             bus_wdata,
  input  logic                    top_ack,
  input  logic [31:0]             top_rdata,
  input  logic                    top_error,

  // SLICE REGISTERS
  output logic [SLICES-1:0]       rbus_valid,
  input  logic [SLICES-1:0]       rbus_ack,
  input  logic [SLICES-1:0][31:0] rbus_rdata,
  input  logic [SLICES-1:0]       rbus_error
);

  // CFG PORT REGISTERS
  logic        request_in_q;
  logic        write_in_q;
  logic [15:0] addr_in_q;
  logic [31:0] wdata_in_q;

  always_ff @(posedge cfg_clk) begin
    request_in_q <= reg_req;
    write_in_q   <= reg_write;
    addr_in_q    <= reg_addr;
    wdata_in_q   <= reg_wdata;
  end

  // CORE TO CFG SYNCHRONIZERS
  logic core_ack_q;
  logic core_busy_q;
  logic core_blocked_q;                        // set by a core reset until the port is clear
  logic ack_sync;
  logic busy_sync;
  logic blocked_sync;

  rxe_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  rxe_sync u_busy_sync (
    .clk (cfg_clk),
    .d   (core_busy_q),
    .q   (busy_sync)
  );

  rxe_sync u_blocked_sync (
    .clk (cfg_clk),
    .d   (core_blocked_q),
    .q   (blocked_sync)
  );

  // CFG HANDSHAKE
  // A request starts only once the core side is idle and out of reset, which
  // covers an access left running by a reset of this side alone. While the
  // request is out, a blocked core side means a core reset, and the access
  // ends with an error unless the core side had already acknowledged it.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_BUSY,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        request_q;
  logic [31:0] result_rdata_q;
  logic        result_error_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state_q <= CFG_IDLE;
      request_q   <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
      reg_error   <= 1'b0;
    end else begin
      case (cfg_state_q)
        CFG_IDLE: begin
          if (request_in_q & !ack_sync & !busy_sync & !blocked_sync) begin
            cfg_state_q <= CFG_BUSY;
            request_q   <= 1'b1;
          end
        end
        CFG_BUSY: begin
          if (ack_sync) begin
            cfg_state_q <= CFG_DONE;
            reg_ack     <= 1'b1;
            reg_rdata   <= result_rdata_q;
            reg_error   <= result_error_q;
          end else if (blocked_sync) begin
            cfg_state_q <= CFG_DONE;
            reg_ack     <= 1'b1;
            reg_rdata   <= 32'd0;
            reg_error   <= 1'b1;
          end
        end
        CFG_DONE: begin
          if (!request_in_q) begin
            cfg_state_q <= CFG_IDLE;
            request_q   <= 1'b0;
            reg_ack     <= 1'b0;
          end
        end
        default: begin
          cfg_state_q <= CFG_IDLE;
        end
      endcase
    end
  end

  // CFG TO CORE SYNCHRONIZER
  logic request_sync;

  rxe_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // CORE ACCESS
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  core_state_t core_state_next;
  logic [4:0]  block_count_q;
  logic        block_done;
  logic        access_write_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;

  // DECODE
  // Slice space is 0x8000 + 0x1000 * slice with 1 KiB of registers each.
  logic              misaligned;
  logic              slice_space;
  logic              mapped;
  logic [SLICES-1:0] slice_target;

  assign misaligned  = access_addr_q[1:0] != 2'b00;
  assign slice_space = access_addr_q[15];
  assign mapped      = slice_space ? (access_addr_q[11:10] == 2'b00) : (access_addr_q[14:6] == 9'd0);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_target[s] = slice_space & (access_addr_q[14:12] == 3'(s));
    end
  end

  // RESPONSE GATHER
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;

  always_comb begin
    answer       = top_ack;
    answer_rdata = top_ack ? top_rdata : 32'd0;
    answer_error = top_ack & top_error;
    for (int s = 0; s < SLICES; s++) begin
      answer       = answer | rbus_ack[s];
      answer_rdata = answer_rdata | (rbus_ack[s] ? rbus_rdata[s] : 32'd0);
      answer_error = answer_error | (rbus_ack[s] & rbus_error[s]);
    end
  end

  // CORE STATE
  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_IDLE: begin
        if (request_sync & !core_blocked_q) begin
          core_state_next = CORE_ISSUE;
        end
      end
      CORE_ISSUE: begin
        core_state_next = (misaligned | !mapped) ? CORE_ACK : CORE_WAIT;
      end
      CORE_WAIT: begin
        if (answer) begin
          core_state_next = CORE_ACK;
        end
      end
      CORE_ACK: begin
        if (!request_sync) begin
          core_state_next = CORE_IDLE;
        end
      end
      default: begin
        core_state_next = CORE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_IDLE;
      core_ack_q   <= 1'b0;
      core_busy_q  <= 1'b0;
    end else begin
      core_state_q <= core_state_next;
      core_ack_q   <= core_state_next == CORE_ACK;
      core_busy_q  <= core_state_next != CORE_IDLE;
    end
  end

  // CORE RESET BLOCK
  // The core side alone decides whether a request met by a core reset runs.
  // It stays blocked for 16 cycles after the reset, so that a request raised
  // before the cfg side saw the block has crossed, and then until it sees the
  // request low. Such a request is therefore never run, and the cfg side, which
  // sees the block for at least three cfg_clk cycles, ends it with an error.
  assign block_done = block_count_q == 5'd16;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_count_q  <= 5'd0;
      core_blocked_q <= 1'b1;
    end else begin
      if (!block_done) block_count_q <= block_count_q + 5'd1;
      if (block_done & !request_sync) core_blocked_q <= 1'b0;
    end
  end

  // ACCESS REGISTERS
  // Address and data of the cfg side are stable while the request is high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_write_q <= 1'b0;
      access_addr_q  <= 16'd0;
      access_wdata_q <= 32'd0;
    end else if ((core_state_q == CORE_IDLE) & request_sync & !core_blocked_q) begin
      access_write_q <= write_in_q;
      access_addr_q  <= addr_in_q;
      access_wdata_q <= wdata_in_q;
    end
  end

  assign bus_write = access_write_q;
  assign bus_addr  = access_addr_q[9:0];
  assign bus_wdata = access_wdata_q;

  // BUS STROBES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      top_valid  <= 1'b0;
      rbus_valid <= '0;
    end else begin
      top_valid  <= (core_state_q == CORE_ISSUE) & !misaligned & mapped & !slice_space;
      rbus_valid <= ((core_state_q == CORE_ISSUE) & !misaligned & mapped) ? slice_target : '0;
    end
  end

  // RESULT
  // Set in the cycle that raises the acknowledge and held until the next access
  // is issued, which the core side does only after the cfg side has taken the
  // result. No reset, so that an acknowledge already in the synchronizer when a
  // core reset comes still carries the access's own data.
  always_ff @(posedge core_clk) begin
    if (core_state_q == CORE_ISSUE) begin
      result_rdata_q <= 32'd0;
      result_error_q <= misaligned | !mapped;
    end else if ((core_state_q == CORE_WAIT) & answer) begin
      result_rdata_q <= answer_rdata;
      result_error_q <= answer_error;
    end
  end

endmodule
