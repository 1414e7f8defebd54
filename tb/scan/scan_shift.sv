// Scan shift through every chain in parallel, with the check of each chain's output.
`timescale 1ns / 1ps
module scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              finished
);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int longest;
  int span;                           // bits of the sequence, then as many of its complement
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit sent [CHAINS][];
  logic received [CHAINS][];
  bit [15:0] lfsr [CHAINS];

  // CHAIN TABLE
  // One line a chain: number, length in flops, 1 if the chain inverts.
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int flops;
    int flip;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no chain table given (+chains=FILE)");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, flops, flip);
      if (fields <= 0) begin
        break;
      end
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops <= 0 || listed[chain]) begin
        $fatal(1, "scan_shift: bad line in %s (chain %0d, length %0d)", path, chain, flops);
      end
      length[chain] = flops;
      inverted[chain] = flip[0];
      listed[chain] = 1;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $fatal(1, "scan_shift: %s has no line for chain %0d", path, c);
      end
    end
  endtask

  // SEQUENCE
  // A 16-bit maximal LFSR a chain, each from its own seed, so that a chain
  // fed from another one or shifted by a flop too many or too few shows.
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
    return out;
  endfunction

  function automatic bit input_bit(int chain, int index);
    if (index < span) begin
      return next_bit(chain);
    end else if (index < 2 * span) begin
      return !sent[chain][index - span];
    end
    return 0;
  endfunction

  // SHIFT
  initial begin
    finished = 0;
    scan_in = '0;
    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    span = longest + 16;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
      if (lfsr[c] == 0) lfsr[c] = 16'h0001;
      sent[c] = new[2 * span + longest];
      received[c] = new[2 * span + longest];
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, 2 * span + longest);

    for (int cycle = 0; cycle < 2 * span + longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][cycle] = input_bit(c, cycle);
        scan_in[c] = sent[c][cycle];
      end
      @(posedge clock);
      @(negedge clock);

      // After the edge of cycle n the last flop of a chain of length L holds
      // the bit sent in cycle n - L + 1.
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = cycle - length[c] + 1;
        received[c][cycle] = scan_out[c];
        if (index >= 0 && index < 2 * span) begin
          if (scan_out[c] !== (sent[c][index] ^ inverted[c])) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = index;
            end
            mismatches[c]++;
          end
        end
      end
    end

    report();
    finished = 1;
  end

  // REPORT
  // For a failing chain, the nearest length and polarity that would have
  // matched are searched, to tell a short or long chain from a broken one.
  function automatic bit fits(int chain, int trial, bit flip);
    for (int index = 0; index < 2 * span; index++) begin
      int cycle;
      cycle = index + trial - 1;
      if (cycle < 2 * span + longest && received[chain][cycle] !== (sent[chain][index] ^ flip)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string fitting(int chain);
    for (int offset = 0; offset <= 16; offset++) begin
      for (int flip = 0; flip < 2; flip++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          int trial;
          bit polarity;
          trial = length[chain] + sign * offset;
          polarity = inverted[chain] ^ flip[0];
          if (trial > 0 && fits(chain, trial, polarity)) begin
            return $sformatf(", the output fits a length of %0d, inverted %0d", trial, polarity);
          end
        end
      end
    end
    return "";
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("scan_shift: chain %0d length %0d inverted %0d: %0d bits ok", c, length[c], inverted[c], 2 * span);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0d length %0d inverted %0d: %0d of %0d bits wrong, first bit %0d%s",
                 c, length[c], inverted[c], mismatches[c], 2 * span, first_mismatch[c], fitting(c));
      end
    end
    if (failed) begin
      $error("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS %0d chains", CHAINS);
    end
  endtask

endmodule
