// ============================================================================
// sf_alarm_latency_tb.sv: sensor alarm latency to every slice gate
// ============================================================================

`timescale 1ps/1ps

module sf_alarm_latency_tb;

  import droop_sensor_stim::*;

  localparam int SLICES       = 8;
  localparam int RESET_EDGES  = 10;
  localparam int WATCH_EDGES  = 16;
  localparam int HOLD_EDGES   = 12;
  localparam int SETTLE_EDGES = 32;
  localparam int DRAIN_EDGES  = 2000;
  localparam int MAX_ROWS     = 64;
  localparam int REPORT_LIMIT = 30;

  localparam int WATCH_NONE  = 0;
  localparam int WATCH_CLOSE = 1;
  localparam int WATCH_OPEN  = 2;
  localparam int WATCH_STAY  = 3;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // All times are in ps. The gate limits are in clock edges.
  int    period = 0;
  int    limit;
  int    spec_cycles;
  int    aperture;
  int    steps;
  int    watchdog_edges;
  bit    traffic;
  string run_name;

  initial begin
    if (!$value$plusargs("period_ps=%d", period)) period = 937;
    if (!$value$plusargs("limit=%d", limit)) limit = 5;
    if (!$value$plusargs("spec_cycles=%d", spec_cycles)) spec_cycles = 4;
    if (!$value$plusargs("aperture_ps=%d", aperture)) aperture = 30;
    if (!$value$plusargs("steps=%d", steps)) steps = 16;
    if (!$value$plusargs("traffic=%d", traffic)) traffic = 1'b0;
    if (!$value$plusargs("watchdog=%d", watchdog_edges)) watchdog_edges = 20000;
    run_name = traffic ? "traffic" : "idle";
  end

  logic clk = 1'b0;

  initial begin
    wait (period > 0);
    forever begin
      #(period - period / 2) clk = 1'b1;
      #(period / 2) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Cluster and mesh stops
  // ==========================================================================

  logic             rst_n;
  logic             released;
  logic             traffic_on;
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
  logic [31:0]      requests  [2];
  logic [31:0]      responses [2];
  logic [31:0]      port_errors [2];
  wire              ahb_hreadyout;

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
    .ahb_hsel        (1'b0),
    .ahb_haddr       (32'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd3),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (36'd0),
    .scan_out        ()
  );

  sf_alarm_mesh_stop #(
    .PORT (0)
  ) u_mesh0 (
    .clk        (clk),
    .enable     (released),
    .traffic    (traffic_on),
    .req_valid  (req_valid[0]),
    .req_flit   (req_flit[0]),
    .req_credit (req_credit[0]),
    .ack_valid  (ack_valid[1:0]),
    .ack_flit   (ack_flit[1:0]),
    .ack_credit (ack_credit[1:0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_flit   (rsp_flit[0]),
    .rsp_credit (rsp_credit[0]),
    .snp_valid  (snp_valid[1:0]),
    .snp_flit   (snp_flit[1:0]),
    .snp_credit (snp_credit[1:0]),
    .dac_valid  (dac_valid[1:0]),
    .dac_flit   (dac_flit[1:0]),
    .dac_credit (dac_credit[1:0]),
    .link_up    (link_up[0]),
    .peer_up    (peer_up[0]),
    .requests   (requests[0]),
    .responses  (responses[0]),
    .errors     (port_errors[0])
  );

  sf_alarm_mesh_stop #(
    .PORT (1)
  ) u_mesh1 (
    .clk        (clk),
    .enable     (released),
    .traffic    (traffic_on),
    .req_valid  (req_valid[1]),
    .req_flit   (req_flit[1]),
    .req_credit (req_credit[1]),
    .ack_valid  (ack_valid[3:2]),
    .ack_flit   (ack_flit[3:2]),
    .ack_credit (ack_credit[3:2]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_flit   (rsp_flit[1]),
    .rsp_credit (rsp_credit[1]),
    .snp_valid  (snp_valid[3:2]),
    .snp_flit   (snp_flit[3:2]),
    .snp_credit (snp_credit[3:2]),
    .dac_valid  (dac_valid[3:2]),
    .dac_flit   (dac_flit[3:2]),
    .dac_credit (dac_credit[3:2]),
    .link_up    (link_up[1]),
    .peer_up    (peer_up[1]),
    .requests   (requests[1]),
    .responses  (responses[1]),
    .errors     (port_errors[1])
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // The sensor's alarm pin, and in every slice the gate's alarm input with
  // the S0 requests that it holds
  wire pin = dut.sensor_alarm;

  wire [SLICES-1:0] gate = {
    dut.u_slice7.u_issue.alarm, dut.u_slice6.u_issue.alarm,
    dut.u_slice5.u_issue.alarm, dut.u_slice4.u_issue.alarm,
    dut.u_slice3.u_issue.alarm, dut.u_slice2.u_issue.alarm,
    dut.u_slice1.u_issue.alarm, dut.u_slice0.u_issue.alarm
  };

  wire [SLICES-1:0] take = {
    dut.u_slice7.u_issue.in0_take | dut.u_slice7.u_issue.in1_take,
    dut.u_slice6.u_issue.in0_take | dut.u_slice6.u_issue.in1_take,
    dut.u_slice5.u_issue.in0_take | dut.u_slice5.u_issue.in1_take,
    dut.u_slice4.u_issue.in0_take | dut.u_slice4.u_issue.in1_take,
    dut.u_slice3.u_issue.in0_take | dut.u_slice3.u_issue.in1_take,
    dut.u_slice2.u_issue.in0_take | dut.u_slice2.u_issue.in1_take,
    dut.u_slice1.u_issue.in0_take | dut.u_slice1.u_issue.in1_take,
    dut.u_slice0.u_issue.in0_take | dut.u_slice0.u_issue.in1_take
  };

  wire [SLICES-1:0] waiting = {
    dut.u_slice7.u_issue.in0_valid | dut.u_slice7.u_issue.in1_valid,
    dut.u_slice6.u_issue.in0_valid | dut.u_slice6.u_issue.in1_valid,
    dut.u_slice5.u_issue.in0_valid | dut.u_slice5.u_issue.in1_valid,
    dut.u_slice4.u_issue.in0_valid | dut.u_slice4.u_issue.in1_valid,
    dut.u_slice3.u_issue.in0_valid | dut.u_slice3.u_issue.in1_valid,
    dut.u_slice2.u_issue.in0_valid | dut.u_slice2.u_issue.in1_valid,
    dut.u_slice1.u_issue.in0_valid | dut.u_slice1.u_issue.in1_valid,
    dut.u_slice0.u_issue.in0_valid | dut.u_slice0.u_issue.in1_valid
  };

  wire [SLICES-1:0] slice_ready = {
    dut.u_slice7.ready, dut.u_slice6.ready, dut.u_slice5.ready, dut.u_slice4.ready,
    dut.u_slice3.ready, dut.u_slice2.ready, dut.u_slice1.ready, dut.u_slice0.ready
  };

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  int     errors = 0;
  longint cycle = 0;
  int     watch = WATCH_NONE;
  longint watch_from;
  int     watch_edges;
  int     found_edges   [SLICES];
  longint found_delay   [SLICES];
  bit     blocked       [SLICES];
  int     last_open     [SLICES];
  bit     opened        [SLICES];
  bit     track_open = 1'b0;
  longint takes         [SLICES];
  longint take_mark     [SLICES];
  longint pin_since = 0;
  bit     late_reported = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Verdicts on the tables are printed whatever the count before them.
  function automatic void miss(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // Values before this edge's updates: a gate input that is high here holds
  // the issue decision taken at this edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int s = 0; s < SLICES; s++) begin
      if (take[s] === 1'b1) takes[s]++;
      if (take[s] === 1'b1 && gate[s] === 1'b1) fail($sformatf("slice %0d took a request with its gate closed", s));
      if (track_open && gate[s] === 1'b0) opened[s] = 1'b1;
      if (gate[s] === 1'b1 && waiting[s] === 1'b1) blocked[s] = 1'b1;
    end

    if (watch != WATCH_NONE && $time > watch_from) begin
      watch_edges++;
      for (int s = 0; s < SLICES; s++) begin
        if (watch == WATCH_STAY) begin
          if (gate[s] !== 1'b1) last_open[s] = watch_edges;
        end else if (found_edges[s] == 0 && gate[s] === (watch == WATCH_CLOSE)) begin
          found_edges[s]   = watch_edges;
          found_delay[s]   = $time - watch_from;
        end
      end
    end

    // However the alarm is shaped, a pin high for the limit must find every gate closed.
    if (released && pin === 1'b1 && $time - pin_since >= longint'(limit) * period && gate !== '1) begin
      if (!late_reported) fail($sformatf("gates %b open %0d ps after the alarm pin rose", ~gate, $time - pin_since));
      late_reported = 1'b1;
    end
  end

  // ==========================================================================
  // Alarm events
  // ==========================================================================

  task automatic arm(int kind);
    watch       = kind;
    watch_from  = $time;
    watch_edges = 0;
    for (int s = 0; s < SLICES; s++) begin
      found_edges[s]   = 0;
      found_delay[s]   = 0;
      last_open[s]     = 0;
    end
  endtask

  function automatic bit all_found();
    for (int s = 0; s < SLICES; s++) begin
      if (found_edges[s] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic await_watch();
    while (watch_edges < WATCH_EDGES && !all_found()) @(negedge clk);
    watch = WATCH_NONE;
  endtask

  task automatic set_pin(logic level);
    if (level) begin
      pin_since     = $time;
      late_reported = 1'b0;
    end
    alarm_level = level;
  endtask

  // A late first stage stands for a synchronizer flop that resolves to its
  // old value: the alarm is taken one edge later than the RTL takes it.
  task automatic raise(int offset, bit late);
    @(posedge clk);
    if (offset > 0) #(offset);
    arm(WATCH_CLOSE);
    set_pin(1'b1);
    if (late) begin
      force dut.u_sensor_if.u_alarm_sync.stage1 = 1'b0;
      @(posedge clk);
      #1;
      release dut.u_sensor_if.u_alarm_sync.stage1;
    end
  endtask

  task automatic lower(int offset);
    @(posedge clk);
    if (offset > 0) #(offset);
    arm(WATCH_OPEN);
    set_pin(1'b0);
  endtask

  // Waits for open gates, then lets traffic run. With traffic, every slice
  // must take a request in that time.
  task automatic settle();
    int waited;
    waited = 0;
    while (gate !== '0 && waited < WATCH_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (gate !== '0) fail($sformatf("gates %b still closed before the next alarm", gate));
    for (int s = 0; s < SLICES; s++) take_mark[s] = takes[s];
    repeat (SETTLE_EDGES) @(negedge clk);
    if (traffic) begin
      for (int s = 0; s < SLICES; s++) begin
        if (takes[s] == take_mark[s]) fail($sformatf("slice %0d took no request in %0d open cycles", s, SETTLE_EDGES));
      end
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int     rise_rows = 0;
  int     rise_offset [MAX_ROWS];
  bit     rise_late   [MAX_ROWS];
  int     rise_edges  [MAX_ROWS][SLICES];
  longint rise_delay  [MAX_ROWS];
  int     rise_held   [MAX_ROWS];
  int     fall_edges  [MAX_ROWS][SLICES];
  longint fall_delay  [MAX_ROWS];

  int     pulse_rows = 0;
  int     pulse_offset [MAX_ROWS];
  int     pulse_width  [MAX_ROWS];
  int     pulse_edges  [MAX_ROWS][SLICES];
  int     pulse_closed [MAX_ROWS][SLICES];

  int     again_rows = 0;
  int     again_gap    [MAX_ROWS];
  int     again_edges  [MAX_ROWS][SLICES];
  int     again_opened [MAX_ROWS];

  function automatic longint max_delay();
    longint worst;
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (found_delay[s] > worst) worst = found_delay[s];
    end
    return worst;
  endfunction

  // ---------------------------------------------------------------- sweep row
  task automatic sweep_row(int offset, bit late);
    int row;
    row = rise_rows++;
    settle();
    rise_offset[row] = offset;
    rise_late[row]   = late;

    for (int s = 0; s < SLICES; s++) blocked[s] = 1'b0;
    raise(offset, late);
    await_watch();
    rise_delay[row] = max_delay();
    for (int s = 0; s < SLICES; s++) rise_edges[row][s] = found_edges[s];

    repeat (HOLD_EDGES) @(negedge clk);
    lower(offset);
    await_watch();
    fall_delay[row] = max_delay();
    rise_held[row]  = 0;
    for (int s = 0; s < SLICES; s++) begin
      fall_edges[row][s] = found_edges[s];
      if (blocked[s]) rise_held[row]++;
    end
  endtask

  // ---------------------------------------------------------------- pulse row
  task automatic pulse_row(int offset, int width);
    int row;
    row = pulse_rows++;
    settle();
    pulse_offset[row] = offset;
    pulse_width[row]  = width;

    @(posedge clk);
    if (offset > 0) #(offset);
    arm(WATCH_CLOSE);
    set_pin(1'b1);
    #(width);
    set_pin(1'b0);
    await_watch();
    for (int s = 0; s < SLICES; s++) pulse_edges[row][s] = found_edges[s];

    // issue decisions held, counted from the first held one
    arm(WATCH_OPEN);
    await_watch();
    for (int s = 0; s < SLICES; s++) begin
      pulse_closed[row][s] = pulse_edges[row][s] == 0 ? 0 : found_edges[s];
    end
  endtask

  // ---------------------------------------------------------------- rise during release
  task automatic again_row(int gap);
    int row;
    row = again_rows++;
    settle();
    again_gap[row] = gap;

    raise(300, 1'b0);
    await_watch();
    repeat (HOLD_EDGES) @(negedge clk);
    @(posedge clk);
    #300;
    for (int s = 0; s < SLICES; s++) opened[s] = 1'b0;
    track_open = 1'b1;
    set_pin(1'b0);
    #(gap);
    arm(WATCH_STAY);
    set_pin(1'b1);
    repeat (WATCH_EDGES) @(negedge clk);
    watch      = WATCH_NONE;
    track_open = 1'b0;

    // the first edge from which the gate stays closed
    again_opened[row] = 0;
    for (int s = 0; s < SLICES; s++) begin
      again_edges[row][s] = last_open[s] >= WATCH_EDGES ? 0 : last_open[s] + 1;
      if (opened[s]) again_opened[row]++;
    end

    repeat (HOLD_EDGES) @(negedge clk);
    lower(300);
    await_watch();
  endtask

  // ==========================================================================
  // Tables and verdict
  // ==========================================================================

  function automatic string entry(int edges);
    if (edges == 0) return "   -";
    return $sformatf("%4d", edges);
  endfunction

  function automatic string slice_header();
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) text = {text, $sformatf("  s%0d", s)};
    return text;
  endfunction

  function automatic string ns(longint ps);
    return $sformatf("%6.3f", ps / 1000.0);
  endfunction

  task automatic report();
    int     worst_sampled;
    int     worst_late;
    int     worst_fall;
    int     worst_again;
    longint worst_sampled_delay;
    longint worst_late_delay;
    longint worst_fall_delay;
    int     late_rows;
    int     missed;
    int     row_max;
    string  line;
    string  stage;
    bit     caught;

    worst_sampled = 0;
    worst_late = 0;
    worst_fall = 0;
    worst_again = 0;
    worst_sampled_delay = 0;
    worst_late_delay = 0;
    worst_fall_delay = 0;
    late_rows = 0;

    // ---------------------------------------------------------------- rise
    $display("");
    $display("Alarm rise, %s run: clock edges from the sensor pin to the first issue decision held,", run_name);
    $display("and slices that held a waiting request");
    $display("offset ps  first stage%s   max  delay ns  held", slice_header());
    for (int row = 0; row < rise_rows; row++) begin
      row_max = 0;
      line = "";
      for (int s = 0; s < SLICES; s++) begin
        line = {line, entry(rise_edges[row][s])};
        if (rise_edges[row][s] == 0) begin
          miss($sformatf("rise at %0d ps: slice %0d never closed its gate", rise_offset[row], s));
        end else if (rise_edges[row][s] > row_max) begin
          row_max = rise_edges[row][s];
        end
      end
      stage = "sampled";
      if (rise_late[row]) stage = "late";
      $display("%9d  %-11s%s  %4d    %s  %4d", rise_offset[row], stage, line, row_max,
               ns(rise_delay[row]), rise_held[row]);
      if (rise_late[row]) begin
        late_rows++;
        if (row_max > worst_late) worst_late = row_max;
        if (rise_delay[row] > worst_late_delay) worst_late_delay = rise_delay[row];
      end else begin
        if (row_max > worst_sampled) worst_sampled = row_max;
        if (rise_delay[row] > worst_sampled_delay) worst_sampled_delay = rise_delay[row];
        if (row_max > spec_cycles) begin
          miss($sformatf("rise at %0d ps: %0d edges, over the specification's %0d", rise_offset[row], row_max, spec_cycles));
        end
      end
      if (row_max > limit) begin
        miss($sformatf("rise at %0d ps: %0d edges, over the limit of %0d", rise_offset[row], row_max, limit));
      end
    end

    // ---------------------------------------------------------------- release
    $display("");
    $display("Alarm fall, %s run: clock edges from the sensor pin to the first issue decision open", run_name);
    $display("offset ps%s   max  delay ns", slice_header());
    for (int row = 0; row < rise_rows; row++) begin
      if (rise_late[row]) continue;
      row_max = 0;
      line = "";
      for (int s = 0; s < SLICES; s++) begin
        line = {line, entry(fall_edges[row][s])};
        if (fall_edges[row][s] == 0) begin
          miss($sformatf("fall at %0d ps: slice %0d never opened its gate", rise_offset[row], s));
        end else if (fall_edges[row][s] > row_max) begin
          row_max = fall_edges[row][s];
        end
      end
      if (row_max > worst_fall) worst_fall = row_max;
      if (fall_delay[row] > worst_fall_delay) worst_fall_delay = fall_delay[row];
      $display("%9d%s  %4d    %s", rise_offset[row], line, row_max, ns(fall_delay[row]));
    end

    // ---------------------------------------------------------------- pulses
    $display("");
    $display("Pulses shorter than a cycle, %s run: edges to the first decision held, then decisions held", run_name);
    $display("offset ps  width ps%s   held", slice_header());
    missed = 0;
    for (int row = 0; row < pulse_rows; row++) begin
      caught  = 1'b1;
      row_max = 0;
      line    = "";
      for (int s = 0; s < SLICES; s++) begin
        line = {line, entry(pulse_edges[row][s])};
        if (pulse_edges[row][s] == 0) begin
          caught = 1'b0;
          miss($sformatf("pulse of %0d ps at %0d ps missed by slice %0d", pulse_width[row], pulse_offset[row], s));
        end else if (pulse_edges[row][s] > limit) begin
          miss($sformatf("pulse of %0d ps at %0d ps: %0d edges to slice %0d, over the limit of %0d",
                         pulse_width[row], pulse_offset[row], pulse_edges[row][s], s, limit));
        end
        if (pulse_closed[row][s] > row_max) row_max = pulse_closed[row][s];
      end
      if (!caught) missed++;
      $display("%9d  %8d%s  %5d", pulse_offset[row], pulse_width[row], line, row_max);
    end

    // ---------------------------------------------------------------- rise during release
    $display("");
    $display("Alarm rising again while the gates release, %s run: edges from the second rise until", run_name);
    $display("the gate stays closed, and slices whose gate opened in between");
    $display("gap ps%s   max  opened", slice_header());
    for (int row = 0; row < again_rows; row++) begin
      row_max = 0;
      line = "";
      for (int s = 0; s < SLICES; s++) begin
        line = {line, entry(again_edges[row][s])};
        if (again_edges[row][s] == 0) begin
          miss($sformatf("second rise after %0d ps: slice %0d never closed its gate", again_gap[row], s));
        end else if (again_edges[row][s] > row_max) begin
          row_max = again_edges[row][s];
        end
      end
      if (row_max > worst_again) worst_again = row_max;
      if (row_max > limit) begin
        miss($sformatf("second rise after %0d ps: %0d edges, over the limit of %0d", again_gap[row], row_max, limit));
      end
      $display("%6d%s  %4d  %6d", again_gap[row], line, row_max, again_opened[row]);
    end

    // ---------------------------------------------------------------- summary
    $display("");
    $display("Rise, first stage sampled:  max %0d edges, %s ns (specification %0d, limit %0d)",
             worst_sampled, ns(worst_sampled_delay), spec_cycles, limit);
    $display("Rise, first stage late:     max %0d edges, %s ns in %0d rows within %0d ps of an edge",
             worst_late, ns(worst_late_delay), late_rows, aperture);
    if (worst_late > spec_cycles) begin
      $display("NOTE a late first stage is over the specification's %0d cycles by at most %0d ps",
               spec_cycles, worst_late_delay - longint'(spec_cycles) * period);
    end
    $display("Fall:                       max %0d edges, %s ns", worst_fall, ns(worst_fall_delay));
    $display("Pulses:                     %0d of %0d caught by every slice", pulse_rows - missed, pulse_rows);
    $display("Rise during release:        max %0d edges", worst_again);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int offsets [MAX_ROWS];
  int offset_count;

  // Sweep steps across the cycle, plus 1, 2 and 5 ps on both sides of the
  // edge and the start of the late window
  task automatic build_offsets();
    int candidates [MAX_ROWS];
    int count;
    int value;
    count = 0;
    for (int k = 0; k < steps && count < MAX_ROWS - 7; k++) candidates[count++] = k * period / steps;
    candidates[count++] = 1;
    candidates[count++] = 2;
    candidates[count++] = 5;
    candidates[count++] = period - 5;
    candidates[count++] = period - 2;
    candidates[count++] = period - 1;
    candidates[count++] = period - aperture;
    offset_count = 0;
    for (int lowest = 0; lowest < period; lowest++) begin
      for (int i = 0; i < count; i++) begin
        if (candidates[i] == lowest) begin
          offsets[offset_count++] = lowest;
          break;
        end
      end
    end
  endtask

  initial begin
    int widths  [6];
    int starts  [6];
    int gaps    [7];

    rst_n      = 1'b0;
    released   = 1'b0;
    traffic_on = 1'b0;
    alarm_level = 1'b0;
    for (int s = 0; s < SLICES; s++) takes[s] = 0;
    wait (period > 0);

    // Reset and initialization
    repeat (RESET_EDGES) @(posedge clk);
    #(period / 4);
    rst_n    = 1'b1;
    released = 1'b1;
    while (slice_ready !== '1 && cycle < 1000) @(negedge clk);
    if (slice_ready !== '1) begin
      fail($sformatf("slices ready %b after %0d cycles", slice_ready, cycle));
    end
    if (gate !== '0) fail($sformatf("gates %b closed after reset with the alarm low", gate));
    repeat (16) @(negedge clk);
    traffic_on = traffic;
    $display("%s run: period %0d ps, limit %0d edges, specification %0d, aperture %0d ps",
             run_name, period, limit, spec_cycles, aperture);

    // Offset sweep, and a late first stage just before the edge
    build_offsets();
    for (int i = 0; i < offset_count; i++) sweep_row(offsets[i], 1'b0);
    for (int i = 0; i < offset_count; i++) begin
      if (offsets[i] > 0 && period - offsets[i] <= aperture) sweep_row(offsets[i], 1'b1);
    end

    // Pulses between edges, at an edge and across one
    starts = '{100, 100, 0, period - 10, period - 1, 200};
    widths = '{10, 300, 20, 20, 2, 700};
    for (int i = 0; i < 6; i++) pulse_row(starts[i], widths[i]);

    gaps = '{100, 900, 1800, 2700, 3300, 3700, 4600};
    for (int i = 0; i < 7; i++) again_row(gaps[i]);
    settle();

    // Every request held by the gates must still be answered.
    traffic_on = 1'b0;
    if (traffic) begin
      repeat (DRAIN_EDGES) begin
        @(negedge clk);
        if (responses[0] == requests[0] && responses[1] == requests[1]) break;
      end
      $display("requests %0d and %0d, responses %0d and %0d", requests[0], requests[1],
               responses[0], responses[1]);
      if (responses[0] != requests[0] || responses[1] != requests[1]) begin
        fail("requests left unanswered after the alarms");
      end
    end
    if (port_errors[0] + port_errors[1] > 0) fail("mesh stop model errors");

    report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (period > 0);
    repeat (watchdog_edges) @(posedge clk);
    $display("ERROR cycle %0d: watchdog expired", cycle);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
