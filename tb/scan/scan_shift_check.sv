// ============================================================================
// scan_shift_check.sv: shift patterns through scan chains and compare
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS     = 4,
  parameter int MAX_CYCLES = 32768
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int  WARMUP    = 4;
  localparam int  MARGIN    = 16;
  localparam int  WINDOW    = 64;

  int  chain_length [CHAINS];
  int  chain_invert [CHAINS];
  bit  listed       [CHAINS];
  bit  stream       [CHAINS][MAX_CYCLES];
  bit  observed     [CHAINS][MAX_CYCLES];
  int  errors;

  // ---------------------------------------------------------------- clock and watchdog
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 100));
    $display("FAIL watchdog: %0d cycles without an end", MAX_CYCLES + 100);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // ---------------------------------------------------------------- chain table
  // One row per chain: index, flop count, inversion count, as traced from
  // the netlist.
  task automatic read_table(output int longest);
    string file;
    int    handle;
    int    index;
    int    length;
    int    inversions;
    longest = 0;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("FAIL setup: no +chains=FILE");
      errors++;
      return;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("FAIL setup: cannot read %s", file);
      errors++;
      return;
    end
    while ($fscanf(handle, "%d %d %d\n", index, length, inversions) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || length < 1) begin
        $display("FAIL setup: bad row %0d %0d %0d in %s", index, length, inversions, file);
        errors++;
        continue;
      end
      listed[index]       = 1'b1;
      chain_length[index] = length;
      chain_invert[index] = inversions % 2;
      if (length > longest) longest = length;
    end
    if (!$feof(handle)) begin
      $display("FAIL setup: unreadable line in %s", file);
      errors++;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL setup: chain %0d missing from %s", chain, file);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------- patterns
  // Alternating bits, then a walking one, then pseudo-random bits, each
  // longer than the longest chain. Every chain gets its own phase, position
  // and seed, so a crossed pair of chains cannot match.
  task automatic make_patterns(input int segment, input int total);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < segment) begin
          stream[chain][cycle] = ((cycle + chain) % 2) == 1;
        end else if (cycle < 2 * segment) begin
          stream[chain][cycle] = (cycle - segment) == (chain % MARGIN) + 1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // The delay at which the random segment leaves the chain, with either
  // polarity, or -1 when it never does
  function automatic int measured_length(input int chain, input int segment, input int total);
    bit match_true;
    bit match_inverted;
    for (int delay = 1; 2 * segment + delay + WINDOW <= total; delay++) begin
      match_true = 1'b1;
      match_inverted = 1'b1;
      for (int offset = 0; offset < WINDOW; offset++) begin
        if (observed[chain][2 * segment + delay + offset] != stream[chain][2 * segment + offset])
          match_true = 1'b0;
        if (observed[chain][2 * segment + delay + offset] == stream[chain][2 * segment + offset])
          match_inverted = 1'b0;
      end
      if (match_true || match_inverted) return delay;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- shift
  initial begin
    int    longest;
    int    segment;
    int    total;
    int    mismatches;
    int    first_miss;
    int    measured;
    string polarity;

    scan_in = '0;
    errors  = 0;
    read_table(longest);
    segment = longest + MARGIN;
    total   = 3 * segment + longest;
    if (errors == 0 && total > MAX_CYCLES) begin
      $display("FAIL setup: %0d cycles needed, bench holds %0d", total, MAX_CYCLES);
      errors++;
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "setup");
    end
    make_patterns(segment, total);

    // scan_in changes and scan_out is sampled at the falling edge, so a bit
    // driven before rising edge t leaves a chain of n flops before edge t+n.
    repeat (WARMUP) @(negedge clk);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);
    end

    // ---------------------------------------------------------------- compare
    $display("%-6s %8s %9s  %-8s  %-10s  %s", "chain", "traced", "measured", "polarity", "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_miss = -1;
      for (int cycle = chain_length[chain]; cycle < total; cycle++) begin
        if (observed[chain][cycle] != (stream[chain][cycle - chain_length[chain]] ^ chain_invert[chain])) begin
          mismatches++;
          if (first_miss < 0) first_miss = cycle;
        end
      end
      measured = measured_length(chain, segment, total);
      polarity = chain_invert[chain] ? "inverted" : "true";
      if (mismatches == 0) begin
        $display("%-6d %8d %9d  %-8s  %-10d  pass", chain, chain_length[chain], measured, polarity, mismatches);
      end else begin
        $display("%-6d %8d %9d  %-8s  %-10d  FAIL from cycle %0d",
                 chain, chain_length[chain], measured, polarity, mismatches, first_miss);
        errors++;
      end
    end

    $display("%0d chains, %0d shift cycles, %0d failing", CHAINS, total, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d chains fail", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
