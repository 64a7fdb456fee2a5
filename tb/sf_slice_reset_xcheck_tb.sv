// ============================================================================
// sf_slice_reset_xcheck_tb.sv: four-state check of slice outputs after reset
// ============================================================================

`timescale 1ns/1ps

module sf_slice_reset_xcheck_tb;

  localparam int RESET_EDGES  = 8;
  localparam int RUN_CYCLES   = 600;
  localparam int OUT_DEPTH    = 4;
  localparam int REQUESTS     = 4;
  localparam int REPORT_LIMIT = 20;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real    period_ns;
  int     reset_edges;
  string  x_input;
  logic   clk;
  logic   rst_n;
  logic   released;
  longint cycle;
  int     errors;
  int     first_known_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = RESET_EDGES;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
  end

  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic [1:0]       in_valid;
  logic [1:0][79:0] in_flit;
  wire  [1:0]       in_credit;
  logic [1:0]       ack_valid;
  logic [1:0][47:0] ack_flit;
  wire  [1:0]       ack_credit;
  wire              rsp_valid;
  wire  [79:0]      rsp_flit;
  wire              rsp_port;
  logic             rsp_credit;
  wire              snp_valid;
  wire  [79:0]      snp_flit;
  logic             snp_credit;
  wire              dac_valid;
  wire  [79:0]      dac_flit;
  logic             dac_credit;
  logic             alarm;
  wire              ready;
  logic             cfg_bias;
  wire  [3:0]       events;
  logic             scan_en;
  logic             test_mode;
  logic [3:0]       scan_in;
  wire  [3:0]       scan_out;

  sf_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_valid   (in_valid[0]),
    .in0_flit    (in_flit[0]),
    .in0_credit  (in_credit[0]),
    .in1_valid   (in_valid[1]),
    .in1_flit    (in_flit[1]),
    .in1_credit  (in_credit[1]),
    .ack0_valid  (ack_valid[0]),
    .ack0_flit   (ack_flit[0]),
    .ack0_credit (ack_credit[0]),
    .ack1_valid  (ack_valid[1]),
    .ack1_flit   (ack_flit[1]),
    .ack1_credit (ack_credit[1]),
    .rsp_valid   (rsp_valid),
    .rsp_flit    (rsp_flit),
    .rsp_port    (rsp_port),
    .rsp_credit  (rsp_credit),
    .snp_valid   (snp_valid),
    .snp_flit    (snp_flit),
    .snp_credit  (snp_credit),
    .dac_valid   (dac_valid),
    .dac_flit    (dac_flit),
    .dac_credit  (dac_credit),
    .alarm       (alarm),
    .ready       (ready),
    .cfg_bias    (cfg_bias),
    .evt_lookup  (events[0]),
    .evt_miss    (events[1]),
    .evt_backinv (events[2]),
    .evt_parity  (events[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Every output that the top acts on without a qualifier
  wire [15:0] control = {in_credit, ack_credit, rsp_valid, snp_valid, dac_valid, ready, events,
                         scan_out};

  function automatic string unknown_names();
    string names;
    names = "";
    for (int p = 0; p < 2; p++) begin
      if ($isunknown(in_credit[p]))  names = {names, $sformatf(" in%0d_credit", p)};
      if ($isunknown(ack_credit[p])) names = {names, $sformatf(" ack%0d_credit", p)};
    end
    if ($isunknown(rsp_valid))  names = {names, " rsp_valid"};
    if ($isunknown(snp_valid))  names = {names, " snp_valid"};
    if ($isunknown(dac_valid))  names = {names, " dac_valid"};
    if ($isunknown(ready))      names = {names, " ready"};
    if ($isunknown(events[0]))  names = {names, " evt_lookup"};
    if ($isunknown(events[1]))  names = {names, " evt_miss"};
    if ($isunknown(events[2]))  names = {names, " evt_backinv"};
    if ($isunknown(events[3]))  names = {names, " evt_parity"};
    if ($isunknown(scan_out))   names = {names, " scan_out"};
    return names;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // A flit and rsp_port are data, judged only in a cycle whose valid is high.
  function automatic void check_flit(string name, logic valid, logic [80:0] flit);
    if (valid === 1'b1 && $isunknown(flit)) fail($sformatf("%s unknown while valid: %h", name, flit));
  endfunction

  // The values before this edge's updates
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && first_known_edge < 0 && !$isunknown(control)) first_known_edge = int'(cycle) + 1;
    if (released) begin
      if ($isunknown(control)) fail({"unknown:", unknown_names()});
      check_flit("rsp_flit and rsp_port", rsp_valid, {rsp_port, rsp_flit});
      check_flit("snp_flit", snp_valid, {1'b0, snp_flit});
      check_flit("dac_flit", dac_valid, {1'b0, dac_flit});
    end
  end

  // ==========================================================================
  // Top-level side of the channels
  // ==========================================================================

  int        in_credits    [2];
  int        ack_credits   [2];
  int        in_returned   [2];
  int        requests_sent [2];
  int        responses;
  int        grants;
  int        snoops;
  int        commands;
  int        rsp_owed;
  int        snp_owed;
  int        dac_owed;
  bit        ready_seen;
  bit [47:0] ack_list [2 * REQUESTS];
  int        ack_head;
  int        ack_tail;

  // Each output channel gets its depth once ready is seen, then one credit
  // back for every flit taken. Grants are answered with CompAck by port 0.
  always @(posedge clk) begin
    ack_valid <= 2'b00;
    if (!released) begin
      for (int p = 0; p < 2; p++) begin
        in_credits[p]  = 0;
        ack_credits[p] = 0;
        in_returned[p] = 0;
      end
      ack_head    = 0;
      ack_tail    = 0;
      ready_seen  = 1'b0;
      rsp_owed    = 0;
      snp_owed    = 0;
      dac_owed    = 0;
      rsp_credit <= 1'b0;
      snp_credit <= 1'b0;
      dac_credit <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (in_credit[p] === 1'b1) begin
          in_credits[p]++;
          in_returned[p]++;
        end
        if (ack_credit[p] === 1'b1) ack_credits[p]++;
      end

      if (ready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        rsp_owed   = OUT_DEPTH;
        snp_owed   = OUT_DEPTH;
        dac_owed   = OUT_DEPTH;
      end
      if (rsp_valid === 1'b1) rsp_owed++;
      if (snp_valid === 1'b1) snp_owed++;
      if (dac_valid === 1'b1) dac_owed++;
      rsp_credit <= rsp_owed > 0;
      snp_credit <= snp_owed > 0;
      dac_credit <= dac_owed > 0;
      if (rsp_owed > 0) rsp_owed--;
      if (snp_owed > 0) snp_owed--;
      if (dac_owed > 0) dac_owed--;

      if (snp_valid === 1'b1) snoops++;
      if (dac_valid === 1'b1) commands++;
      if (rsp_valid === 1'b1) begin
        responses++;
        if (rsp_flit[55:53] <= 3'd4 && ack_tail < 2 * REQUESTS) begin
          grants++;
          ack_list[ack_tail] = {1'b0, 2'd0, rsp_flit[44:40], rsp_flit[39:0]};
          ack_tail++;
        end
      end
      if (ack_head < ack_tail && ack_credits[0] > 0) begin
        ack_valid[0] <= 1'b1;
        ack_flit[0]  <= ack_list[ack_head];
        ack_head++;
        ack_credits[0]--;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Port 0 reads four lines of one set shared, and port 1 asks for three of
  // them unique, so grants, snoops, parking and a CompError all take place.
  task automatic send_requests(int p);
    logic [45:0] address;
    logic [2:0]  opcode;
    while (requests_sent[p] < REQUESTS) begin
      @(posedge clk);
      in_valid[p] <= 1'b0;
      if (in_credits[p] > 0) begin
        address = {31'(requests_sent[p] + 1) * 31'd40503, 8'h5a, 1'b1, 6'd0};
        opcode  = p == 0 ? 3'd0 : (requests_sent[p] == REQUESTS - 1 ? 3'd5 : 3'd1);
        in_valid[p] <= 1'b1;
        in_flit[p]  <= {18'd0, 8'(requests_sent[p]), 5'(p + 2), opcode, address};
        in_credits[p]--;
        requests_sent[p]++;
      end
    end
    @(posedge clk);
    in_valid[p] <= 1'b0;
  endtask

  task automatic apply_input_fault();
    if (x_input == "alarm") alarm <= 1'bx;
    else if (x_input == "rsp_credit") force rsp_credit = 1'bx;
    else if (x_input.len() > 0) fail({"unknown x_input ", x_input});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    cycle            = 0;
    errors           = 0;
    first_known_edge = -1;
    released         = 1'b0;
    rst_n            = 1'b0;
    in_valid         = '0;
    in_flit          = '0;
    ack_valid        = '0;
    ack_flit         = '0;
    alarm            = 1'b0;
    cfg_bias         = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    responses        = 0;
    grants           = 0;
    snoops           = 0;
    commands         = 0;
    requests_sent[0] = 0;
    requests_sent[1] = 0;

    // Reset of the given length, released a quarter into the next cycle. A
    // negative length leaves rst_n high from the start.
    if (reset_edges < 0) rst_n = 1'b1;
    repeat (reset_edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n    = 1'b1;
    released = 1'b1;
    $display("rst_n released after %0d edges; control outputs known from edge %0d of reset",
             reset_edges, first_known_edge);

    repeat (20) @(posedge clk);
    apply_input_fault();

    // Idle until ready and the credits are back
    wait (in_returned[0] >= 8 && in_returned[1] >= 8);
    $display("request credits returned by cycle %0d", cycle);

    fork
      send_requests(0);
      send_requests(1);
    join

    wait (cycle >= RUN_CYCLES);
    if (responses != 2 * REQUESTS) begin
      fail($sformatf("%0d responses for %0d requests", responses, 2 * REQUESTS));
    end
    $display("%0d cycles, %0d responses, %0d grants acknowledged, %0d snoops, %0d commands, %0d errors",
             cycle, responses, grants, snoops, commands, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(period_ns * (RUN_CYCLES + 2000));
    fail("watchdog: sequence did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
