module rxe_register (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);
  import rxe_model::*;
  import rxe_check::*;

  int timeout = 400;                  // cfg_clk cycles for each phase
  bit busy = 0;
  int next_ticket = 0;                // the port is granted in order of asking
  int serving_ticket = 0;
  bit watching = 0;
  longint unsigned accesses = 0;
  bit ack_before = 0;
  bit acknowledged = 0;               // the request now raised was acknowledged
  bit [31:0] held_rdata = 0;
  bit held_error = 0;
  bit attributes_access = 0;          // the request now raised writes WRITE_ATTRIBUTES

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // The requester is reset with cfg_rst_n.
  function automatic void drop();
    reg_req <= 0;
  endfunction

  // Methods of a class are not inlined at every call, which keeps the bench quick to build.
  class rxe_requester;

    task lock();
      int ticket = next_ticket++;
      while (busy || serving_ticket != ticket) @(posedge cfg_clk);
      busy = 1;
    endtask

    task unlock();
      busy = 0;
      serving_ticket++;
    endtask

    // HANDSHAKE PHASES
    task raise(bit write, bit [15:0] address, bit [31:0] data);
      int queue, slice;
      @(posedge cfg_clk);
      reg_req <= 1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= write ? data : 32'($urandom);
      attributes_access = write && model.decode(address, queue, slice) == REG_WRITE_ATTRIBUTES;
      if (attributes_access) model.attributes_request(data);
    endtask

    task wait_ack(output bit [31:0] rdata, output bit error);
      int waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > timeout)
          fail($sformatf("register 0x%04h: no reg_ack after %0d cfg_clk cycles", reg_addr, timeout));
      end while (!reg_ack);
      rdata = reg_rdata;
      error = reg_error;
    endtask

    task release_request();
      int waited = 0;
      reg_req <= 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > timeout)
          fail($sformatf("register 0x%04h: reg_ack still high %0d cfg_clk cycles after reg_req fell", reg_addr,
                         timeout));
      end while (reg_ack);
    endtask

    task access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata, output bit error);
      lock();
      raise(write, address, data);
      wait_ack(rdata, error);
      release_request();
      accesses++;
      unlock();
    endtask

    // CHECKED ACCESSES
    task write(bit [15:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      string problem;
      access(1, address, data, rdata, error);
      problem = model.write_done(address, data, error);
      if (problem != "") fail(problem);
    endtask

    task read(bit [15:0] address, output bit [31:0] value);
      bit error;
      string problem;
      access(0, address, 0, value, error);
      problem = model.read_done(address, value, error);
      if (problem != "") fail(problem);
    endtask

    task check(bit [15:0] address);
      bit [31:0] value;
      read(address, value);
    endtask
  endclass

  rxe_requester port = new();

  // ATTRIBUTE WRITE ACKNOWLEDGE
  // Taken at the edge of reg_ack itself, not at the next cfg_clk edge, because the
  // AW attribute rule is stated against the time at which reg_ack rises.
  always @(posedge reg_ack) begin
    if (attributes_access) begin
      attributes_access = 0;
      model.attributes_acknowledge(reg_error);
    end
  end

  // HANDSHAKE MONITOR
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !watching) begin
      ack_before = reg_ack;
      acknowledged = 0;
    end else begin
      if (reg_ack && !ack_before) begin
        if (!reg_req) fail($sformatf("reg_ack rose with no request (address 0x%04h)", reg_addr));
        if (acknowledged) fail($sformatf("register 0x%04h acknowledged twice", reg_addr));
        acknowledged = 1;
        held_rdata = reg_rdata;
        held_error = reg_error;
      end else if (reg_ack) begin
        if (reg_rdata !== held_rdata || reg_error !== held_error)
          fail($sformatf("register 0x%04h: reg_rdata or reg_error changed while reg_ack was high", reg_addr));
      end
      if (!reg_ack && ack_before && reg_req)
        fail($sformatf("register 0x%04h: reg_ack fell while reg_req was high", reg_addr));
      if (!reg_req) acknowledged = 0;
      ack_before = reg_ack;
    end
  end

endmodule
