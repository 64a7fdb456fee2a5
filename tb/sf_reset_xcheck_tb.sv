// ============================================================================
// sf_reset_xcheck_tb.sv: four-state check of cluster outputs after reset
// ============================================================================

`timescale 1ns/1ps

module sf_reset_xcheck_tb;

  localparam int RESET_EDGES  = 9;
  localparam int RUN_CYCLES   = 700;
  localparam int MESH_DEPTH   = 8;
  localparam int REQ_DEPTH    = 15;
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
  // Cluster
  // ==========================================================================

  logic [1:0]       req_valid;
  logic [1:0][79:0] req_flit;
  wire  [1:0]       req_credit;
  logic [3:0]       ack_valid;
  logic [3:0][79:0] ack_flit;
  wire  [3:0]       ack_credit;
  wire  [1:0]       rsp_valid;
  wire  [1:0][79:0] rsp_flit;
  logic [1:0]       rsp_credit;
  wire  [3:0]       snp_valid;
  wire  [3:0][79:0] snp_flit;
  logic [3:0]       snp_credit;
  wire  [3:0]       dac_valid;
  wire  [3:0][79:0] dac_flit;
  logic [3:0]       dac_credit;
  wire  [1:0]       link_up;
  logic [1:0]       peer_up;

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  wire  [35:0] scan_out;

  sf_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ms0_req_valid   (req_valid[0]),
    .ms0_req_flit    (req_flit[0]),
    .ms0_req_credit  (req_credit[0]),
    .ms0_ack0_valid  (ack_valid[0]),
    .ms0_ack0_flit   (ack_flit[0]),
    .ms0_ack0_credit (ack_credit[0]),
    .ms0_ack1_valid  (ack_valid[1]),
    .ms0_ack1_flit   (ack_flit[1]),
    .ms0_ack1_credit (ack_credit[1]),
    .ms0_rsp_valid   (rsp_valid[0]),
    .ms0_rsp_flit    (rsp_flit[0]),
    .ms0_rsp_credit  (rsp_credit[0]),
    .ms0_snp0_valid  (snp_valid[0]),
    .ms0_snp0_flit   (snp_flit[0]),
    .ms0_snp0_credit (snp_credit[0]),
    .ms0_snp1_valid  (snp_valid[1]),
    .ms0_snp1_flit   (snp_flit[1]),
    .ms0_snp1_credit (snp_credit[1]),
    .ms0_dac0_valid  (dac_valid[0]),
    .ms0_dac0_flit   (dac_flit[0]),
    .ms0_dac0_credit (dac_credit[0]),
    .ms0_dac1_valid  (dac_valid[1]),
    .ms0_dac1_flit   (dac_flit[1]),
    .ms0_dac1_credit (dac_credit[1]),
    .ms0_up          (link_up[0]),
    .ms0_peer_up     (peer_up[0]),
    .ms1_req_valid   (req_valid[1]),
    .ms1_req_flit    (req_flit[1]),
    .ms1_req_credit  (req_credit[1]),
    .ms1_ack0_valid  (ack_valid[2]),
    .ms1_ack0_flit   (ack_flit[2]),
    .ms1_ack0_credit (ack_credit[2]),
    .ms1_ack1_valid  (ack_valid[3]),
    .ms1_ack1_flit   (ack_flit[3]),
    .ms1_ack1_credit (ack_credit[3]),
    .ms1_rsp_valid   (rsp_valid[1]),
    .ms1_rsp_flit    (rsp_flit[1]),
    .ms1_rsp_credit  (rsp_credit[1]),
    .ms1_snp0_valid  (snp_valid[2]),
    .ms1_snp0_flit   (snp_flit[2]),
    .ms1_snp0_credit (snp_credit[2]),
    .ms1_snp1_valid  (snp_valid[3]),
    .ms1_snp1_flit   (snp_flit[3]),
    .ms1_snp1_credit (snp_credit[3]),
    .ms1_dac0_valid  (dac_valid[2]),
    .ms1_dac0_flit   (dac_flit[2]),
    .ms1_dac0_credit (dac_credit[2]),
    .ms1_dac1_valid  (dac_valid[3]),
    .ms1_dac1_flit   (dac_flit[3]),
    .ms1_dac1_credit (dac_credit[3]),
    .ms1_up          (link_up[1]),
    .ms1_peer_up     (peer_up[1]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd3),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Every output that a receiver acts on without a qualifier
  wire [55:0] control = {req_credit, ack_credit, rsp_valid, snp_valid, dac_valid, link_up,
                         ahb_hreadyout, ahb_hresp, scan_out};

  function automatic string unknown_names();
    string names;
    names = "";
    for (int p = 0; p < 2; p++) begin
      if ($isunknown(req_credit[p])) names = {names, $sformatf(" ms%0d_req_credit", p)};
      if ($isunknown(rsp_valid[p]))  names = {names, $sformatf(" ms%0d_rsp_valid", p)};
      for (int row = 0; row < 2; row++) begin
        if ($isunknown(ack_credit[2 * p + row])) names = {names, $sformatf(" ms%0d_ack%0d_credit", p, row)};
        if ($isunknown(snp_valid[2 * p + row])) names = {names, $sformatf(" ms%0d_snp%0d_valid", p, row)};
        if ($isunknown(dac_valid[2 * p + row])) names = {names, $sformatf(" ms%0d_dac%0d_valid", p, row)};
      end
      if ($isunknown(link_up[p]))    names = {names, $sformatf(" ms%0d_up", p)};
    end
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))     names = {names, " ahb_hresp"};
    for (int chain = 0; chain < 36; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // A flit is data, so it is judged only in a cycle whose valid is high.
  function automatic void check_flit(string name, logic valid, logic [79:0] flit);
    if (valid === 1'b1 && $isunknown(flit)) fail($sformatf("%s unknown while valid: %h", name, flit));
  endfunction

  // The values before this edge's updates
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && first_known_edge < 0 && !$isunknown(control)) first_known_edge = int'(cycle) + 1;
    if (released) begin
      if ($isunknown(control)) fail({"unknown:", unknown_names()});
      check_flit("ms0_rsp_flit", rsp_valid[0], rsp_flit[0]);
      check_flit("ms1_rsp_flit", rsp_valid[1], rsp_flit[1]);
      check_flit("ms0_snp0_flit", snp_valid[0], snp_flit[0]);
      check_flit("ms0_snp1_flit", snp_valid[1], snp_flit[1]);
      check_flit("ms1_snp0_flit", snp_valid[2], snp_flit[2]);
      check_flit("ms1_snp1_flit", snp_valid[3], snp_flit[3]);
      check_flit("ms0_dac0_flit", dac_valid[0], dac_flit[0]);
      check_flit("ms0_dac1_flit", dac_valid[1], dac_flit[1]);
      check_flit("ms1_dac0_flit", dac_valid[2], dac_flit[2]);
      check_flit("ms1_dac1_flit", dac_valid[3], dac_flit[3]);
    end
  end

  // ==========================================================================
  // Mesh stops
  // ==========================================================================

  int        req_credits   [2];
  int        ack_credits   [4];
  int        req_returned  [2];
  int        requests_sent [2];
  int        responses     [2];
  int        grants        [2];
  int        rsp_owed      [2];
  int        snp_owed      [4];
  int        dac_owed      [4];
  bit  [1:0] link_seen;
  bit [47:0] ack_list      [4][2 * REQUESTS];
  int        ack_head      [4];
  int        ack_tail      [4];
  int        ack_channel;
  logic [79:0] response;

  // Bit 2 of the slice hash, the row of the slice that owns the line
  function automatic int row_of_line(logic [39:0] line);
    logic row;
    row = 1'b0;
    for (int j = 2; j < 40; j += 3) row = row ^ line[j];
    return int'(row);
  endfunction

  // Each output channel gets its depth once msP_up is seen, then one credit
  // back for every flit taken. Grants are answered with CompAck by the port
  // that took them, on the ack channel of the owning slice's row.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!released) begin
        req_credits[p]  = 0;
        req_returned[p] = 0;
        link_seen[p]    = 1'b0;
        rsp_owed[p]     = 0;
        rsp_credit[p]  <= 1'b0;
        for (int channel = 2 * p; channel < 2 * p + 2; channel++) begin
          ack_credits[channel] = 0;
          ack_head[channel]    = 0;
          ack_tail[channel]    = 0;
          ack_valid[channel]  <= 1'b0;
          snp_owed[channel]    = 0;
          dac_owed[channel]    = 0;
          snp_credit[channel] <= 1'b0;
          dac_credit[channel] <= 1'b0;
        end
      end else begin
        if (req_credit[p] === 1'b1) begin
          req_credits[p]++;
          req_returned[p]++;
          if (req_credits[p] > REQ_DEPTH) fail($sformatf("ms%0d_req_credit: credits above %0d", p, REQ_DEPTH));
        end
        for (int channel = 2 * p; channel < 2 * p + 2; channel++) begin
          if (ack_credit[channel] === 1'b1) ack_credits[channel]++;
        end

        if (link_up[p] === 1'b1 && !link_seen[p]) begin
          link_seen[p] = 1'b1;
          rsp_owed[p]  = MESH_DEPTH;
          for (int channel = 2 * p; channel < 2 * p + 2; channel++) begin
            snp_owed[channel] = MESH_DEPTH;
            dac_owed[channel] = MESH_DEPTH;
          end
        end
        if (rsp_valid[p] === 1'b1) rsp_owed[p]++;
        rsp_credit[p] <= rsp_owed[p] > 0;
        if (rsp_owed[p] > 0) rsp_owed[p]--;
        for (int channel = 2 * p; channel < 2 * p + 2; channel++) begin
          if (snp_valid[channel] === 1'b1) snp_owed[channel]++;
          if (dac_valid[channel] === 1'b1) dac_owed[channel]++;
          snp_credit[channel] <= snp_owed[channel] > 0;
          dac_credit[channel] <= dac_owed[channel] > 0;
          if (snp_owed[channel] > 0) snp_owed[channel]--;
          if (dac_owed[channel] > 0) dac_owed[channel]--;
        end

        // Icarus takes no variable index into a packed array of nets
        response = p ? rsp_flit[1] : rsp_flit[0];
        if (rsp_valid[p] === 1'b1) begin
          responses[p]++;
          ack_channel = 2 * p + row_of_line(response[39:0]);
          if (response[55:53] <= 3'd4 && ack_tail[ack_channel] < 2 * REQUESTS) begin
            grants[p]++;
            ack_list[ack_channel][ack_tail[ack_channel]] = {1'b0, 2'd0, response[44:40], response[39:0]};
            ack_tail[ack_channel]++;
          end
        end
        for (int channel = 2 * p; channel < 2 * p + 2; channel++) begin
          ack_valid[channel] <= 1'b0;
          if (ack_head[channel] < ack_tail[channel] && ack_credits[channel] > 0) begin
            ack_valid[channel] <= 1'b1;
            ack_flit[channel]  <= {32'd0, ack_list[channel][ack_head[channel]]};
            ack_head[channel]++;
            ack_credits[channel]--;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data,
                          output logic error);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr  <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    do @(posedge clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'd0;
    do @(posedge clk); while (ahb_hreadyout !== 1'b1);
    data  = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_check(input logic [31:0] address, input logic [31:0] expected,
                           input bit compare);
    logic [31:0] data;
    logic        error;
    ahb_read(address, data, error);
    if ($isunknown(data)) fail($sformatf("AHB read of 0x%03h returns %h", address[11:0], data));
    else if (compare && data !== expected) begin
      fail($sformatf("AHB read of 0x%03h returns %h, expected %h", address[11:0], data, expected));
    end
    if (error !== 1'b0) fail($sformatf("AHB read of 0x%03h ends with hresp %b", address[11:0], error));
  endtask

  // Port 0 reads four lines shared, and port 1 asks for three of them
  // unique, so grants, snoops, parking and a CompError all take place.
  task automatic send_requests(int p);
    logic [45:0] address;
    logic [2:0]  opcode;
    while (requests_sent[p] < REQUESTS) begin
      @(posedge clk);
      req_valid[p] <= 1'b0;
      if (req_credits[p] > 0) begin
        address = {30'(requests_sent[p] + 1) * 30'd40503, 16'h2a40};
        opcode  = p == 0 ? 3'd0 : (requests_sent[p] == REQUESTS - 1 ? 3'd5 : 3'd1);
        req_valid[p] <= 1'b1;
        req_flit[p]  <= {18'd0, 8'(requests_sent[p]), 5'(p), opcode, address};
        req_credits[p]--;
        requests_sent[p]++;
      end
    end
    @(posedge clk);
    req_valid[p] <= 1'b0;
  endtask

  task automatic apply_input_fault();
    if (x_input == "peer_up") peer_up[0] <= 1'bx;
    else if (x_input == "rsp_credit") force rsp_credit[1] = 1'bx;
    else if (x_input == "htrans") force ahb_htrans = 2'bxx;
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
    req_valid        = '0;
    req_flit         = '0;
    ack_valid        = '0;
    ack_flit         = '0;
    peer_up          = '0;
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = 2'd0;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hwdata       = '0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    for (int p = 0; p < 2; p++) begin
      requests_sent[p] = 0;
      responses[p]     = 0;
      grants[p]        = 0;
    end

    // Reset of the given length, released a quarter into the next cycle. A
    // negative length leaves rst_n high from the start.
    if (reset_edges < 0) rst_n = 1'b1;
    repeat (reset_edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n    = 1'b1;
    released = 1'b1;
    $display("rst_n released after %0d edges; control outputs known from edge %0d of reset",
             reset_edges, first_known_edge);

    // Read in the first cycle after reset, held while the slave waits
    ahb_check(32'h0000_0000, 32'h5346_0100, 1'b1);

    repeat (20) @(posedge clk);
    peer_up <= 2'b11;
    apply_input_fault();

    ahb_check(32'h0000_0010, 32'h03C0_0040, 1'b1);
    ahb_check(32'h0000_0008, 32'h0, 1'b0);
    ahb_check(32'h0000_0004, 32'h0, 1'b1);

    // Idle until the slices are ready and the credits are back
    for (int k = 0; k < 600 && (req_returned[0] < REQ_DEPTH || req_returned[1] < REQ_DEPTH); k++) @(posedge clk);
    if (req_returned[0] != REQ_DEPTH || req_returned[1] != REQ_DEPTH) begin
      fail($sformatf("request credits returned: %0d and %0d, not %0d", req_returned[0], req_returned[1],
                     REQ_DEPTH));
    end
    $display("request credits returned by cycle %0d", cycle);
    ahb_check(32'h0000_0008, 32'h0000_06FF, 1'b1);

    fork
      send_requests(0);
      send_requests(1);
    join

    repeat (60) @(posedge clk);
    ahb_check(32'h0000_0100, 32'h0, 1'b0);
    ahb_check(32'h0000_0014, 32'h0, 1'b0);
    ahb_check(32'h0000_000C, 32'h0, 1'b1);

    wait (cycle >= RUN_CYCLES);
    if (responses[0] + responses[1] != 2 * REQUESTS) begin
      fail($sformatf("%0d responses for %0d requests", responses[0] + responses[1], 2 * REQUESTS));
    end
    $display("%0d cycles, %0d responses, %0d grants acknowledged, %0d errors",
             cycle, responses[0] + responses[1], grants[0] + grants[1], errors);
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
