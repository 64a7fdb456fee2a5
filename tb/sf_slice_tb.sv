// ============================================================================
// sf_slice_tb.sv: self-checking testbench of one snoop filter slice
// ============================================================================

`timescale 1ns/1ps

module sf_slice_tb;

  import sf_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int VB_DEPTH      = 12;
  localparam int IN_DEPTH      = 8;
  localparam int ACK_DEPTH     = 8;
  localparam int OUT_DEPTH     = 4;
  localparam int LATENCY_BOUND = 6;
  localparam int READY_MIN     = 256;
  localparam int READY_MAX     = 270;
  localparam int STALL_LIMIT   = 4000;
  localparam int ERROR_LIMIT   = 12;
  localparam int CH_RSP        = 0;
  localparam int CH_SNP        = 1;
  localparam int CH_DAC        = 2;

  localparam int HOLD_NONE     = 0;
  localparam int HOLD_SHARED   = 1;
  localparam int HOLD_CLEAN    = 2;
  localparam int HOLD_DIRTY    = 3;

  // ==========================================================================
  // Bench records
  // ==========================================================================

  class tb_request;
    bit [79:0] flit;
    bit [39:0] line;
    int        opcode;
    int        pair;
    int        txn;
    int        port;
    longint    not_before;
    longint    send_cycle;
    bit        sent;
    bit        clean;
    bit        maybe_parked;
    bit        invalid;
    bit        gated;
    longint    release_cycle;
    bit        hold_comp_ack;
    bit        answered;
    longint    answer_cycle;
    bit [79:0] response;
    bit        applied;
  endclass

  class tb_ack;
    bit [47:0] flit;
    int        port;
    longint    not_before;
    bit        exact;
    tb_request request;
  endclass

  // Unpacked arrays of queues are avoided, so each queue sits in its own object
  class tb_request_list;
    tb_request items[$];
  endclass

  class tb_cycle_list;
    longint items[$];
  endclass

  class tb_answer;
    tb_request request;
    bit [79:0] flit;
    longint    cycle;
  endclass

  // ==========================================================================
  // Slice under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        in0_valid;
  logic [79:0] in0_flit;
  logic        in0_credit;
  logic        in1_valid;
  logic [79:0] in1_flit;
  logic        in1_credit;
  logic        ack0_valid;
  logic [47:0] ack0_flit;
  logic        ack0_credit;
  logic        ack1_valid;
  logic [47:0] ack1_flit;
  logic        ack1_credit;
  logic        rsp_valid;
  logic [79:0] rsp_flit;
  logic        rsp_port;
  logic        rsp_credit;
  logic        snp_valid;
  logic [79:0] snp_flit;
  logic        snp_credit;
  logic        dac_valid;
  logic [79:0] dac_flit;
  logic        dac_credit;
  logic        alarm;
  logic        ready;
  logic        cfg_bias;
  logic        evt_lookup;
  logic        evt_miss;
  logic        evt_backinv;
  logic        evt_parity;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  sf_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_valid   (in0_valid),
    .in0_flit    (in0_flit),
    .in0_credit  (in0_credit),
    .in1_valid   (in1_valid),
    .in1_flit    (in1_flit),
    .in1_credit  (in1_credit),
    .ack0_valid  (ack0_valid),
    .ack0_flit   (ack0_flit),
    .ack0_credit (ack0_credit),
    .ack1_valid  (ack1_valid),
    .ack1_flit   (ack1_flit),
    .ack1_credit (ack1_credit),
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
    .evt_lookup  (evt_lookup),
    .evt_miss    (evt_miss),
    .evt_backinv (evt_backinv),
    .evt_parity  (evt_parity),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sf_ref_slice   model;
  string         test_name;
  int            seed;
  real           period_ns;
  longint        max_cycles = 0;
  bit            trace;

  longint        cycle = 0;
  event          sampled;
  int            error_count = 0;

  // Reset and link-up
  bit            reset_drive = 1'b0;
  longint        reset_fall;
  longint        reset_rise;
  bit            ready_seen;
  longint        ready_cycle;
  longint        first_credit[4];
  bit            link_up;

  // Credits
  int            in_credits[2];
  int            ack_credits[2];
  int            out_credits[3];
  tb_cycle_list  out_return_at[3];
  bit            out_withhold[3];
  int            out_delay_max;

  // Traffic
  tb_request_list send_queue[2];
  tb_ack         ack_list[$];
  tb_request     outstanding[bit [52:0]];
  tb_request_list port_order[2];
  tb_request     held_grants[$];
  tb_ack         held_answers[$];
  bit            hold_answers;
  int            comp_ack_min;
  int            comp_ack_max;
  int            answer_delay_max;
  bit            bias_drive;
  bit            alarm_drive;
  longint        alarm_rise;
  longint        disturb_cycle;
  int            txn_next[32];
  int            tag_next;
  bit [39:0]     pool[$];
  bit            streaming;
  int            stream_count[2];
  bit [44:0]     recent[$];
  int            background_running;
  bit            background_stop;

  // Core pair view of lines, keyed by {pair, line}
  int            holding[bit [44:0]];
  bit            busy[bit [44:0]];
  bit            writeback_open[bit [44:0]];

  // Data that a pair keeps until the data array takes it, keyed by {pair, line}
  int            kept_data[bit [44:0]];
  bit            evict_copy[bit [44:0]];
  bit            dirty_answered[bit [44:0]];
  longint        data_taken[bit [44:0]];
  bit [79:0]     data_waiting[$];
  int            evict_answers;

  // Model checking
  tb_answer      answers[$];
  sf_ref_outcome deciding[$];
  bit [79:0]     exp_snp[$];
  bit [79:0]     obs_snp[$];
  longint        obs_snp_cycle[$];
  bit [79:0]     exp_dac[$];
  longint        exp_dac_seq[$];
  bit [79:0]     obs_dac[$];
  longint        obs_dac_index[$];
  longint        dac_arrivals;
  longint        applied_count;
  longint        dirty_ack_seq[bit [39:0]];
  longint        dirty_ack_cycle[bit [39:0]];
  longint        commit_index[bit [39:0]];

  // Every snoop and data-array command seen, for the directed checks
  bit [79:0]     snoop_log[$];
  bit [79:0]     command_log[$];

  // Counts
  longint        responses;
  longint        snoops_seen;
  longint        commands_seen;
  longint        commits_seen;
  longint        evt_count[4];
  longint        parity_expected;
  bit [79:0]     last_command;
  longint        last_progress;
  int            latency_max;
  int            clean_count;
  bit            measuring;
  longint        window_count;
  longint        window_first;
  longint        window_last;
  int            ambiguous;

  // Rate streams: acks due in an exact cycle, and a late one counted
  int            comp_ack_after;
  int            inv_ack_after;
  longint        acks_late;
  int            rate_sets[$];
  int            rate_next;
  longint        rate_issued;

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // ==========================================================================
  // Lines and keys
  // ==========================================================================

  function automatic bit [39:0] make_line(bit bank, int set, bit [30:0] tag);
    return {tag, 8'(set), bank};
  endfunction

  function automatic bit [30:0] fresh_tag();
    tag_next++;
    return {16'($urandom_range(1, 65535)), 15'(tag_next)};
  endfunction

  function automatic bit [39:0] fresh_line(bit bank);
    return make_line(bank, $urandom_range(0, 255), fresh_tag());
  endfunction

  function automatic bit [44:0] pair_key(int pair, bit [39:0] line);
    return {5'(pair), line};
  endfunction

  function automatic bit [52:0] response_key(int pair, int txn, bit [39:0] line);
    return {5'(pair), 8'(txn), line};
  endfunction

  function automatic int held(int pair, bit [39:0] line);
    bit [44:0] key;
    key = pair_key(pair, line);
    if (!holding.exists(key)) return HOLD_NONE;
    return holding[key];
  endfunction

  function automatic bit is_busy(int pair, bit [39:0] line);
    return busy.exists(pair_key(pair, line));
  endfunction

  // ==========================================================================
  // Data kept by the pairs for the data array
  // ==========================================================================

  // A pair keeps the data of a WriteBack, an InvAckDirty or a SnpShared answer
  // until a Write or WriteMem naming it takes the data, which may be after the
  // response that ends its own transaction. The data array takes data in
  // command order, and a command may wait for a snoop answer still on its way.
  function automatic void keep_data(bit [44:0] key);
    kept_data[key] = kept_data.exists(key) ? kept_data[key] + 1 : 1;
    while (data_waiting.size() > 0) begin
      bit [79:0] flit;
      bit [44:0] head;
      flit = data_waiting[0];
      head = pair_key(int'(flit[75:71]), flit[70:31]);
      if (!kept_data.exists(head)) break;
      void'(data_waiting.pop_front());
      drop_data(head);
      data_taken[head] = cycle;
    end
  endfunction

  function automatic void drop_data(bit [44:0] key);
    if (!kept_data.exists(key)) return;
    kept_data[key]--;
    if (kept_data[key] == 0) kept_data.delete(key);
  endfunction

  function automatic void take_data(bit [79:0] flit);
    bit [44:0] key;
    if (flit[79] || (flit[30:28] != 3'(DAC_WRITE) && flit[30:28] != 3'(DAC_WRITE_MEM))) return;
    key = pair_key(int'(flit[75:71]), flit[70:31]);
    if (data_waiting.size() > 0 || !kept_data.exists(key)) begin
      data_waiting.push_back(flit);
      return;
    end
    drop_data(key);
    data_taken[key] = cycle;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic tb_request make_request(int port, bit [39:0] line, int opcode, int pair);
    tb_request request;
    bit [79:0] flit;
    request        = new();
    request.line   = line;
    request.opcode = opcode;
    request.pair   = pair;
    request.port   = port;
    request.txn    = txn_next[pair & 31];
    txn_next[pair & 31] = (txn_next[pair & 31] + 1) % 256;
    flit           = request_flit(line, opcode, pair, request.txn);
    flit[5:0]      = 6'($urandom());
    flit[79:62]    = 18'($urandom());
    request.flit   = flit;
    request.invalid = opcode > OP_WRITE_BACK || pair >= PAIRS;
    return request;
  endfunction

  // Queue a request on a port; the driver sends it once a credit is held
  function automatic tb_request issue(int port, bit [39:0] line, int opcode, int pair,
                                      bit hold = 0);
    tb_request request;
    request = make_request(port, line, opcode, pair);
    request.hold_comp_ack = hold;
    request.not_before    = cycle + 1;
    if (!request.invalid) begin
      busy[pair_key(pair, line)] = 1'b1;
      if (opcode == OP_WRITE_BACK && held(pair, line) == HOLD_DIRTY) keep_data(pair_key(pair, line));
      if (opcode == OP_EVICT && held(pair, line) == HOLD_CLEAN) evict_copy[pair_key(pair, line)] = 1'b1;
      if (opcode == OP_EVICT || opcode == OP_WRITE_BACK) holding.delete(pair_key(pair, line));
      if (opcode == OP_WRITE_BACK) writeback_open[pair_key(pair, line)] = 1'b1;
    end
    append_request(send_queue[port], request);
    return request;
  endfunction

  // Queues inside arrays are reached through a handle: Verilator 5.046 loses
  // pushes to an indexed queue inside a loop
  function automatic void append_request(tb_request_list list, tb_request request);
    list.items.push_back(request);
  endfunction

  function automatic void append_cycle(tb_cycle_list list, longint value);
    list.items.push_back(value);
  endfunction

  function automatic void schedule_ack(bit [39:0] line, int pair, int kind, int delay,
                                       tb_request request = null);
    tb_ack entry;
    bit [47:0] flit;
    entry            = new();
    flit             = ack_flit(line, pair, kind);
    flit[47]         = 1'($urandom());
    entry.flit       = flit;
    entry.port       = $urandom_range(0, 1);
    entry.not_before = cycle + delay;
    entry.request    = request;
    ack_list.push_back(entry);
  endfunction

  // An ack on a fixed port that must be presented in cycle due
  function automatic void schedule_exact(bit [39:0] line, int pair, int kind, longint due, int port,
                                         tb_request request = null);
    schedule_ack(line, pair, kind, int'(due - cycle), request);
    ack_list[ack_list.size() - 1].port  = port;
    ack_list[ack_list.size() - 1].exact = 1'b1;
  endfunction

  // Release a CompAck held by a test
  function automatic void release_grant(tb_request request, int delay = 1, int port = -1);
    foreach (held_grants[i]) begin
      if (held_grants[i] == request) begin
        held_grants.delete(i);
        schedule_ack(request.line, request.pair, ACK_COMP, delay, request);
        if (port >= 0) ack_list[ack_list.size() - 1].port = port;
        return;
      end
    end
    fail($sformatf("no held grant for %s", request_text(request.flit)));
  endfunction

  function automatic void release_answers(int delay = 1);
    foreach (held_answers[i]) begin
      held_answers[i].not_before = cycle + delay;
      ack_list.push_back(held_answers[i]);
    end
    held_answers.delete();
  endfunction

  // Release the held answers of one pair to one line
  function automatic void release_answer_of(bit [39:0] line, int pair, int delay = 1, int port = -1);
    for (int i = held_answers.size() - 1; i >= 0; i--) begin
      if (held_answers[i].flit[39:0] != line || int'(held_answers[i].flit[44:40]) != pair) continue;
      held_answers[i].not_before = cycle + delay;
      if (port >= 0) held_answers[i].port = port;
      ack_list.push_back(held_answers[i]);
      held_answers.delete(i);
    end
  endfunction

  function automatic int held_answer_kind(bit [39:0] line, int pair);
    foreach (held_answers[i]) begin
      if (held_answers[i].flit[39:0] == line && int'(held_answers[i].flit[44:40]) == pair) begin
        return int'(held_answers[i].flit[46:45]);
      end
    end
    return -1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_answered(tb_request request, int limit = 200);
    int waited;
    waited = 0;
    while (!request.applied && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (!request.applied) fail($sformatf("no response to %s", request_text(request.flit)));
  endtask

  function automatic bit idle();
    if (outstanding.size() != 0 || answers.size() != 0 || deciding.size() != 0) return 0;
    if (send_queue[0].items.size() != 0 || send_queue[1].items.size() != 0) return 0;
    if (ack_list.size() != 0 || held_grants.size() != 0 || held_answers.size() != 0) return 0;
    if (exp_snp.size() != 0 || obs_snp.size() != 0) return 0;
    if (exp_dac.size() != 0 || obs_dac.size() != 0) return 0;
    if (model.commits.size() != 0) return 0;
    return 1;
  endfunction

  // Wait until everything sent has been answered and every credit is home
  task automatic drain(int limit = 3000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("not idle after %0d cycles: %0d outstanding, %0d answers, %0d deciding, %0d/%0d snoops, %0d/%0d commands, %0d acks, %0d commits",
                     limit, outstanding.size(), answers.size(), deciding.size(), exp_snp.size(),
                     obs_snp.size(), exp_dac.size(), obs_dac.size(), ack_list.size(),
                     model.commits.size()));
      report_outstanding();
      return;
    end
    wait_cycles(12);
    audit();
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[key]) begin
      if (shown < 6) $display("  outstanding: %s sent %0d", request_text(outstanding[key].flit),
                              outstanding[key].send_cycle);
      shown++;
    end
    foreach (exp_dac[i]) if (i < 4) $display("  expected command: %s", command_text(exp_dac[i]));
    foreach (obs_dac[i]) if (i < 4) $display("  observed command: %s", command_text(obs_dac[i]));
    foreach (exp_snp[i]) if (i < 4) $display("  expected snoop: %s", snoop_text(exp_snp[i]));
    foreach (obs_snp[i]) if (i < 4) $display("  observed snoop: %s", snoop_text(obs_snp[i]));
  endfunction

  // Credits home and event counts against the model
  function automatic void audit();
    for (int p = 0; p < 2; p++) begin
      if (in_credits[p] != IN_DEPTH) fail($sformatf("in%0d credits %0d at rest", p, in_credits[p]));
      if (ack_credits[p] != ACK_DEPTH) fail($sformatf("ack%0d credits %0d at rest", p, ack_credits[p]));
    end
    for (int c = 0; c < 3; c++) begin
      if (!out_withhold[c] && out_credits[c] != OUT_DEPTH) begin
        fail($sformatf("channel %0d holds %0d credits at rest", c, out_credits[c]));
      end
    end
    if (evt_count[0] != model.lookups && evt_count[0] != model.lookups - model.errors) begin
      fail($sformatf("evt_lookup pulsed %0d times for %0d lookups", evt_count[0], model.lookups));
    end
    if (evt_count[1] != model.allocations) begin
      fail($sformatf("evt_miss pulsed %0d times for %0d allocations", evt_count[1], model.allocations));
    end
    if (evt_count[2] != model.spills) begin
      fail($sformatf("evt_backinv pulsed %0d times for %0d spills", evt_count[2], model.spills));
    end
    if (evt_count[3] != parity_expected) begin
      fail($sformatf("evt_parity pulsed %0d times for %0d upsets", evt_count[3], parity_expected));
    end
    foreach (data_waiting[i]) begin
      fail($sformatf("%s takes data that pair %0d never kept", command_text(data_waiting[i]), data_waiting[i][75:71]));
    end
    data_waiting.delete();
    foreach (kept_data[key]) begin
      fail($sformatf("pair %0d still keeps data of line %010h that no command took", key[44:40], key[39:0]));
    end
    kept_data.delete();
    if (model.open_entries() != 0) fail($sformatf("%0d pending entries open at rest", model.open_entries()));
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic void clear_bench();
    send_queue[0].items.delete();
    send_queue[1].items.delete();
    ack_list.delete();
    outstanding.delete();
    port_order[0].items.delete();
    port_order[1].items.delete();
    held_grants.delete();
    held_answers.delete();
    answers.delete();
    deciding.delete();
    exp_snp.delete();
    obs_snp.delete();
    obs_snp_cycle.delete();
    exp_dac.delete();
    exp_dac_seq.delete();
    obs_dac.delete();
    obs_dac_index.delete();
    dirty_ack_seq.delete();
    commit_index.delete();
    holding.delete();
    busy.delete();
    writeback_open.delete();
    kept_data.delete();
    data_waiting.delete();
    evict_copy.delete();
    dirty_answered.delete();
    for (int c = 0; c < 3; c++) begin
      tb_cycle_list list;
      out_credits[c] = 0;
      list = out_return_at[c];
      list.items.delete();
    end
    for (int p = 0; p < 2; p++) begin
      in_credits[p]  = 0;
      ack_credits[p] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      evt_count[e]    = 0;
      first_credit[e] = -1;
    end
    ready_seen  = 0;
    link_up     = 0;
    parity_expected = 0;
    model.reset();
    model.set_bias(bias_drive);
  endfunction

  // Hold rst_n low for the given cycles, then wait for ready and the first credits
  task automatic apply_reset(int length, bit wait_ready = 1);
    @(negedge clk);
    reset_drive = 1'b0;
    rst_n       = 1'b0;
    reset_fall  = cycle + 1;
    clear_bench();
    repeat (length) @(negedge clk);
    rst_n       = 1'b1;
    reset_drive = 1'b1;
    reset_rise  = cycle + 1;
    if (wait_ready) begin
      while (!(link_up && in_credits[0] > 0 && in_credits[1] > 0)) @(sampled);
    end
  endtask

  // ==========================================================================
  // Clock, watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (max_cycles > 0);
    while (cycle < max_cycles) @(sampled);
    fail($sformatf("watchdog: %0d cycles", max_cycles));
    finish_run();
  end

  // ==========================================================================
  // Monitor: outputs sampled at each rising edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    monitor();
    -> sampled;
  end

  function automatic void monitor();
    bit quiet;

    // Outputs while reset holds: the edge reset_fall + 1 is the second one
    // after rst_n fell, and what it loads is sampled here one edge later
    if (!reset_drive || cycle <= reset_rise + 1) begin
      quiet = !reset_drive ? (cycle >= reset_fall + 2) : 1'b1;
      if (quiet && cycle > 3) check_quiet(1);
      return;
    end

    // Before ready
    if (!ready_seen) begin
      check_quiet(0);
      if (ready === 1'b1) begin
        ready_seen  = 1'b1;
        ready_cycle = cycle;
        if (cycle - reset_rise < READY_MIN || cycle - reset_rise > READY_MAX) begin
          fail($sformatf("ready rose %0d cycles after reset", cycle - reset_rise));
        end
        for (int c = 0; c < 3; c++) begin
          for (int k = 0; k < OUT_DEPTH; k++) append_cycle(out_return_at[c], cycle + 1);
        end
      end
      return;
    end
    if (ready !== 1'b1) fail("ready fell outside reset");

    take_credits();
    take_events();

    if (rsp_valid === 1'b1) take_response();
    else if (rsp_valid !== 1'b0) fail("rsp_valid unknown");
    if (snp_valid === 1'b1) take_snoop();
    else if (snp_valid !== 1'b0) fail("snp_valid unknown");
    if (dac_valid === 1'b1) take_command();
    else if (dac_valid !== 1'b0) fail("dac_valid unknown");

    process_answers();
    match_channels();

    if (!idle() && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
      report_outstanding();
      finish_run();
    end
    if (idle()) last_progress = cycle;
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void check_quiet(bit all);
    bit [16:0] controls;
    // scan_out carries the last flop of each chain once the chains are
    // stitched, so it is not held low in functional mode
    controls = {in0_credit, in1_credit, ack0_credit, ack1_credit, rsp_valid, snp_valid, dac_valid,
                evt_lookup, evt_miss, evt_backinv, evt_parity, ready, rsp_port, 4'b0};
    if (!all) controls = {in0_credit, in1_credit, ack0_credit, ack1_credit, rsp_valid, snp_valid,
                          dac_valid, evt_lookup, evt_miss, evt_backinv, evt_parity, 6'b0};
    if (controls !== '0) fail($sformatf("outputs %05h not low in reset or before ready", controls));
    if (all && {rsp_flit, snp_flit, dac_flit} !== '0) fail("flit outputs not low in reset");
  endfunction

  function automatic void take_credits();
    bit pulses[4];
    pulses = '{in0_credit, in1_credit, ack0_credit, ack1_credit};
    for (int i = 0; i < 4; i++) begin
      if (pulses[i] !== 1'b1) continue;
      if (first_credit[i] < 0) begin
        first_credit[i] = cycle;
        if (cycle != ready_cycle + 1) fail($sformatf("first credit of input %0d in cycle %0d, ready in %0d",
                                                     i, cycle, ready_cycle));
      end
      if (i < 2) begin
        in_credits[i]++;
        if (in_credits[i] > IN_DEPTH) fail($sformatf("in%0d credits above depth", i));
      end else begin
        ack_credits[i - 2]++;
        if (ack_credits[i - 2] > ACK_DEPTH) fail($sformatf("ack%0d credits above depth", i - 2));
      end
    end
    if (first_credit[0] >= 0 && first_credit[1] >= 0) link_up = 1'b1;
  endfunction

  function automatic void take_events();
    if (evt_lookup === 1'b1) evt_count[0]++;
    if (evt_miss === 1'b1) evt_count[1]++;
    if (evt_backinv === 1'b1) evt_count[2]++;
    if (evt_parity === 1'b1) evt_count[3]++;
  endfunction

  function automatic void use_credit(int channel, string name);
    int           delay;
    tb_cycle_list list;
    if (out_credits[channel] <= 0) fail($sformatf("%s flit without credit", name));
    out_credits[channel]--;
    delay = (out_delay_max > 0) ? $urandom_range(0, out_delay_max) : 0;
    list  = out_return_at[channel];
    if (list.items.size() > 0 && list.items[list.items.size() - 1] > cycle + 1 + delay) begin
      append_cycle(list, list.items[list.items.size() - 1]);
    end else begin
      append_cycle(list, cycle + 1 + delay);
    end
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic void take_response();
    bit [52:0] key;
    tb_request request;
    tb_answer  answer;
    int        latency;
    int        port;
    use_credit(CH_RSP, "response");
    responses++;
    if (trace) $display("%0d rsp  %s port %0d", cycle, response_text(rsp_flit), rsp_port);
    key = response_key(int'(rsp_flit[44:40]), int'(rsp_flit[52:45]), rsp_flit[39:0]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("response to no request: %s", response_text(rsp_flit)));
      return;
    end
    request = outstanding[key];
    outstanding.delete(key);
    if (measuring) begin
      if (window_count == 0) window_first = cycle;
      window_last = cycle;
      window_count++;
    end
    request.answered       = 1'b1;
    request.answer_cycle   = cycle;
    request.response       = rsp_flit;
    port = request.port;

    if (rsp_port !== 1'(port)) fail($sformatf("rsp_port %0b for a request of port %0d", rsp_port, port));

    // Latency
    latency = int'(cycle - request.send_cycle - 1);
    if (latency < 5) fail($sformatf("response %0d edges after entry: %s", latency, request_text(request.flit)));
    if (request.clean && disturb_cycle < request.send_cycle) begin
      clean_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("latency %0d for %s sent in cycle %0d", latency, request_text(request.flit),
                       request.send_cycle));
      end
    end

    // Alarm gate
    if (request.gated) begin
      if (request.release_cycle == 0) begin
        fail($sformatf("%s answered while the alarm is high", request_text(request.flit)));
      end else if (cycle < request.release_cycle + 6) begin
        fail($sformatf("%s answered in cycle %0d, alarm fell in cycle %0d", request_text(request.flit),
                       cycle, request.release_cycle));
      end
    end

    answer         = new();
    answer.request = request;
    answer.flit    = rsp_flit;
    answer.cycle   = cycle;
    answers.push_back(answer);
  endfunction

  // Answers go to the model in the order in which they left the slice
  function automatic void process_answers();
    while (answers.size() > 0 && deciding.size() == 0) begin
      tb_answer      answer;
      sf_ref_outcome kept[$];
      int            count;
      kept.delete();
      answer = answers[0];
      count = model.lookup(answer.request.flit, answer.request.send_cycle + 3, answer.cycle - 3);
      if (model.refusal != "") begin
        fail($sformatf("%s answered in cycle %0d while parked: %s", request_text(answer.request.flit),
                       answer.cycle, model.refusal));
      end
      foreach (model.choices[i]) begin
        if (model.choices[i].response == answer.flit) kept.push_back(model.choices[i]);
      end
      if (kept.size() == 0) begin
        if (count == 0) begin
          fail($sformatf("%s answered but the model parks it", request_text(answer.request.flit)));
        end else begin
          fail($sformatf("response %s, expected %s", response_text(answer.flit),
                         response_text(model.choices[0].response)));
        end
        answers.pop_front();
        answer.request.applied = 1'b1;
        continue;
      end
      if (kept.size() > 1) begin
        ambiguous++;
        deciding       = kept;
        break;
      end
      finish_answer(answer, kept[0]);
      answers.pop_front();
    end
    if (deciding.size() > 0) decide();
  endfunction

  // Which grants a lookup saw as open depends on when the slice took their
  // CompAcks. Every outcome legal for some such timing is kept, and the next
  // command and snoop on their own channels pick the one the slice chose.
  // Parked requests need no such care: they send nothing until answered.
  function automatic void decide();
    sf_ref_outcome kept[$];
    int            complete;
    complete = 0;
    foreach (deciding[i]) begin
      sf_ref_outcome choice;
      bit            consistent;
      bit            seen;
      choice     = deciding[i];
      consistent = 1'b1;
      seen       = 1'b1;
      for (int k = 0; k < choice.commands.size(); k++) begin
        if (obs_dac.size() > exp_dac.size() + k) begin
          if (obs_dac[exp_dac.size() + k] != choice.commands[k]) consistent = 1'b0;
        end else begin
          seen = 1'b0;
        end
      end
      for (int k = 0; k < choice.snoops.size(); k++) begin
        if (obs_snp.size() > exp_snp.size() + k) begin
          if (obs_snp[exp_snp.size() + k] != choice.snoops[k]) consistent = 1'b0;
        end else begin
          seen = 1'b0;
        end
      end
      if (consistent) begin
        kept.push_back(choice);
        if (seen) complete++;
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("no legal outcome of %s matches the commands and snoops", request_text(deciding[0].request)));
      foreach (deciding[i]) $display("  legal: %s", deciding[i].text());
      if (obs_dac.size() > exp_dac.size()) $display("  observed command: %s", command_text(obs_dac[exp_dac.size()]));
      if (obs_snp.size() > exp_snp.size()) $display("  observed snoop: %s", snoop_text(obs_snp[exp_snp.size()]));
      kept.push_back(deciding[0]);
    end
    if (kept.size() == 1 || complete == kept.size()) begin
      tb_answer answer;
      answer = answers.pop_front();
      deciding.delete();
      finish_answer(answer, kept[0]);
      process_answers();
      return;
    end
    deciding = kept;
  endfunction

  function automatic void finish_answer(tb_answer answer, sf_ref_outcome outcome);
    tb_request      request;
    int             kind;
    bit [44:0]      key;
    tb_request_list order;
    request = answer.request;

    // Order of one port, checked once every earlier answer is applied: only a
    // request that may have parked is overtaken
    order = port_order[request.port];
    for (int i = 0; i < order.items.size(); i++) begin
      tb_request earlier;
      earlier = order.items[i];
      if (earlier == request) begin
        order.items.delete(i);
        break;
      end
      if (!earlier.maybe_parked && !earlier.invalid) begin
        fail($sformatf("%s overtook %s on port %0d", request_text(request.flit),
                       request_text(earlier.flit), request.port));
        earlier.maybe_parked = 1'b1;
      end
    end

    if (!model.apply(outcome)) fail($sformatf("model cannot apply %s", outcome.text()));
    applied_count++;
    request.applied = 1'b1;
    foreach (outcome.snoops[i]) exp_snp.push_back(outcome.snoops[i]);
    foreach (outcome.commands[i]) begin
      exp_dac.push_back(outcome.commands[i]);
      exp_dac_seq.push_back(applied_count);
    end
    if (request.invalid) return;

    // Requester's own view of the line
    kind = int'(answer.flit[55:53]);
    key  = pair_key(request.pair, request.line);
    case (kind)
      RSP_SHARED, RSP_SHARED_FWD: holding[key] = HOLD_SHARED;
      RSP_UNIQUE, RSP_UNIQUE_FWD, RSP_UPGRADE: holding[key] = HOLD_CLEAN;
      default: ;
    endcase
    if (streaming && kind < RSP_COMP) begin
      if (kind != RSP_SHARED && kind != RSP_SHARED_FWD && $urandom_range(0, 1) == 1) begin
        holding[key] = HOLD_DIRTY;
      end
      recent.push_back(key);
    end
    if (kind >= RSP_COMP) begin
      busy.delete(key);
      writeback_open.delete(key);
      evict_copy.delete(key);
      // A WriteBack whose data no InvAckDirty committed drops it at CompStale
      if (kind == RSP_COMP_STALE) begin
        if (dirty_answered.exists(key)) dirty_answered.delete(key);
        else drop_data(key);
      end
    end else if (request.hold_comp_ack) begin
      held_grants.push_back(request);
    end else if (comp_ack_after > 0) begin
      schedule_exact(request.line, request.pair, ACK_COMP, answer.cycle + comp_ack_after, 0, request);
    end else begin
      schedule_ack(request.line, request.pair, ACK_COMP,
                   $urandom_range(comp_ack_min, comp_ack_max), request);
    end

    // Requests that now wait behind a pending entry may be overtaken
    if (kind < RSP_COMP) mark_parked(request.line);
    foreach (outcome.snoops[i]) begin
      if (outcome.snoops[i][79]) mark_parked(outcome.snoops[i][39:0]);
    end
  endfunction

  function automatic void mark_parked(bit [39:0] line);
    for (int p = 0; p < 2; p++) begin
      tb_request_list order;
      order = port_order[p];
      foreach (order.items[i]) begin
        tb_request other;
        other = order.items[i];
        if (other.line == line) other.maybe_parked = 1'b1;
        if (bank_of(other.line) == bank_of(line) && set_of(other.line) == set_of(line) &&
            model.set_full(other.line)) other.maybe_parked = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Snoops and data-array commands
  // ==========================================================================

  function automatic void take_snoop();
    use_credit(CH_SNP, "snoop");
    if (trace) $display("%0d snp  %s", cycle, snoop_text(snp_flit));
    snoops_seen++;
    obs_snp.push_back(snp_flit);
    obs_snp_cycle.push_back(cycle);
    snoop_log.push_back(snp_flit);
  endfunction

  // A commit's WriteMem takes a lookup slot that the bench cannot see, so it is
  // accepted anywhere after its InvAckDirty; commands of later lookups of the
  // line must follow it.
  function automatic void take_command();
    use_credit(CH_DAC, "data-array");
    if (trace) $display("%0d dac  %s", cycle, command_text(dac_flit));
    commands_seen++;
    dac_arrivals++;
    last_command = dac_flit;
    command_log.push_back(dac_flit);
    if (model.take_commit(dac_flit)) begin
      take_data(dac_flit);
      commits_seen++;
      commit_index[dac_flit[70:31]] = dac_arrivals;
      return;
    end
    obs_dac.push_back(dac_flit);
    obs_dac_index.push_back(dac_arrivals);
  endfunction

  function automatic void match_channels();
    while (exp_snp.size() > 0 && obs_snp.size() > 0) begin
      bit [79:0] expected;
      bit [79:0] observed;
      longint    seen;
      expected = exp_snp.pop_front();
      observed = obs_snp.pop_front();
      seen     = obs_snp_cycle.pop_front();
      if (expected != observed) begin
        fail($sformatf("snoop %s, expected %s", snoop_text(observed), snoop_text(expected)));
      end
      act_on_snoop(expected, seen);
    end
    while (exp_dac.size() > 0 && obs_dac.size() > 0) begin
      bit [79:0] expected;
      bit [79:0] observed;
      longint    order;
      longint    index;
      bit [39:0] line;
      expected = exp_dac.pop_front();
      order    = exp_dac_seq.pop_front();
      observed = obs_dac.pop_front();
      index    = obs_dac_index.pop_front();
      if (expected != observed) begin
        fail($sformatf("command %s, expected %s", command_text(observed), command_text(expected)));
      end
      take_data(expected);
      line = expected[70:31];
      if (dirty_ack_seq.exists(line) && order > dirty_ack_seq[line]) begin
        if (model.commit_waiting(line) || (commit_index.exists(line) && commit_index[line] > index)) begin
          fail($sformatf("%s left before the WriteMem of an InvAckDirty", command_text(expected)));
        end
      end
    end
  endfunction

  // Core pairs act on a snoop once it is known to be right
  function automatic void act_on_snoop(bit [79:0] flit, longint seen);
    bit [39:0] line;
    bit [23:0] target;
    int        kind;
    line   = flit[39:0];
    target = flit[63:40];
    kind   = int'(flit[65:64]);
    for (int pair = 0; pair < PAIRS; pair++) begin
      bit [44:0] key;
      if (!target[pair]) continue;
      key = pair_key(pair, line);
      // An evicted writable copy still answers until its Evict is answered
      if (evict_copy.exists(key) && kind != SNP_BACK_INV) evict_answers++;
      case (kind)
        SNP_SHARED: begin
          if (held(pair, line) >= HOLD_CLEAN || evict_copy.exists(key) || writeback_open.exists(key)) begin
            keep_data(key);
          end else begin
            fail($sformatf("%s reaches pair %0d, which holds no copy", snoop_text(flit), pair));
          end
          if (held(pair, line) >= HOLD_CLEAN) holding[key] = HOLD_SHARED;
        end
        SNP_UNIQUE: begin
          // The answer says the line was dirty, and the requester keeps it so
          if (held(pair, line) == HOLD_DIRTY || writeback_open.exists(key)) begin
            holding[pair_key(int'(flit[70:66]), line)] = HOLD_DIRTY;
          end else if (held(pair, line) < HOLD_CLEAN && !evict_copy.exists(key)) begin
            fail($sformatf("%s reaches pair %0d, which holds no writable copy", snoop_text(flit), pair));
          end
          holding.delete(key);
        end
        SNP_INVALIDATE: begin
          holding.delete(key);
        end
        default: begin
          tb_ack entry;
          int    answer;
          answer = (held(pair, line) == HOLD_DIRTY || writeback_open.exists(key)) ? ACK_INV_DIRTY : ACK_INV;
          if (answer == ACK_INV_DIRTY && writeback_open.exists(key)) dirty_answered[key] = 1'b1;
          else if (answer == ACK_INV_DIRTY) keep_data(key);
          holding.delete(key);
          if (inv_ack_after > 0) schedule_exact(line, pair, answer, seen + inv_ack_after, 1);
          else schedule_ack(line, pair, answer, $urandom_range(1, answer_delay_max));
          if (hold_answers) begin
            held_answers.push_back(ack_list.pop_back());
          end
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Driver: inputs change at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    drive();
  end

  function automatic void drive();
    longint now;
    now = cycle + 1;
    in0_valid  = 1'b0;
    in1_valid  = 1'b0;
    ack0_valid = 1'b0;
    ack1_valid = 1'b0;
    rsp_credit = 1'b0;
    snp_credit = 1'b0;
    dac_credit = 1'b0;
    alarm      = alarm_drive;
    cfg_bias   = bias_drive;
    if (alarm_drive) disturb_cycle = now;
    for (int c = 0; c < 3; c++) if (out_withhold[c]) disturb_cycle = now;
    if (out_delay_max > 0) disturb_cycle = now;
    if (!reset_drive) return;

    // Requests
    for (int p = 0; p < 2; p++) begin
      tb_request      request;
      tb_request_list queue;
      queue = send_queue[p];
      if (queue.items.size() == 0 || in_credits[p] == 0) continue;
      if (queue.items[0].not_before > now) continue;
      request = queue.items.pop_front();
      in_credits[p]--;
      send_request(request, now);
      if (p == 0) begin
        in0_valid = 1'b1;
        in0_flit  = request.flit;
      end else begin
        in1_valid = 1'b1;
        in1_flit  = request.flit;
      end
    end

    // Acks
    for (int p = 0; p < 2; p++) begin
      if (ack_credits[p] == 0) continue;
      foreach (ack_list[i]) begin
        tb_ack entry;
        entry = ack_list[i];
        if (entry.port != p || entry.not_before > now) continue;
        ack_list.delete(i);
        ack_credits[p]--;
        if (entry.exact && entry.not_before < now) acks_late++;
        send_ack(entry, now);
        if (p == 0) begin
          ack0_valid = 1'b1;
          ack0_flit  = entry.flit;
        end else begin
          ack1_valid = 1'b1;
          ack1_flit  = entry.flit;
        end
        break;
      end
    end

    // Output credits back to the slice
    for (int c = 0; c < 3; c++) begin
      tb_cycle_list list;
      list = out_return_at[c];
      if (out_withhold[c] || list.items.size() == 0) continue;
      if (list.items[0] > now) continue;
      void'(list.items.pop_front());
      out_credits[c]++;
      if (c == CH_RSP) rsp_credit = 1'b1;
      if (c == CH_SNP) snp_credit = 1'b1;
      if (c == CH_DAC) dac_credit = 1'b1;
    end
  endfunction

  function automatic void send_request(tb_request request, longint now);
    bit [52:0] key;
    bit        alone;
    request.send_cycle = now;
    request.sent       = 1'b1;
    if (trace) $display("%0d in%0d  %s", now, request.port, request_text(request.flit));
    key = response_key(request.pair, request.txn, request.line);
    if (outstanding.exists(key)) fail($sformatf("bench reused a transaction: %s", request_text(request.flit)));

    // Clean for the latency bound: nothing else in flight but a request to the other bank sent now
    alone = 1'b1;
    foreach (outstanding[other]) begin
      if (outstanding[other].send_cycle != now || bank_of(outstanding[other].line) == bank_of(request.line)) begin
        alone = 1'b0;
      end
      // A request waits up to one cycle for its slot, so one to the same bank
      // in that cycle or the next may take the slot first
      if (outstanding[other].send_cycle >= now - 1 && bank_of(outstanding[other].line) == bank_of(request.line)) begin
        outstanding[other].clean = 1'b0;
      end
      // A miss of the other bank sent in the same cycle may spill the line of
      // a victim-buffer entry ahead of its request, which then parks
      if (outstanding[other].send_cycle == now && model.find_victim(outstanding[other].line) >= 0) begin
        outstanding[other].clean = 1'b0;
      end
    end
    if (outstanding.size() > 0 && model.find_victim(request.line) >= 0) alone = 1'b0;
    request.clean = alone && answers.size() == 0 && deciding.size() == 0 &&
                    !model.line_pending(request.line) && model.open_entries() <= 4 &&
                    model.commits.size() == 0 && !request.invalid;

    // Possible parking
    request.maybe_parked = model.line_pending(request.line) || model.set_full(request.line);
    foreach (outstanding[other]) begin
      if (outstanding[other].line == request.line) request.maybe_parked = 1'b1;
    end
    foreach (answers[i]) if (answers[i].request.line == request.line) request.maybe_parked = 1'b1;

    // Alarm high for two cycles already
    request.gated = alarm_drive && now - alarm_rise >= 2;

    outstanding[key] = request;
    append_request(port_order[request.port], request);
  endfunction

  function automatic void send_ack(tb_ack entry, longint now);
    bit [39:0] line;
    line = entry.flit[39:0];
    if (trace) $display("%0d ack%0d %s", now, entry.port, ack_text(entry.flit));
    void'(model.ack(entry.flit, now));
    if (entry.flit[46:45] == 2'(ACK_INV_DIRTY)) begin
      dirty_ack_seq[line]   = applied_count;
      dirty_ack_cycle[line] = now;
    end
    if (entry.request != null) begin
      busy.delete(pair_key(entry.request.pair, entry.request.line));
    end
    if (entry.flit[46:45] != 2'(ACK_COMP)) begin
      writeback_open.delete(pair_key(int'(entry.flit[44:40]), line));
    end
  endfunction

  // ==========================================================================
  // Alarm and bias
  // ==========================================================================

  task automatic set_alarm(bit value);
    if (trace && value != alarm_drive) $display("%0d alarm %0d", cycle + 1, value);
    if (value && !alarm_drive) alarm_rise = cycle + 1;
    if (!value && alarm_drive) begin
      foreach (outstanding[key]) begin
        if (outstanding[key].gated && outstanding[key].release_cycle == 0) begin
          outstanding[key].release_cycle = cycle + 1;
        end
      end
    end
    alarm_drive = value;
  endtask

  // cfg_bias is static, so it changes only while the slice is idle
  task automatic set_bias(bit value);
    drain();
    bias_drive = value;
    model.set_bias(value);
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic void build_pool(int hot_sets, int per_set, int spread);
    pool.delete();
    for (int s = 0; s < hot_sets; s++) begin
      bit bank;
      int set;
      bank = 1'(s);
      set  = $urandom_range(0, 255);
      for (int t = 0; t < per_set; t++) pool.push_back(make_line(bank, set, fresh_tag()));
    end
    for (int i = 0; i < spread; i++) pool.push_back(fresh_line(1'($urandom())));
  endfunction

  // One legal request of a random pair on a line of the pool
  function automatic bit random_request(int port, bit [39:0] line);
    int pair;
    int state;
    int opcode;
    int roll;
    pair = $urandom_range(0, PAIRS - 1);
    if (is_busy(pair, line)) return 0;
    state = held(pair, line);
    roll  = $urandom_range(0, 99);
    case (state)
      HOLD_NONE:   opcode = (roll < 60) ? OP_READ_SHARED : (roll < 90) ? OP_READ_UNIQUE : OP_CLEAN_UNIQUE;
      HOLD_SHARED: opcode = (roll < 40) ? OP_EVICT : (roll < 70) ? OP_CLEAN_UNIQUE :
                            (roll < 90) ? OP_READ_UNIQUE : OP_READ_SHARED;
      HOLD_CLEAN: begin
        if (roll < 50) begin
          holding[pair_key(pair, line)] = HOLD_DIRTY;
          return 0;
        end
        opcode = OP_EVICT;
      end
      default:     opcode = OP_WRITE_BACK;
    endcase
    void'(issue(port, line, opcode, pair));
    return 1;
  endfunction

  task automatic random_traffic(int cycles, int rate);
    background_running++;
    for (int n = 0; n < cycles && !background_stop; n++) begin
      for (int p = 0; p < 2; p++) begin
        if (send_queue[p].items.size() >= 2) continue;
        if ($urandom_range(0, 99) >= rate) continue;
        void'(random_request(p, pool[$urandom_range(0, pool.size() - 1)]));
      end
      @(sampled);
    end
    background_running--;
  endtask

  task automatic wait_background();
    while (background_running > 0) @(sampled);
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    wait_background();
    background_stop = 1'b0;
  endtask

  // ==========================================================================
  // Saturation stream
  // ==========================================================================

  // Workload mix on lines never used before, or on lines that a pair holds
  function automatic void stream_request(int port, bit bank);
    int        roll;
    bit [39:0] line;
    roll = $urandom_range(0, 99);
    line = fresh_line(bank);
    if (roll >= 80) begin
      for (int tries = 0; tries < 4 && recent.size() > 0; tries++) begin
        bit [44:0] key;
        bit [39:0] held_line;
        int        pair;
        key       = recent.pop_front();
        held_line = key[39:0];
        pair      = int'(key[44:40]);
        if (is_busy(pair, held_line) || held(pair, held_line) == HOLD_NONE) continue;
        if (bank_of(held_line) != bank) begin
          recent.push_back(key);
          continue;
        end
        void'(issue(port, held_line, (held(pair, held_line) == HOLD_DIRTY) ? OP_WRITE_BACK : OP_EVICT, pair));
        return;
      end
      roll = 0;
    end
    if (roll < 50) void'(issue(port, line, OP_READ_SHARED, $urandom_range(0, PAIRS - 1)));
    else if (roll < 70) void'(issue(port, line, OP_READ_UNIQUE, $urandom_range(0, PAIRS - 1)));
    else void'(issue(port, line, OP_CLEAN_UNIQUE, $urandom_range(0, PAIRS - 1)));
  endfunction

  task automatic stream(int cycles, bit two_banks, bit bank);
    background_running++;
    for (int n = 0; n < cycles && !background_stop; n++) begin
      for (int p = 0; p < 2; p++) begin
        while (send_queue[p].items.size() < 2) begin
          bit chosen;
          chosen = two_banks ? 1'((stream_count[p] + p) % 2) : bank;
          stream_count[p]++;
          stream_request(p, chosen);
        end
      end
      @(sampled);
    end
    background_running--;
  endtask

  // Lookups answered in a steady window of the stream
  task automatic measure(bit two_banks, bit bank, output int rate);
    streaming = 1'b1;
    fork
      stream(1400, two_banks, bank);
    join_none
    wait_cycles(120);
    window_count = 0;
    measuring    = 1'b1;
    wait_cycles(1200);
    measuring    = 1'b0;
    // Rate between the first and last response of the window, so its edges do not quantize it
    rate = (window_last > window_first) ?
           int'((window_count - 1) * 1000 / (window_last - window_first)) : 0;
    wait_background();
    drain();
    streaming = 1'b0;
    recent.delete();
  endtask

  // ==========================================================================
  // Flit logs
  // ==========================================================================

  function automatic int find_snoop(int from, bit [79:0] flit);
    for (int i = from; i < snoop_log.size(); i++) if (snoop_log[i] == flit) return i;
    return -1;
  endfunction

  // Wait for an exact snoop flit, logged at or after position from
  task automatic wait_snoop(int from, bit [79:0] flit, output int index, input int limit = 40);
    int waited;
    waited = 0;
    index  = find_snoop(from, flit);
    while (index < 0 && waited < limit) begin
      @(sampled);
      waited++;
      index = find_snoop(from, flit);
    end
    if (index < 0) fail($sformatf("no snoop %s", snoop_text(flit)));
  endtask

  // First command at or after position from that names the line and pair
  function automatic int find_command(int from, bit [39:0] line, int pair);
    for (int i = from; i < command_log.size(); i++) begin
      if (command_log[i][70:31] == line && int'(command_log[i][75:71]) == pair) return i;
    end
    return -1;
  endfunction

  function automatic int count_commands(int from, bit [39:0] line, int pair);
    int count;
    count = 0;
    for (int i = from; i < command_log.size(); i++) begin
      if (command_log[i][70:31] == line && int'(command_log[i][75:71]) == pair) count++;
    end
    return count;
  endfunction

  // Snoops of the granted line logged from position from on, other than the
  // grant's own
  function automatic void check_grant_snoops(int from, tb_request grant);
    for (int i = from; i < snoop_log.size(); i++) begin
      bit [79:0] flit;
      flit = snoop_log[i];
      if (flit[39:0] != grant.line) continue;
      if (!flit[79] && int'(flit[70:66]) == grant.pair && int'(flit[78:71]) == grant.txn) continue;
      fail($sformatf("%s while the grant of pair %0d is open", snoop_text(flit), grant.pair));
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int one_bank;
    int two_bank;

    // Isolated requests on each bank and port
    for (int i = 0; i < 16; i++) begin
      void'(issue(i % 2, fresh_line(1'(i / 2)), (i % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, i));
      drain();
      wait_cycles(i % 3);
    end

    // Simultaneous requests on in0 and in1 to different banks
    for (int i = 0; i < 8; i++) begin
      void'(issue(0, fresh_line(1'(i)), OP_READ_SHARED, i));
      void'(issue(1, fresh_line(1'(i + 1)), OP_READ_SHARED, i + 8));
      drain();
      wait_cycles(i % 2);
    end
    note($sformatf("latency probe: %0d clean requests, max %0d", clean_count, latency_max));

    // One bank saturated after an odd gap
    void'(issue(0, fresh_line(0), OP_READ_SHARED, 3));
    wait_cycles(3);
    measure(0, 0, one_bank);
    note($sformatf("one bank: %0d lookups per kcycle", one_bank));

    // Both banks saturated
    measure(1, 0, two_bank);
    note($sformatf("two banks: %0d lookups per kcycle", two_bank));

    // Mixed random traffic
    build_pool(4, 14, 60);
    random_traffic(3000, 45);
    drain();

    $display("FIGURE lookup_latency_max %0d", latency_max);
    $display("FIGURE slice_lookups_per_kcycle %0d", (one_bank < two_bank) ? one_bank : two_bank);
    $display("FIGURE one_bank_lookups_per_kcycle %0d", one_bank);
    $display("FIGURE two_bank_lookups_per_kcycle %0d", two_bank);
    if (one_bank < 500) fail($sformatf("one-bank rate %0d below 500", one_bank));
    if (two_bank < 500) fail($sformatf("two-bank rate %0d below 500", two_bank));
    if (clean_count < 30) fail("latency probe measured too few requests");
  endtask

  // Same-set lookups on one bank a fixed number of cycles apart
  task automatic test_bypass();
    int gaps[3] = '{2, 4, 6};
    int set;
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 2; b++) begin
        bit [39:0] lines[8];
        bit [39:0] other;
        bit        bank;
        bank = 1'(b);
        set  = 16 * g + 4 * b + 1;
        for (int i = 0; i < 8; i++) lines[i] = make_line(bank, set, fresh_tag());
        other = make_line(bank, set + 1, fresh_tag());

        // Two misses: the second takes the next way of the same SRAM word
        void'(issue(0, lines[0], OP_READ_SHARED, 0));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[1], OP_READ_UNIQUE, 1));
        drain();

        // Three misses one gap apart, and a neighbour set in between
        void'(issue(0, lines[2], OP_READ_SHARED, 2));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[3], OP_READ_SHARED, 3));
        void'(issue(0, other, OP_READ_SHARED, 4));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[4], OP_CLEAN_UNIQUE, 5));
        drain();

        // A change of presence followed by a lookup of the same line
        void'(issue(0, lines[0], OP_EVICT, 0));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[0], OP_READ_SHARED, 6));
        drain();
        void'(issue(0, lines[2], OP_READ_SHARED, 7));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[3], OP_READ_UNIQUE, 8));
        drain();

        // Upgrade and dirty write-back next to a read of a neighbour way
        void'(issue(0, lines[2], OP_CLEAN_UNIQUE, 7));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[5], OP_READ_SHARED, 9));
        drain();
        holding[pair_key(8, lines[3])] = HOLD_DIRTY;
        void'(issue(0, lines[3], OP_WRITE_BACK, 8));
        wait_cycles(gaps[g]);
        void'(issue(1, lines[6], OP_READ_SHARED, 10));
        drain();

        // Read back every line: presence shows in the snoop targets
        for (int i = 0; i < 7; i++) begin
          void'(issue(i % 2, lines[i], OP_READ_UNIQUE, 20 + (i % 3)));
          wait_cycles(gaps[g]);
        end
        void'(issue(0, other, OP_READ_UNIQUE, 23));
        drain();
      end
    end

    // Three misses two cycles apart on one bank, the first two in one SRAM
    // word: the third sees the second's word in S4 and the first's write still
    // held, and S4 must win
    for (int round = 0; round < 6; round++) begin
      bit        bank;
      int        set;
      bit [39:0] lines[3];
      bank = 1'(round);
      set  = 200 + round;
      for (int k = 0; k < 2 * (round / 2); k++) void'(issue(0, make_line(bank, set, fresh_tag()), OP_READ_SHARED, k));
      drain();
      for (int k = 0; k < 3; k++) begin
        lines[k] = make_line(bank, set, fresh_tag());
        void'(issue(round % 2, lines[k], OP_READ_SHARED, 10 + k));
        if (k < 2) wait_cycles(2);
      end
      drain();
      for (int k = 0; k < 3; k++) void'(issue(1 - round % 2, lines[k], OP_READ_UNIQUE, 20 + k));
      drain();
    end

    // Pairs back to back from both ports in one cycle, same set
    for (int i = 0; i < 6; i++) begin
      bit [39:0] a;
      bit [39:0] c;
      a = make_line(1'(i), 100 + i, fresh_tag());
      c = make_line(1'(i), 100 + i, fresh_tag());
      void'(issue(0, a, OP_READ_SHARED, i));
      void'(issue(1, c, OP_READ_SHARED, i + 6));
      drain();
      void'(issue(0, a, OP_READ_UNIQUE, i + 12));
      void'(issue(1, c, OP_READ_UNIQUE, i + 18));
      drain();
    end
  endtask

  // Withhold data-array credits and spend the four the slice holds, so that
  // the commands of the next lookups wait inside the slice
  task automatic stop_commands(bit bank);
    tb_request fillers[$];
    out_withhold[CH_DAC] = 1'b1;
    while (out_credits[CH_DAC] > 0) begin
      fillers.push_back(issue(0, make_line(bank, 230 + fillers.size(), fresh_tag()), OP_READ_SHARED, 23));
      wait_answered(fillers[fillers.size() - 1], 60);
      wait_cycles(2);
    end
  endtask

  // Data taken by the data array after the response that ends the transaction
  task automatic test_data_after_answer();
    for (int i = 0; i < 2; i++) begin
      bit [39:0] line;
      bit [44:0] key;
      tb_request back;
      tb_request reader;
      int        owner;

      // WriteBack: Comp leaves while its Write waits
      owner = 2 + i;
      line  = fresh_line(1'(i));
      key   = pair_key(owner, line);
      void'(issue(i, line, OP_READ_UNIQUE, owner));
      drain();
      holding[key] = HOLD_DIRTY;
      stop_commands(1'(i));
      back = issue(1 - i, line, OP_WRITE_BACK, owner);
      wait_answered(back, 60);
      wait_cycles(12);
      if (back.response[55:53] != 3'(RSP_COMP)) fail($sformatf("WriteBack got %s", response_text(back.response)));
      if (!kept_data.exists(key)) fail("pair dropped its WriteBack data before the data array took it");
      out_withhold[CH_DAC] = 1'b0;
      drain();
      if (!data_taken.exists(key) || data_taken[key] <= back.answer_cycle) begin
        fail($sformatf("Write of the WriteBack on line %010h not seen after its Comp", line));
      end

      // SnpShared answer: the forwarded grant completes before the owner's Write
      owner = 4 + i;
      line  = fresh_line(1'(i));
      key   = pair_key(owner, line);
      void'(issue(i, line, OP_READ_UNIQUE, owner));
      drain();
      holding[key] = HOLD_DIRTY;
      stop_commands(1'(i));
      reader = issue(1 - i, line, OP_READ_SHARED, 10 + i);
      wait_answered(reader, 60);
      wait_cycles(20);
      if (reader.response[55:53] != 3'(RSP_SHARED_FWD)) fail($sformatf("read of an owned line got %s", response_text(reader.response)));
      if (busy.exists(pair_key(10 + i, line))) fail("CompAck of the forwarded grant still waits");
      out_withhold[CH_DAC] = 1'b0;
      drain();
      if (!data_taken.exists(key) || data_taken[key] <= reader.answer_cycle) begin
        fail($sformatf("Write of the SnpShared answer on line %010h not seen after the grant", line));
      end
    end
  endtask

  // Evict of a writable copy crossed by a snoop: the copy answers until the
  // Evict is answered
  task automatic test_evict_crossing();
    for (int i = 0; i < 4; i++) begin
      bit [39:0] line;
      tb_request reader;
      tb_request evict;
      tb_request later;
      int        crossed;
      line = fresh_line(1'(i));
      void'(issue(0, line, OP_READ_UNIQUE, 4 + i));
      drain();

      // The read arrives first on the same port, so the Evict parks on its grant
      crossed = evict_answers;
      reader  = issue(0, line, (i < 2) ? OP_READ_SHARED : OP_READ_UNIQUE, 10 + i);
      evict   = issue(0, line, OP_EVICT, 4 + i);
      drain();
      if (evict_answers != crossed + 1) fail("the snoop did not cross the Evict of its target");
      if (reader.response[55:53] != ((i < 2) ? 3'(RSP_SHARED_FWD) : 3'(RSP_UNIQUE_FWD))) begin
        fail($sformatf("read crossing an Evict got %s", response_text(reader.response)));
      end
      if (evict.response[55:53] != 3'(RSP_COMP) || evict.answer_cycle <= reader.answer_cycle) begin
        fail($sformatf("Evict crossing a snoop got %s in cycle %0d", response_text(evict.response), evict.answer_cycle));
      end

      // The presence left behind shows in the next snoop
      later = issue(1, line, OP_READ_UNIQUE, 16 + i);
      drain();
      if (later.response[79:56] != (24'd1 << (10 + i))) begin
        fail($sformatf("after the crossing %s", response_text(later.response)));
      end
    end
  endtask

  // GrantUniqueFwd from a dirty owner: the requester holds the line dirty and
  // writes it back
  task automatic test_forward_dirty();
    for (int i = 0; i < 2; i++) begin
      bit [39:0] line;
      tb_request taker;
      tb_request back;
      tb_request reader;
      line = fresh_line(1'(i));
      void'(issue(i, line, OP_READ_UNIQUE, 6 + i));
      drain();
      holding[pair_key(6 + i, line)] = HOLD_DIRTY;
      taker = issue(1 - i, line, OP_READ_UNIQUE, 12 + i);
      drain();
      if (taker.response[55:53] != 3'(RSP_UNIQUE_FWD)) fail($sformatf("ReadUnique of a dirty line got %s", response_text(taker.response)));
      if (held(12 + i, line) != HOLD_DIRTY) fail("requester of GrantUniqueFwd does not hold the dirty line dirty");
      back = issue(i, line, OP_WRITE_BACK, 12 + i);
      drain();
      if (back.response[55:53] != 3'(RSP_COMP) || !data_taken.exists(pair_key(12 + i, line))) begin
        fail($sformatf("WriteBack of the forwarded dirty line got %s", response_text(back.response)));
      end
      reader = issue(1 - i, line, OP_READ_SHARED, 18 + i);
      drain();
      if (reader.response[55:53] != 3'(RSP_SHARED)) fail($sformatf("read after the WriteBack got %s", response_text(reader.response)));
    end
  endtask

  // Miss parked for lack of a way, with the CompAck of one way swept across its
  // table search: a completion in or after that cycle wakes it
  task automatic test_victim_wake();
    for (int offset = -2; offset <= 9; offset++) begin
      tb_request owners[$];
      tb_request miss;
      bit        bank;
      int        port;
      int        set;
      bank = 1'(offset);
      port = (offset + 2) % 2;
      set  = 200 + offset;
      for (int w = 0; w < 8; w++) begin
        owners.push_back(issue(w % 2, make_line(bank, set, fresh_tag()), OP_READ_SHARED, w, 1));
        wait_answered(owners[w]);
      end
      drain_except_held();
      wait_cycles(3 + port);
      if (offset < 0) begin
        release_grant(owners[2], 1, port);
        wait_cycles(-offset);
        miss = issue(1 - port, make_line(bank, set, fresh_tag()), OP_READ_UNIQUE, 9);
      end else begin
        miss = issue(1 - port, make_line(bank, set, fresh_tag()), OP_READ_UNIQUE, 9);
        release_grant(owners[2], offset + 1, port);
      end
      wait_answered(miss, 60);
      for (int w = 0; w < 8; w++) if (w != 2) release_grant(owners[w], 1 + w);
      drain();
    end
  endtask

  // Grants closed and reopened with the two lowest free pending entries at
  // every pair of places. The lowest free entry is taken first, so phase k
  // holds grants in entries 0 to k - 1, and each step closes the grant of
  // entry c and opens another. A grant that takes two entries shows once the
  // table fills, as a later grant that waits with two entries free.
  task automatic test_table_walk();
    tb_request place[sf_pkg::PENDING];
    int        steps;
    steps    = 0;
    place[0] = issue(0, roomy_line(0), OP_READ_SHARED, 0, 1);
    wait_answered(place[0]);
    for (int k = 1; k < sf_pkg::PENDING; k++) begin
      for (int c = 0; c <= k; c++) begin
        int port;
        if (c == k && k == sf_pkg::PENDING - 1) break;
        port = (c + k) % 2;
        if (c < k) begin
          release_grant(place[c], 1, port);
          wait_cycles(6);
        end
        place[c] = issue(1 - port, roomy_line(1'(c)), OP_READ_SHARED, c, 1);
        wait_answered(place[c], 60);
        if (!place[c].answered) begin
          if (c < k) fail($sformatf("grant blocked with two pending entries free, phase %0d, entry %0d reopened", k, c));
          else fail($sformatf("grant blocked with two pending entries free, phase %0d, entry %0d opened", k, c));
          place[c].hold_comp_ack = 1'b0;
          while (held_grants.size() > 0) release_grant(held_grants[0], 1);
          drain();
          return;
        end
        steps++;
      end
    end
    note($sformatf("table walk: %0d grants reopened in place", steps));

    // Close in an order unrelated to the places, on both ack inputs
    for (int i = 0; i < sf_pkg::PENDING - 1; i++) begin
      release_grant(place[(5 * i + 2) % (sf_pkg::PENDING - 1)], 1 + i / 2, i % 2);
    end
    drain();
  endtask

  task automatic test_park();
    // Request against an open grant
    for (int i = 0; i < 4; i++) begin
      bit [39:0] line;
      tb_request owner;
      tb_request waiter;
      line   = fresh_line(1'(i));
      owner  = issue(i % 2, line, (i < 2) ? OP_READ_SHARED : OP_READ_UNIQUE, 1, 1);
      wait_answered(owner);
      waiter = issue((i + 1) % 2, line, OP_READ_SHARED, 2);
      wait_cycles(30);
      if (waiter.answered) fail("request answered against an open grant");
      release_grant(owner, 1);
      wait_answered(waiter, 40);
      drain();
    end

    // The last ack lands in the cycle of the table search
    for (int offset = -2; offset <= 9; offset++) begin
      for (int port = 0; port < 2; port++) begin
        bit [39:0] line;
        tb_request owner;
        tb_request waiter;
        line  = fresh_line(1'(offset + port));
        owner = issue(port, line, OP_READ_SHARED, 4, 1);
        wait_answered(owner);
        wait_cycles(3 + port);
        // Ack in cycle (request cycle + offset)
        if (offset < 0) begin
          release_grant(owner, 1, port);
          wait_cycles(-offset);
          waiter = issue(1 - port, line, OP_READ_UNIQUE, 5);
        end else begin
          waiter = issue(1 - port, line, OP_READ_UNIQUE, 5);
          release_grant(owner, offset + 1, port);
        end
        wait_answered(waiter, 60);
        drain();
      end
    end

    // Evict against an open grant
    for (int i = 0; i < 2; i++) begin
      bit [39:0] line;
      tb_request sharer;
      tb_request owner;
      tb_request evict;
      line   = fresh_line(1'(i));
      sharer = issue(0, line, OP_READ_SHARED, 6);
      drain();
      owner  = issue(1, line, OP_READ_SHARED, 7, 1);
      wait_answered(owner);
      evict  = issue(0, line, OP_EVICT, 6);
      wait_cycles(25);
      if (evict.answered) fail("Evict answered against an open grant");
      release_grant(owner, 2);
      wait_answered(evict, 40);
      drain();
    end

    // WriteBack crossing a read of its line: parked until the reader's CompAck
    for (int i = 0; i < 2; i++) begin
      bit [39:0] line;
      tb_request reader;
      tb_request back;
      line = fresh_line(1'(i));
      void'(issue(0, line, OP_READ_UNIQUE, 8));
      drain();
      holding[pair_key(8, line)] = HOLD_DIRTY;
      reader = issue(1, line, OP_READ_SHARED, 9, 1);
      wait_cycles(1);
      back   = issue(1, line, OP_WRITE_BACK, 8);
      wait_answered(reader);
      wait_cycles(25);
      if (back.answered) fail("WriteBack answered against an open grant");
      release_grant(reader, 1);
      wait_answered(back, 40);
      drain();
    end

    // Same line from both ports in one cycle
    for (int i = 0; i < 4; i++) begin
      bit [39:0] line;
      line = fresh_line(1'(i));
      void'(issue(0, line, OP_READ_SHARED, 10));
      void'(issue(1, line, (i < 2) ? OP_READ_SHARED : OP_READ_UNIQUE, 11));
      drain();
    end

    // Back-to-back requests of several pairs to one line
    begin
      bit [39:0] line;
      line = fresh_line(0);
      for (int i = 0; i < 6; i++) void'(issue(i % 2, line, (i % 3 == 2) ? OP_READ_UNIQUE : OP_READ_SHARED, 12 + i));
      drain();
    end

    // Replay buffer full: six requests parked on one grant, two on a set whose ways all have open grants
    for (int round = 0; round < 2; round++) begin
      tb_request first;
      tb_request owners[$];
      tb_request parked[$];
      int        set;
      set = 130 + round;

      // The first grant closes again, so the eight that stay open leave the first pending entry free
      first = issue(0, fresh_line(1), OP_READ_SHARED, 20, 1);
      wait_answered(first);
      for (int i = 0; i < 8; i++) begin
        owners.push_back(issue(i % 2, make_line(0, set, fresh_tag()), OP_READ_SHARED, i, 1));
        wait_answered(owners[i]);
      end
      release_grant(first, 1);
      wait_cycles(10);
      for (int i = 0; i < 6; i++) begin
        parked.push_back(issue(i % 2, owners[0].line, OP_READ_SHARED, 8 + i));
        wait_cycles(3);
      end
      parked.push_back(issue(round, make_line(0, set, fresh_tag()), OP_READ_SHARED, 14));
      wait_cycles(20);

      // Nothing completes, so the parked requests stay asleep and a new
      // request of their bank meets no lookup ahead of it
      for (int i = 0; i < 8; i++) begin
        tb_request probe;
        int        latency;
        probe = issue(i % 2, fresh_line(0), 5 + i % 3, 3);
        wait_answered(probe, 60);
        latency = int'(probe.answer_cycle - probe.send_cycle - 1);
        if (probe.answered && latency > LATENCY_BOUND) begin
          fail($sformatf("latency %0d for %s beside requests parked without a completed grant", latency,
                         request_text(probe.flit)));
        end
        wait_cycles(i % 3);
      end
      parked.push_back(issue(1 - round, make_line(0, set, fresh_tag()), OP_READ_SHARED, 15));
      wait_cycles(30);
      foreach (parked[i]) if (parked[i].answered) fail($sformatf("%s answered while parked", request_text(parked[i].flit)));

      // Release, in the second round a way first: every parked request is answered
      if (round == 1) release_grant(owners[3], 1);
      release_grant(owners[0], 1 + 4 * round);
      foreach (parked[i]) wait_answered(parked[i], 300);
      for (int i = 1; i < 8; i++) if (round == 0 || i != 3) release_grant(owners[i], 1 + i);
      drain();
    end

    test_victim_wake();
    test_table_walk();
    test_evict_crossing();
    test_forward_dirty();
    test_data_after_answer();
    test_unique_of_shared();
  endtask

  // Pairs 3 and 7 share a line, and pair 7 asks for it writable. The grant
  // names pair 3 in snooped, the snoop names pair 7 and its transaction, and
  // pair 7 holds its CompAck until pair 3's answer would have reached it.
  // Meanwhile pair 3 and pair 12 read the line and must stay parked.
  task automatic test_unique_of_shared();
    for (int round = 0; round < 4; round++) begin
      bit [39:0] line;
      int        opcode;
      int        port;
      int        first;
      int        index;
      longint    released;
      tb_request upgrade;
      tb_request reread;
      tb_request other;
      line   = fresh_line(1'(round));
      port   = (round / 2) % 2;
      opcode = (round % 2 == 0) ? OP_READ_UNIQUE : OP_CLEAN_UNIQUE;
      void'(issue(0, line, OP_READ_SHARED, 3));
      drain();
      void'(issue(1, line, OP_READ_SHARED, 7));
      drain();

      first   = snoop_log.size();
      upgrade = issue(port, line, opcode, 7, 1);
      wait_answered(upgrade);
      if (upgrade.response != response_flit(line, 7, upgrade.txn,
                                            (opcode == OP_READ_UNIQUE) ? RSP_UNIQUE : RSP_UPGRADE,
                                            24'd1 << 3)) begin
        fail($sformatf("%s of a line shared with pair 3 got %s", opcode_name(opcode),
                       response_text(upgrade.response)));
      end
      wait_snoop(first, snoop_flit(line, 24'd1 << 3, SNP_INVALIDATE, 7, upgrade.txn, 0), index);
      if (index >= 0) begin
        note($sformatf("%s pair 7: %s; %s", opcode_name(opcode), response_text(upgrade.response),
                       snoop_text(snoop_log[index])));
      end

      // Pair 3's answer is on its way to pair 7, which keeps the grant open
      wait_cycles(4);
      reread = issue(1 - port, line, OP_READ_SHARED, 3);
      other  = issue(port, line, OP_READ_SHARED, 12);
      wait_cycles(30);
      if (reread.answered || other.answered) begin
        fail($sformatf("read of line %010h answered while the grant of pair 7 waits for pair 3", line));
      end
      check_grant_snoops(first, upgrade);
      released = cycle;
      release_grant(upgrade, 1);
      wait_answered(reread, 60);
      wait_answered(other, 60);
      if (reread.answer_cycle <= released || other.answer_cycle <= released) begin
        fail($sformatf("read of line %010h answered before the CompAck of pair 7", line));
      end
      note($sformatf("CompAck of pair 7 released in cycle %0d; reads of pair 3 and 12 answered in cycles %0d and %0d",
                     released, reread.answer_cycle, other.answer_cycle));
      drain();
    end
  endtask

  // Set of one bank filled with lines that have sharers
  task automatic fill_set(bit bank, int set, int count, ref bit [39:0] lines[$],
                          input bit dirty_first = 0);
    for (int i = 0; i < count; i++) begin
      bit [39:0] line;
      int        pair;
      line = make_line(bank, set, fresh_tag());
      pair = (i * 5) % PAIRS;
      lines.push_back(line);
      if (dirty_first && i % 2 == 0) begin
        void'(issue(i % 2, line, OP_READ_UNIQUE, pair));
        drain();
        holding[pair_key(pair, line)] = HOLD_DIRTY;
      end else begin
        void'(issue(i % 2, line, OP_READ_SHARED, pair));
        void'(issue(1 - i % 2, line, OP_READ_SHARED, (pair + 1) % PAIRS));
        drain();
      end
    end
  endtask

  task automatic test_victim();
    bit [39:0] lines[$];
    bit [39:0] line;
    int        spills;

    set_bias(1);

    // Tracking victims fill the victim buffer, then spill with InvAck answers
    fill_set(0, 40, 8 + VB_DEPTH + 4, lines, 1);
    if (model.spills < 4) fail($sformatf("only %0d spills after filling the victim buffer", model.spills));
    note($sformatf("victim buffer %0d entries, %0d spills, %0d commits", model.victims.size(),
                   model.spills, commits_seen));

    // Requests parked behind a back-invalidation, last answer swept over the search
    for (int offset = 0; offset < 8; offset++) begin
      bit [39:0] target;
      tb_request miss;
      tb_request reader;
      target = model.victims[0].line;
      hold_answers = 1'b1;
      miss = issue(offset % 2, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 9);
      wait_answered(miss);
      wait_cycles(4);
      hold_answers = 1'b0;
      if (held_answers.size() == 0) fail("spill sent no back-invalidation");
      reader = issue(1 - offset % 2, target, OP_READ_SHARED, 23);
      wait_cycles(offset);
      release_answers(1);
      wait_answered(reader, 80);
      drain();
    end

    // Dirty owner answers InvAckDirty: WriteMem, then the parked read reaches memory
    begin
      tb_request reader;
      bit [39:0] target;
      int        owner;
      fill_set(1, 41, 1, lines, 1);
      for (int i = 0; i < 3; i++) begin
        line = make_line(1, 41, fresh_tag());
        void'(issue(0, line, OP_READ_UNIQUE, 15 + i));
        drain();
        holding[pair_key(15 + i, line)] = HOLD_DIRTY;
      end
      // Move dirty lines into the victim buffer until one is next to spill
      for (int i = 0; i < 40; i++) begin
        target = model.victims[0].line;
        if (model.victims[0].state == 2'(STATE_U) &&
            held(lowest_one(model.victims[0].presence), target) == HOLD_DIRTY) break;
        void'(issue(i % 2, make_line(1, 41, fresh_tag()), OP_READ_SHARED, 3));
        drain();
      end
      owner = lowest_one(model.victims[0].presence);
      if (held(owner, target) != HOLD_DIRTY) fail("no dirty line reached the head of the victim buffer");
      hold_answers = 1'b1;
      void'(issue(1, make_line(1, 41, fresh_tag()), OP_READ_SHARED, 4));
      wait_cycles(12);
      hold_answers = 1'b0;
      reader = issue(0, target, OP_READ_SHARED, (owner + 1) % PAIRS);
      wait_cycles(6);
      set_alarm(1);
      wait_cycles(2);
      release_answers(1);
      wait_cycles(20);
      if (commits_seen == 0) fail("no WriteMem while the alarm is high");
      set_alarm(0);
      wait_answered(reader, 80);
      drain();
    end

    // WriteBack crossing a back-invalidation: InvAckDirty commits, WriteBack gets CompStale
    for (int round = 0; round < 3; round++) begin
      bit [39:0] target;
      int        owner;
      tb_request back;
      tb_request reader;
      for (int i = 0; i < 60; i++) begin
        target = model.victims[0].line;
        owner  = lowest_one(model.victims[0].presence);
        if (model.victims[0].state == 2'(STATE_U) && held(owner, target) >= HOLD_CLEAN) break;
        if (i % 4 == 0) begin
          line = make_line(0, 40, fresh_tag());
          void'(issue(0, line, OP_READ_UNIQUE, 16 + round));
          drain();
          holding[pair_key(16 + round, line)] = HOLD_DIRTY;
        end else begin
          void'(issue(1, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 2));
          drain();
        end
      end
      if (model.victims[0].state != 2'(STATE_U)) begin
        fail("no owned line reached the head of the victim buffer");
        continue;
      end
      holding[pair_key(owner, target)] = HOLD_DIRTY;

      // Last round: CompStale leaves while the commit's WriteMem waits
      if (round == 2) stop_commands(1);
      void'(issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 5));
      wait_cycles(1 + round);
      back   = issue(0, target, OP_WRITE_BACK, owner);
      reader = issue(0, target, OP_READ_SHARED, (owner + 7) % PAIRS);
      wait_answered(back, 120);
      if (back.answered && back.response[55:53] != 3'(RSP_COMP_STALE)) begin
        fail($sformatf("WriteBack crossing a back-invalidation got %s", response_text(back.response)));
      end
      if (round == 2) begin
        wait_cycles(10);
        if (!kept_data.exists(pair_key(owner, target))) fail("pair dropped the committed data at CompStale");
        out_withhold[CH_DAC] = 1'b0;
      end
      wait_answered(reader, 120);
      drain();
      if (round == 2) begin
        if (!data_taken.exists(pair_key(owner, target)) || data_taken[pair_key(owner, target)] <= back.answer_cycle) begin
          fail("WriteMem of the InvAckDirty not seen after the CompStale");
        end
      end
    end

    // A grant on the oldest entry locks it; the spill takes the next one
    for (int round = 0; round < 3; round++) begin
      bit [39:0] oldest;
      tb_request holder;
      bit [39:0] next;
      tb_request miss;
      oldest = model.victims[0].line;
      next   = model.victims[1].line;
      holder = issue(0, oldest, OP_READ_SHARED, 22, 1);
      wait_answered(holder);
      miss = issue(1, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 6);
      // First round holds the lock through the spill, later ones race it
      if (round == 0) wait_answered(miss);
      else wait_cycles(round * 2);
      release_grant(holder, 1);
      drain();
      if (round == 0 && (model.find_victim(oldest) < 0 || model.find_victim(next) >= 0)) begin
        fail("the spill did not skip the locked entry");
      end
    end

    // Spills on both banks in consecutive cycles
    begin
      bit [39:0] more[$];
      fill_set(1, 42, 8, more, 0);
      for (int i = 0; i < 3; i++) begin
        spills = model.spills;
        void'(issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 7));
        void'(issue(1, make_line(1, 42, fresh_tag()), OP_READ_SHARED, 8));
        drain();
        if (model.spills != spills + 2) fail("two misses with full victim buffer did not both spill");
      end
    end

    // Grant and spill of one lookup into the last two free pending entries,
    // with the free entries at different places
    for (int round = 0; round < 2; round++) begin
      tb_request owners[$];
      tb_request miss;
      tb_request probe;
      bit [39:0] target;
      bit [23:0] answering;
      int        answered_before;
      int        reader;

      // Open grants in all but two entries, then a grant and a spill fill the table
      for (int i = 0; i < sf_pkg::PENDING - 2; i++) begin
        owners.push_back(issue(i % 2, make_line(1, 150 + i, fresh_tag()), OP_READ_SHARED, i, 1));
        wait_answered(owners[i]);
      end
      hold_answers = 1'b1;
      miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 20, 1);
      wait_answered(miss);
      wait_cycles(4);
      hold_answers = 1'b0;
      if (held_answers.size() == 0) fail("spill sent no back-invalidation");

      // Two entries close: a grant and the spill, or two grants
      release_grant(owners[5], 1);
      if (round == 0) release_answers(1);
      else release_grant(owners[7], 1);
      wait_cycles(30);

      // The next grant and spill take the two free entries
      spills          = model.spills;
      answered_before = held_answers.size();
      hold_answers    = 1'b1;
      miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 21, 1);
      wait_answered(miss);
      wait_cycles(4);
      hold_answers = 1'b0;
      if (model.spills != spills + 1 || held_answers.size() == answered_before) begin
        fail("miss with a full victim buffer and two free pending entries did not spill");
        continue;
      end
      target    = held_answers[answered_before].flit[39:0];
      answering = '0;
      foreach (held_answers[i]) if (held_answers[i].flit[39:0] == target) answering[held_answers[i].flit[44:40]] = 1'b1;
      reader = 0;
      while (answering[reader] || reader == 20 || reader == 21) reader++;

      // Room for one more lookup; a request to the spilled line waits for its answers
      release_grant(owners[0], 1);
      release_grant(owners[1], 1);
      wait_cycles(10);
      probe = issue(1, target, OP_READ_SHARED, reader);
      wait_cycles(30);
      if (probe.answered) fail("request answered while the back-invalidation of its line is open");
      release_answers(1);
      wait_answered(probe, 80);
      while (held_grants.size() > 0) release_grant(held_grants[0], 1);
      drain();
    end

    test_commit_full_table();
    test_spill_ahead();
    test_upgrade_crossing();
    test_owner_read();
    test_grant_lock();
    test_crossing_commit();
    test_marked_acks();
    test_spill_acks();
    set_bias(0);
  endtask

  // The preferred pair when it has nothing on the line, else another such pair
  function automatic int free_pair(bit [39:0] line, int preferred, int avoid = -1);
    bit [23:0] present;
    present = model.presence(line);
    if (!present[preferred] && !is_busy(preferred, line) && held(preferred, line) == HOLD_NONE) return preferred;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair == avoid) continue;
      if (!present[pair] && !is_busy(pair, line) && held(pair, line) == HOLD_NONE) return pair;
    end
    return 0;
  endfunction

  // A new line in a set of the bank that still has a free way, so that its
  // miss opens a grant and moves nothing to the victim buffer
  function automatic bit [39:0] roomy_line(bit bank);
    int start;
    start = $urandom_range(0, SETS - 1);
    for (int i = 0; i < SETS; i++) begin
      int set;
      set = (start + i) % SETS;
      for (int w = 0; w < WAYS; w++) begin
        if (model.tags[bank][set][w].state == 2'(STATE_I) && !model.tags[bank][set][w].cached) begin
          return make_line(bank, set, fresh_tag());
        end
      end
    end
    fail($sformatf("no set of bank %0d has a free way", bank));
    return fresh_line(bank);
  endfunction

  // Move lines read by three pairs through set 40 of bank 0 until the victim
  // buffer's oldest entry is shared by the given number of pairs or more,
  // while the grants that a test holds stay open
  task automatic shared_head(int sharers, output bit [39:0] target);
    for (int i = 0; i < 60; i++) begin
      bit [39:0] line;
      target = model.victims[0].line;
      if (model.victims[0].state == 2'(STATE_S) && count_ones(model.victims[0].presence) >= sharers) break;
      line = make_line(0, 40, fresh_tag());
      void'(issue(0, line, OP_READ_SHARED, 13));
      drain_except_held();
      void'(issue(1, line, OP_READ_SHARED, 14));
      void'(issue(0, line, OP_READ_SHARED, 15));
      drain_except_held();
    end
    if (model.victims[0].state != 2'(STATE_S) || count_ones(model.victims[0].presence) < sharers) begin
      fail($sformatf("no line shared by %0d pairs reached the head of the victim buffer", sharers));
    end
  endtask

  // Spills of lines shared by three pairs, into every pending entry but the
  // first. With grants held in entries 0 to p - 2, a lookup's grant takes
  // entry p - 1 and its spill entry p. The first InvAck comes alone on ack1
  // beside a CompAck of a held grant on ack0, the second alone on ack0. The
  // read parked on the line must wait for the last InvAck and be answered.
  task automatic test_spill_acks();
    tb_request owners[$];
    int        walked;
    walked = 0;
    for (int place = 1; place < sf_pkg::PENDING; place++) begin
      bit [39:0] target;
      int        pairs[$];
      int        reader;
      int        closed;
      longint    last_ack;
      tb_request miss;
      tb_request read;

      while (owners.size() < place - 1) begin
        owners.push_back(issue(owners.size() % 2, roomy_line(1'(owners.size())), OP_READ_SHARED, owners.size(), 1));
        wait_answered(owners[owners.size() - 1]);
      end
      shared_head(3, target);

      hold_answers = 1'b1;
      miss = issue(place % 2, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 23);
      wait_answered(miss);
      wait_cycles(6);
      hold_answers = 1'b0;
      foreach (held_answers[i]) begin
        if (held_answers[i].flit[39:0] != target) continue;
        if (held_answers[i].flit[46:45] != 2'(ACK_INV)) fail($sformatf("sharer answered %s", ack_text(held_answers[i].flit)));
        pairs.push_back(int'(held_answers[i].flit[44:40]));
      end
      if (pairs.size() < 3) begin
        fail($sformatf("spill of line %010h drew %0d InvAcks, not three or more", target, pairs.size()));
        release_answers(1);
        drain_except_held();
        continue;
      end
      reader = 0;
      while (reader == 23 || is_busy(reader, target) || held(reader, target) != HOLD_NONE ||
             held_answer_kind(target, reader) >= 0) reader++;
      read = issue(1 - place % 2, target, OP_READ_SHARED, reader);
      wait_cycles(12);
      if (read.answered) fail($sformatf("read of line %010h answered while its back-invalidation is open", target));

      // One InvAck alone on each ack input, then the rest
      closed = (owners.size() > 0) ? (5 * place) % owners.size() : -1;
      release_answer_of(target, pairs[0], 1, 1);
      if (closed >= 0) release_grant(owners[closed], 1, 0);
      wait_cycles(6);
      release_answer_of(target, pairs[1], 1, 0);
      wait_cycles(6);
      if (read.answered) fail($sformatf("read of line %010h answered with %0d InvAcks still to come", target, pairs.size() - 2));
      for (int i = 2; i < pairs.size(); i++) release_answer_of(target, pairs[i], i - 1, place % 2);
      last_ack = cycle + pairs.size() - 2;
      wait_answered(read, 40);
      if (read.answered && read.answer_cycle <= last_ack) begin
        fail($sformatf("read of line %010h answered in cycle %0d, last InvAck in cycle %0d", target, read.answer_cycle, last_ack));
      end
      drain_except_held();

      if (closed >= 0) begin
        owners[closed] = issue(closed % 2, roomy_line(1'(closed)), OP_READ_SHARED, closed, 1);
        wait_answered(owners[closed]);
      end
      if (read.answered) walked++;
    end
    note($sformatf("spill walk: %0d back-invalidations of three pairs closed, first InvAcks on ack1 and ack0", walked));

    // Close out of order on both ack inputs
    foreach (owners[i]) release_grant(owners[(7 * i + 3) % owners.size()], 1 + i / 2, i % 2);
    drain();
  endtask

  // Move lines through set 40 of bank 0 until the victim buffer's oldest entry
  // is owned by the given pair alone, and make the pair's copy dirty
  task automatic owned_head_of(int pair, output bit [39:0] target);
    for (int i = 0; i < 150; i++) begin
      target = model.victims[0].line;
      if (model.victims[0].state == 2'(STATE_U) && model.victims[0].presence == 24'd1 << pair &&
          held(pair, target) >= HOLD_CLEAN) break;
      if (i % 3 == 0) begin
        bit [39:0] line;
        line = make_line(0, 40, fresh_tag());
        void'(issue(0, line, OP_READ_UNIQUE, pair));
        drain();
        holding[pair_key(pair, line)] = HOLD_DIRTY;
      end else begin
        void'(issue(1, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 2));
        drain();
      end
    end
    if (model.victims[0].presence != 24'd1 << pair) fail($sformatf("pair %0d owns no line at the head of the victim buffer", pair));
    holding[pair_key(pair, target)] = HOLD_DIRTY;
  endtask

  // The oldest victim-buffer entry X is read by pair 9 through in1, and a miss
  // of the other bank that must spill follows 1 to 4 cycles behind. The grant
  // locks X, so the spill takes the next entry, nothing snoops X, and a later
  // ReadUnique of X waits for the CompAck, which comes back by in0's ack port.
  task automatic test_grant_lock();
    int behind;
    behind = 0;
    for (int round = 0; round < 4; round++) begin
      longint    gap;
      bit [39:0] target;
      bit [39:0] next;
      bit        bank;
      int        reader;
      int        writer;
      int        first;
      int        spills_before;
      longint    released;
      tb_request read;
      tb_request miss;
      tb_request later;
      target = model.victims[0].line;
      next   = model.victims[1].line;
      bank   = !bank_of(target);
      reader = free_pair(target, 9);
      first  = snoop_log.size();
      spills_before = model.spills;

      read = issue(1, target, OP_READ_SHARED, reader, 1);
      wait_cycles(1 + round);
      miss = issue(0, make_line(bank, bank ? 42 : 40, fresh_tag()), OP_READ_SHARED, 6);
      wait_answered(read);
      wait_answered(miss);
      if (model.spills != spills_before + 1) fail("miss behind the grant on the oldest entry did not spill");
      if (model.find_victim(target) < 0 || model.find_victim(next) >= 0) begin
        fail($sformatf("spill behind the grant of line %010h took the wrong entry", target));
      end

      // Issue cycles from the response cycles, both lookups having met no wait
      gap = miss.answer_cycle - read.answer_cycle;
      if (gap == 1) behind++;

      writer = free_pair(target, 12, reader);
      later  = issue(0, target, OP_READ_UNIQUE, writer);
      wait_cycles(30);
      if (later.answered) fail($sformatf("ReadUnique of line %010h answered while the grant of pair %0d is open", target, reader));
      released = cycle;
      check_grant_snoops(first, read);
      release_grant(read, 1, 0);
      wait_answered(later, 80);
      if (later.answer_cycle <= released) fail("ReadUnique answered before the CompAck that it waits for");
      note($sformatf("grant lock, lookups %0d cycles apart: %s by port 1; spill took line %010h; ReadUnique pair %0d answered in cycle %0d, CompAck released in cycle %0d",
                     gap, response_text(read.response), next, writer, later.answer_cycle, released));
      drain();
    end
    if (behind == 0) fail("no spill looked up one cycle behind the grant of the oldest entry");
  endtask

  // Pair 5 holds X dirty, tracked only at the head of the victim buffer, and
  // sends WriteBack X just behind a miss that spills X. Its answer is
  // InvAckDirty, held in the first round until the WriteBack and a ReadShared
  // of pair 9 are parked and sent at once in the second. The WriteMem commit
  // must precede the read's command, and the WriteBack gets CompStale and
  // writes nothing.
  task automatic test_crossing_commit();
    for (int round = 0; round < 2; round++) begin
      bit [39:0] target;
      int        owner;
      int        reader;
      int        first_snoop;
      int        first_command;
      int        index;
      int        commit;
      int        read_command;
      tb_request miss;
      tb_request back;
      tb_request read;
      owner = 5;
      owned_head_of(owner, target);
      reader        = free_pair(target, 9, owner);
      first_snoop   = snoop_log.size();
      first_command = command_log.size();

      if (round == 0) begin
        hold_answers = 1'b1;
        miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 2);
        wait_cycles(1);
        back = issue(0, target, OP_WRITE_BACK, owner);
        wait_answered(miss);
        read = issue(1, target, OP_READ_SHARED, reader);
        wait_cycles(30);
        hold_answers = 1'b0;
        if (held_answer_kind(target, owner) != ACK_INV_DIRTY) fail("pair with a WriteBack open did not answer InvAckDirty");
        if (back.answered || read.answered) fail("request answered while the back-invalidation of its line is open");
        release_answers(1);
      end else begin
        answer_delay_max = 1;
        miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 2);
        wait_cycles(1);
        back = issue(0, target, OP_WRITE_BACK, owner);
        wait_cycles(1);
        read = issue(0, target, OP_READ_SHARED, reader);
      end
      wait_answered(back, 120);
      wait_answered(read, 120);
      drain();
      answer_delay_max = 6;

      wait_snoop(first_snoop, snoop_flit(target, 24'd1 << owner, SNP_BACK_INV, 0, 0, 1), index);
      if (back.response != response_flit(target, owner, back.txn, RSP_COMP_STALE, '0)) begin
        fail($sformatf("WriteBack crossing a back-invalidation got %s", response_text(back.response)));
      end
      if (read.response != response_flit(target, reader, read.txn, RSP_SHARED, '0)) begin
        fail($sformatf("ReadShared after the commit got %s", response_text(read.response)));
      end
      if (!dirty_ack_cycle.exists(target) || back.answer_cycle <= dirty_ack_cycle[target] ||
          read.answer_cycle <= dirty_ack_cycle[target]) begin
        fail("WriteBack or ReadShared answered before the InvAckDirty was sent");
      end
      commit       = find_command(first_command, target, owner);
      read_command = find_command(first_command, target, reader);
      if (commit < 0 || command_log[commit] != command_flit(DAC_WRITE_MEM, 0, owner, target)) begin
        fail($sformatf("no WriteMem commit of pair %0d for line %010h", owner, target));
      end else if (read_command < 0 || read_command < commit) begin
        fail("read of the back-invalidated line reached the data array before the WriteMem commit");
      end
      if (count_commands(first_command, target, owner) != 1) fail("the crossed WriteBack wrote its data again");
      if (index >= 0 && commit >= 0 && read_command >= 0) begin
        note($sformatf("crossing round %0d: %s; InvAckDirty pair %0d in cycle %0d; commands %0d %s and %0d %s; WriteBack %s in cycle %0d, ReadShared %s in cycle %0d",
                       round, snoop_text(snoop_log[index]), owner, dirty_ack_cycle[target],
                       commit - first_command, command_text(command_log[commit]),
                       read_command - first_command, command_text(command_log[read_command]),
                       response_text(back.response), back.answer_cycle,
                       response_text(read.response), read.answer_cycle));
      end
    end
  endtask

  // Pair 3 owns X at the head of the victim buffer. Pair 9 reads X, which
  // snoops pair 3 for pair 9 and locks X until pair 9's CompAck. The next
  // spill then snoops pairs 3 and 9 together. CompAcks of both pairs and a
  // reserved ack of pair 3 are sent with pair 9's InvAck, and a ReadUnique
  // of pair 12 must wait for pair 3's own InvAck.
  task automatic test_marked_acks();
    bit [39:0] target;
    int        first;
    int        index;
    int        spills_before;
    longint    released;
    tb_request read;
    tb_request miss;
    tb_request taker;
    owned_head_of(3, target);

    first = snoop_log.size();
    read  = issue(1, target, OP_READ_SHARED, 9, 1);
    wait_answered(read);
    if (read.response != response_flit(target, 9, read.txn, RSP_SHARED_FWD, 24'd1 << 3)) begin
      fail($sformatf("read of the line owned by pair 3 got %s", response_text(read.response)));
    end
    wait_snoop(first, snoop_flit(target, 24'd1 << 3, SNP_SHARED, 9, read.txn, 0), index);
    wait_cycles(4);
    release_grant(read, 1);
    wait_cycles(10);

    first         = snoop_log.size();
    spills_before = model.spills;
    hold_answers  = 1'b1;
    miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 5);
    wait_answered(miss);
    wait_snoop(first, snoop_flit(target, (24'd1 << 3) | (24'd1 << 9), SNP_BACK_INV, 0, 0, 1), index);
    wait_cycles(4);
    hold_answers = 1'b0;
    if (model.spills != spills_before + 1) fail("miss did not spill the line read by pair 9");
    if (held_answer_kind(target, 3) != ACK_INV || held_answer_kind(target, 9) != ACK_INV) begin
      fail("pairs 3 and 9 did not both answer the back-invalidation with InvAck");
    end

    taker = issue(0, target, OP_READ_UNIQUE, 12);
    schedule_ack(target, 3, ACK_COMP, 1);
    schedule_ack(target, 9, ACK_COMP, 2);
    schedule_ack(target, 3, 3, 3);
    release_answer_of(target, 9, 4);
    wait_cycles(30);
    if (taker.answered) fail("ReadUnique answered while pair 3 has not answered the back-invalidation");
    released = cycle;
    release_answer_of(target, 3, 1);
    wait_answered(taker, 60);
    if (taker.response != response_flit(target, 12, taker.txn, RSP_UNIQUE, '0) || taker.answer_cycle <= released) begin
      fail($sformatf("ReadUnique after the back-invalidation got %s in cycle %0d", response_text(taker.response),
                     taker.answer_cycle));
    end
    if (index >= 0) begin
      note($sformatf("marked acks: %s; InvAck of pair 3 released in cycle %0d; ReadUnique pair 12 %s in cycle %0d",
                     snoop_text(snoop_log[index]), released, response_text(taker.response), taker.answer_cycle));
    end
    drain();
  endtask

  // Pair that the model does not hold present on the line and that has no
  // request open on it
  function automatic int absent_pair(bit [39:0] line);
    bit [23:0] present;
    present = model.presence(line);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!present[pair] && !is_busy(pair, line) && held(pair, line) == HOLD_NONE) return pair;
    end
    return 0;
  endfunction

  // Move lines through set 40 of bank 0 until the victim buffer's oldest entry
  // is owned, and make its owner dirty
  task automatic owned_head(int pair, output bit [39:0] target, output int owner);
    for (int i = 0; i < 60; i++) begin
      target = model.victims[0].line;
      owner  = lowest_one(model.victims[0].presence);
      if (model.victims[0].state == 2'(STATE_U) && held(owner, target) >= HOLD_CLEAN) break;
      if (i % 4 == 0) begin
        bit [39:0] line;
        line = make_line(0, 40, fresh_tag());
        void'(issue(0, line, OP_READ_UNIQUE, pair));
        drain();
        holding[pair_key(pair, line)] = HOLD_DIRTY;
      end else begin
        void'(issue(1, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 2));
        drain();
      end
    end
    if (model.victims[0].state != 2'(STATE_U)) fail("no owned line reached the head of the victim buffer");
    holding[pair_key(owner, target)] = HOLD_DIRTY;
  endtask

  // An InvAckDirty commit needs only output room: it leaves while a grant and
  // a spill have taken the last two pending entries
  task automatic test_commit_full_table();
    bit [39:0] target;
    int        owner;
    tb_request owners[$];
    tb_request miss;
    tb_request probe;
    int        commits;
    owned_head(19, target, owner);

    for (int i = 0; i < sf_pkg::PENDING - 2; i++) begin
      owners.push_back(issue(i % 2, make_line(1, 160 + i, fresh_tag()), OP_READ_SHARED, i % 19, 1));
      wait_answered(owners[i]);
    end
    hold_answers = 1'b1;
    miss = issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 20, 1);
    wait_answered(miss);
    wait_cycles(6);
    hold_answers = 1'b0;
    if (model.open_entries() != sf_pkg::PENDING) begin
      fail($sformatf("%0d pending entries open, not %0d", model.open_entries(), sf_pkg::PENDING));
    end
    if (held_answers.size() != 1 || held_answers[0].flit[46:45] != 2'(ACK_INV_DIRTY)) begin
      fail("spill of the dirty oldest entry did not draw one InvAckDirty");
    end

    // No lookup starts, yet the commit leaves
    probe = issue(1, make_line(1, 220, fresh_tag()), OP_READ_SHARED, 21);
    wait_cycles(30);
    if (probe.answered) fail("request answered while the pending table was full");
    commits = commits_seen;
    release_answers(1);
    wait_cycles(30);
    if (commits_seen != commits + 1) fail("no WriteMem commit while the pending table was full");
    if (probe.answered) fail("request answered with one pending entry free");
    release_grant(owners[0], 1);
    wait_answered(probe, 60);
    while (held_grants.size() > 0) release_grant(held_grants[0], 1);
    drain();
  endtask

  // A read of the oldest victim-buffer entry one cycle behind a miss of the
  // other bank that spills it: the spill wins and the read parks on its entry
  task automatic test_spill_ahead();
    int ahead;
    ahead = 0;
    for (int round = 0; round < 8; round++) begin
      bit [39:0] target;
      bit        bank;
      int        latency;
      longint    slot;
      longint    read_slot;
      longint    released;
      tb_request miss;
      tb_request read;
      target = model.victims[0].line;
      bank   = !bank_of(target);
      if (round >= 4) wait_cycles(1);
      hold_answers = 1'b1;
      miss = issue(0, make_line(bank, bank ? 42 : 40, fresh_tag()), OP_READ_SHARED, 9);
      wait_cycles(round % 4);
      read = issue(1, target, OP_READ_SHARED, absent_pair(target));
      wait_answered(miss, 60);
      wait_cycles(12);
      released     = cycle;
      hold_answers = 1'b0;

      // Issue cycles from the miss's latency: its bank's slot, then the read's
      // first slot on the other bank
      latency   = int'(miss.answer_cycle - miss.send_cycle - 1);
      slot      = miss.send_cycle + latency - 5;
      read_slot = read.send_cycle + ((read.send_cycle - slot - 1) & 1);
      if ((latency == 5 || latency == 6) && read_slot == slot + 1) begin
        ahead++;
        if (read.answered && read.answer_cycle <= released) begin
          fail($sformatf("%s answered one cycle behind the spill of its line", request_text(read.flit)));
        end
      end
      release_answers(1);
      wait_answered(read, 80);
      drain();
    end
    if (ahead < 2) fail($sformatf("only %0d reads issued one cycle behind the spill of their line", ahead));
  endtask

  // CleanUnique of a sharer parked behind a back-invalidation of its line: the
  // pair answers, and the upgrade then finds the line gone
  task automatic test_upgrade_crossing();
    for (int round = 0; round < 2; round++) begin
      bit [39:0] target;
      int        sharer;
      tb_request upgrade;
      for (int i = 0; i < 40; i++) begin
        target = model.victims[0].line;
        sharer = lowest_one(model.victims[0].presence);
        if (model.victims[0].state == 2'(STATE_S) && held(sharer, target) == HOLD_SHARED) break;
        void'(issue(i % 2, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 3));
        drain();
      end
      if (model.victims[0].state != 2'(STATE_S)) begin
        fail("no shared line reached the head of the victim buffer");
        continue;
      end
      hold_answers = 1'b1;
      void'(issue(0, make_line(0, 40, fresh_tag()), OP_READ_SHARED, 5));
      wait_cycles(2 + round);
      upgrade = issue(1, target, OP_CLEAN_UNIQUE, sharer);
      wait_cycles(30);
      hold_answers = 1'b0;
      if (upgrade.answered) fail("CleanUnique answered while the back-invalidation of its line was open");
      if (held_answers.size() == 0) fail("the sharer did not answer while its CleanUnique was open");
      release_answers(1);
      wait_answered(upgrade, 80);
      if (upgrade.response[55:53] != 3'(RSP_UNIQUE)) begin
        fail($sformatf("CleanUnique of a back-invalidated line got %s", response_text(upgrade.response)));
      end
      drain();
    end
  endtask

  // ReadShared from the pair that owns the line in U, first in a way and then
  // in the victim buffer: GrantUnique with the line's data and no change to
  // the entry, so a read by another pair is then forwarded from the owner
  task automatic test_owner_read();
    for (int round = 0; round < 4; round++) begin
      bit [39:0] target;
      int        owner;
      tb_request read;
      tb_request other;
      if (round < 2) begin
        target = make_line(1'(round), 60, fresh_tag());
        owner  = 10 + round;
        void'(issue(round, target, OP_READ_UNIQUE, owner));
        drain();
      end else begin
        owned_head(12 + round, target, owner);
      end
      if ((round < 2) != (model.find_way(target) >= 0)) begin
        fail($sformatf("line %010h not in the expected place for round %0d", target, round));
      end

      read = issue(round % 2, target, OP_READ_SHARED, owner);
      wait_answered(read);
      if (read.response[55:53] != 3'(RSP_UNIQUE) || read.response[79:56] != '0) begin
        fail($sformatf("ReadShared of the owner got %s", response_text(read.response)));
      end
      drain();

      other = issue(1 - round % 2, target, OP_READ_SHARED, absent_pair(target));
      wait_answered(other);
      if (other.response[55:53] != 3'(RSP_SHARED_FWD) || other.response[79:56] != 24'(1) << owner) begin
        fail($sformatf("ReadShared after the owner's own read got %s", response_text(other.response)));
      end
      drain();
    end
  endtask

  task automatic test_replace();
    bit [39:0] lines[$];

    // Data victim against tracking victim, both biases
    for (int bias = 0; bias < 2; bias++) begin
      set_bias(1'(bias));
      lines.delete();
      fill_set(0, 60 + bias, 8, lines, 0);
      void'(issue(0, lines[2], OP_EVICT, 10));
      void'(issue(1, lines[2], OP_EVICT, 11));
      void'(issue(0, lines[5], OP_EVICT, 25 % PAIRS));
      void'(issue(1, lines[5], OP_EVICT, 26 % PAIRS));
      drain();
      for (int i = 0; i < 4; i++) begin
        void'(issue(i % 2, make_line(0, 60 + bias, fresh_tag()), OP_READ_SHARED, 12 + i));
        drain();
      end
    end

    // Ages across epochs: the least recently found way goes first, across the wrap
    set_bias(0);
    begin
      bit [39:0] data[$];
      int        filler;
      for (int i = 0; i < 8; i++) begin
        bit [39:0] line;
        line = make_line(1, 70, fresh_tag());
        data.push_back(line);
        void'(issue(0, line, OP_READ_SHARED, i));
        drain();
        void'(issue(1, line, OP_EVICT, i));
        drain();
      end
      filler = 0;
      for (int round = 0; round < 40; round++) begin
        int touched;
        touched = (round * 3) % 8;
        void'(issue(0, data[touched], OP_READ_SHARED, 9));
        drain();
        void'(issue(1, data[touched], OP_EVICT, 9));
        drain();
        // Sixteen lookups elsewhere on the bank move the epoch on
        for (int k = 0; k < 14; k++) begin
          void'(issue(k % 2, make_line(1, 71 + (filler % 100), fresh_tag()), OP_READ_SHARED, 10 + k % 8));
          filler++;
          if (k % 2 == 1) wait_cycles(2);
        end
        drain();
        // A miss replaces the oldest data way, which then holds data only
        if (round % 5 == 4) begin
          bit [39:0] line;
          line = make_line(1, 70, fresh_tag());
          void'(issue(0, line, OP_READ_SHARED, 20));
          drain();
          void'(issue(0, line, OP_EVICT, 20));
          drain();
          data[(round / 5) % 8] = line;
        end
      end
      note($sformatf("epoch of bank 1 after the age rounds: %0d", model.epoch(1)));
    end

    // Every way of a set has an open grant: the miss parks until one completes
    for (int bias = 0; bias < 2; bias++) begin
      tb_request owners[$];
      tb_request late;
      int        set;
      set_bias(1'(bias));
      set = 80 + bias;
      for (int i = 0; i < 8; i++) begin
        owners.push_back(issue(i % 2, make_line(0, set, fresh_tag()), OP_READ_SHARED, i, 1));
        wait_answered(owners[i]);
      end
      late = issue(0, make_line(0, set, fresh_tag()), OP_READ_SHARED, 9);
      wait_cycles(40);
      if (late.answered) fail("miss answered while every way has an open grant");
      release_grant(owners[5], 1);
      wait_answered(late, 60);
      wait_cycles(10);
      for (int i = 0; i < 8; i++) if (i != 5) release_grant(owners[i], 1 + i);
      drain();
    end

    // CompAck racing the victim choice
    set_bias(0);
    for (int offset = 0; offset < 8; offset++) begin
      tb_request owners[$];
      int        set;
      set = 90 + offset;
      for (int i = 0; i < 8; i++) begin
        owners.push_back(issue(i % 2, make_line(0, set, fresh_tag()), OP_READ_SHARED, i, i < 2));
        wait_answered(owners[i]);
      end
      drain_except_held();
      void'(issue(1, make_line(0, set, fresh_tag()), OP_READ_SHARED, 12));
      wait_cycles(offset);
      release_grant(owners[0], 1);
      release_grant(owners[1], 1 + offset % 3);
      drain();
    end
  endtask

  task automatic drain_except_held();
    int waited;
    waited = 0;
    while ((outstanding.size() != 0 || answers.size() != 0 || ack_list.size() != 0 ||
            deciding.size() != 0) && waited < 2000) begin
      @(sampled);
      waited++;
    end
    wait_cycles(8);
  endtask

  task automatic test_alarm();
    build_pool(2, 12, 40);

    // Alarm pulses in mid-traffic
    fork
      random_traffic(4000, 60);
    join_none
    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(150, 300));
      set_alarm(1);
      wait_cycles($urandom_range(10, 80));
      set_alarm(0);
    end
    wait_background();
    drain();

    // A parked request and an ack go on while the alarm is high
    for (int i = 0; i < 2; i++) begin
      bit [39:0] line;
      tb_request owner;
      tb_request waiter;
      tb_request blocked;
      line   = fresh_line(1'(i));
      owner  = issue(0, line, OP_READ_SHARED, 1, 1);
      wait_answered(owner);
      waiter = issue(1, line, OP_READ_SHARED, 2);
      wait_cycles(10);
      set_alarm(1);
      wait_cycles(2);
      blocked = issue(0, fresh_line(1'(i)), OP_READ_SHARED, 3);
      release_grant(owner, 1);
      wait_cycles(30);
      if (!waiter.answered) fail("parked request not replayed while the alarm is high");
      if (blocked.answered) fail("new request answered while the alarm is high");
      set_alarm(0);
      wait_answered(blocked, 40);
      drain();
    end

    // Input buffers fill while the alarm holds
    set_alarm(1);
    wait_cycles(2);
    for (int i = 0; i < 2 * IN_DEPTH + 4; i++) void'(issue(i % 2, fresh_line(1'(i / 2)), OP_READ_SHARED, i));
    wait_cycles(60);
    if (send_queue[0].items.size() + send_queue[1].items.size() != 4) fail("input buffers took other than their depth");
    set_alarm(0);
    drain();
  endtask

  task automatic test_backpressure();
    build_pool(4, 12, 40);
    out_delay_max = 6;
    fork
      random_traffic(9000, 70);
    join_none
    for (int i = 0; i < 36; i++) begin
      int channel;
      channel = $urandom_range(0, 2);
      wait_cycles($urandom_range(50, 200));
      out_withhold[channel] = 1'b1;
      if (i % 3 == 0) out_withhold[(channel + 1) % 3] = 1'b1;
      wait_cycles($urandom_range(20, 150));
      out_withhold = '{0, 0, 0};
    end
    wait_background();
    out_delay_max = 0;
    drain();

    // Stream with every channel starved in turn
    for (int channel = 0; channel < 3; channel++) begin
      fork
        stream(300, 1, 0);
      join_none
      wait_cycles(40);
      out_withhold[channel] = 1'b1;
      wait_cycles(120);
      out_withhold[channel] = 1'b0;
      wait_background();
      drain();
    end
  endtask

  task automatic test_reset();
    build_pool(2, 12, 30);
    for (int round = 0; round < 6; round++) begin
      int        length;
      bit [39:0] old_line;
      tb_request first;
      length = (round % 2 == 0) ? 8 : $urandom_range(8, 20);

      // Traffic, then reset from a random point in it
      fork
        random_traffic($urandom_range(100, 600), 70);
      join_none
      wait_cycles($urandom_range(40, 500));
      if (round == 3) begin
        out_withhold = '{1, 1, 1};
        wait_cycles(30);
      end
      old_line = pool[$urandom_range(0, pool.size() - 1)];
      stop_background();
      out_withhold = '{0, 0, 0};
      apply_reset(length);

      // A request in the first cycle it may be sent: the old line is gone
      first = issue(round % 2, old_line, OP_READ_SHARED, round);
      @(sampled);
      if (!first.sent || first.send_cycle != ready_cycle + 2) begin
        fail($sformatf("first request after reset sent in cycle %0d, ready in %0d", first.send_cycle, ready_cycle));
      end
      wait_answered(first, 40);
      if (first.response[55:53] != 3'(RSP_SHARED)) fail("old line still tracked after reset");
      drain();
    end

    // Back-to-back resets
    apply_reset(8, 0);
    wait_cycles(3);
    apply_reset(9, 0);
    wait_cycles(100);
    apply_reset(8);

    // Reset in each cycle of the initial credit return
    for (int offset = 0; offset < IN_DEPTH; offset++) begin
      apply_reset(8, 0);
      while (!ready_seen) @(sampled);
      wait_cycles(offset);
      apply_reset(8);
    end
    random_traffic(500, 60);
    drain();
  endtask

  task automatic test_errors();
    bit [39:0] line;
    tb_request owner;
    tb_request waiter;

    // Reserved opcodes and pairs above 23
    for (int i = 0; i < 12; i++) begin
      line = fresh_line(1'(i));
      void'(issue(0, line, OP_READ_SHARED, 3));
      drain();
      void'(issue(i % 2, line, 5 + (i % 3), 4));
      void'(issue(1 - i % 2, line, i % 5, 24 + (i % 8)));
      drain();
      void'(issue(0, line, OP_READ_UNIQUE, 5));
      drain();
    end

    // Stale acks are dropped
    line  = fresh_line(0);
    owner = issue(0, line, OP_READ_SHARED, 6, 1);
    wait_answered(owner);
    waiter = issue(1, line, OP_READ_SHARED, 7);
    schedule_ack(line, 8, ACK_COMP, 1);
    schedule_ack(line, 6, 3, 2);
    schedule_ack(fresh_line(0), 6, ACK_COMP, 5);
    schedule_ack(fresh_line(1), 6, ACK_INV_DIRTY, 6);
    schedule_ack(line, 30, ACK_COMP, 7);
    schedule_ack(line, 6, ACK_INV, 8);
    schedule_ack(line, 6, ACK_INV_DIRTY, 9);
    wait_cycles(40);
    if (waiter.answered) fail("a stale ack closed the grant");
    release_grant(owner, 1);
    wait_answered(waiter, 40);
    drain();
    schedule_ack(line, 7, ACK_COMP, 1);
    schedule_ack(line, 7, ACK_COMP, 3);
    drain();

    // Stale Evict and WriteBack
    for (int i = 0; i < 6; i++) begin
      line = fresh_line(1'(i));
      void'(issue(0, line, OP_READ_SHARED, 9));
      drain();
      void'(issue(1, line, OP_EVICT, 10));
      drain();
      void'(issue(0, line, OP_WRITE_BACK, 11));
      drain();
      void'(issue(1, fresh_line(1'(i)), OP_WRITE_BACK, 12));
      void'(issue(0, fresh_line(1'(i)), OP_EVICT, 13));
      drain();
      void'(issue(1, line, OP_READ_UNIQUE, 14));
      drain();
    end

    test_parity();
  endtask

  // One edge of upset in the stored entry of a way, while the slice is idle.
  // Tag, state, cached flag and presence select the word.
  task automatic upset_entry(int set, int way, sf_ref_entry_t entry, int position);
    int         half;
    bit [127:0] known;
    half  = 64 * (way % 2);
    known = 128'(64'h03FF_FFFF_FFFF_FFFF) << half;
    @(negedge clk);
    fakeram_256x128_upset::address  = 8'(set);
    fakeram_256x128_upset::mask     = known;
    fakeram_256x128_upset::value    = (128'(entry) << half) & known;
    fakeram_256x128_upset::position = half + position;
    fakeram_256x128_upset::armed    = 1'b1;
    @(negedge clk);
    fakeram_256x128_upset::armed    = 1'b0;
  endtask

  // An upset in the entry of each way of a full set. The way then reads as
  // free, so a read of its line misses, fills that way and pulses evt_parity
  // once. In a last set, a second upset of the parity bit hides one of the
  // cached flag, so the way holds a tracked line without data, and a read
  // must fill it with no parity event. The other entry of each word must
  // survive the writes, which the final reads of every line check.
  task automatic test_parity();
    // Parity, presence, cached, state, age, presence, age and tag bits
    int        flips[WAYS] = '{63, 40, 33, 31, 59, 45, 62, 17};
    bit [39:0] lines[$];
    for (int round = 0; round <= WAYS; round++) begin
      bit            hidden;
      bit            bank;
      int            set;
      int            way;
      int            pair;
      longint        events;
      sf_ref_entry_t entry;
      bit [39:0]     target;
      tb_request     read;
      hidden = round == WAYS;
      way    = hidden ? 5 : round;
      bank   = 1'(round);
      set    = 200 + round;
      fill_set(bank, set, WAYS, lines);
      entry  = model.tags[bank][set][way];
      target = line_from(entry.tag, 8'(set), bank);
      for (int w = 0; w < WAYS; w++) begin
        if (model.tags[bank][set][w].state == 2'(STATE_I) && !model.tags[bank][set][w].cached) begin
          fail($sformatf("way %0d of set %0d, bank %0d still free after the fill", w, set, bank));
        end
      end

      if (hidden) begin
        upset_entry(set, way, entry, 33);
        entry.cached = 1'b0;
        upset_entry(set, way, entry, 63);
        model.tags[bank][set][way].cached = 1'b0;
      end else begin
        upset_entry(set, way, entry, flips[way]);
        model.tags[bank][set][way] = '0;
        parity_expected++;
      end

      events = evt_count[3];
      pair   = absent_pair(target);
      read   = issue(round % 2, target, OP_READ_SHARED, pair);
      wait_answered(read);
      drain();
      if (read.response[55:53] != 3'(RSP_SHARED) || read.response[79:56] != '0) begin
        fail($sformatf("read of the line in upset way %0d got %s", way, response_text(read.response)));
      end
      if (last_command != command_flit(DAC_FILL, way, pair, target)) begin
        fail($sformatf("read of the line in upset way %0d sent %s", way, command_text(last_command)));
      end
      if (evt_count[3] != events + (hidden ? 0 : 1)) begin
        fail($sformatf("evt_parity pulsed %0d times for the upset of way %0d", evt_count[3] - events, way));
      end
    end

    // Every line again, each by a pair that the slice does not hold present
    foreach (lines[i]) void'(issue(i % 2, lines[i], OP_READ_SHARED, absent_pair(lines[i])));
    drain();
  endtask

  // Alarm pulses and withheld credits beside random traffic
  task automatic disturb(int cycles, bit alarms, bit credits);
    int elapsed;
    elapsed = 0;
    while (elapsed < cycles) begin
      int gap;
      int hold;
      gap  = $urandom_range(80, 400);
      hold = $urandom_range(5, 60);
      wait_cycles(gap);
      if (alarms) set_alarm(1);
      if (credits) out_withhold[$urandom_range(0, 2)] = 1'b1;
      wait_cycles(hold);
      set_alarm(0);
      out_withhold = '{0, 0, 0};
      elapsed += gap + hold;
    end
  endtask

  task automatic test_random();
    build_pool(8, 14, 60);
    for (int phase = 0; phase < 5; phase++) begin
      comp_ack_max     = (phase == 2) ? 16 : 8;
      answer_delay_max = $urandom_range(1, 12);
      out_delay_max    = (phase == 3) ? 4 : 0;
      set_bias(1'($urandom()));
      fork
        random_traffic(4000, $urandom_range(30, 95));
      join_none
      disturb(3600, phase == 4, phase == 3);
      wait_background();
      drain();
      out_delay_max = 0;
    end
    comp_ack_max = 8;
  endtask

  // ==========================================================================
  // Lookup rate under the conditions of the throughput specification
  // ==========================================================================

  // Each port of the list kept depth requests ahead of the slice with
  // ReadShared misses: new lines of bank 0 in rate_sets in turn, or new lines
  // of both banks when rate_sets is empty
  task automatic rate_feed(int cycles, int ports, int depth);
    background_running++;
    for (int n = 0; n < cycles && !background_stop; n++) begin
      for (int p = 0; p < ports; p++) begin
        while (send_queue[p].items.size() < depth) begin
          bit [39:0] line;
          if (rate_sets.size() > 0) begin
            line = make_line(0, rate_sets[rate_next % rate_sets.size()], fresh_tag());
            rate_next++;
          end else begin
            line = fresh_line(1'($urandom()));
          end
          void'(issue(p, line, OP_READ_SHARED, $urandom_range(0, PAIRS - 1)));
          rate_issued++;
        end
      end
      @(sampled);
    end
    background_running--;
  endtask

  function automatic string grouped(longint value);
    if (value < 1000) return $sformatf("%0d", value);
    return $sformatf("%s,%03d", grouped(value / 1000), value % 1000);
  endfunction

  // Responses of the window that opens warmup cycles after the stream starts
  task automatic rate_window(string name, int warmup, int length, output int rate);
    wait_cycles(warmup);
    window_count = 0;
    measuring    = 1'b1;
    wait_cycles(length);
    measuring    = 1'b0;
    rate = int'(window_count * 1000 / length);
    $display("%s: %s cycles after %s: %0d responses per 1,000 cycles", name, grouped(length), grouped(warmup),
             rate);
  endtask

  // Stream, window and checks shared by the rate tests. Every grant's CompAck
  // is presented on ack0 exactly 16 cycles after its response (or after
  // +compack_after cycles), and every back-invalidation is answered on ack1
  // in the cycle after its snoop.
  task automatic rate_run(string name, int ports, int depth, int warmup, int length, output int rate);
    longint spills;
    longint allocations;
    spills         = model.spills;
    allocations    = model.allocations;
    rate_issued    = 0;
    acks_late      = 0;
    inv_ack_after  = 1;
    comp_ack_after = 16;
    void'($value$plusargs("compack_after=%d", comp_ack_after));
    fork
      rate_feed(warmup + length, ports, depth);
    join_none
    rate_window(name, warmup, length, rate);
    wait_background();
    drain();
    note($sformatf("%s: %0d requests, %0d allocations, %0d spills, CompAck %0d cycles after its response, %0d acks late",
                   name, rate_issued, model.allocations - allocations, model.spills - spills, comp_ack_after,
                   acks_late));
    if (acks_late > 0) fail($sformatf("%s: %0d acks presented after their cycle", name, acks_late));
    if (model.allocations - allocations != rate_issued) begin
      fail($sformatf("%s: %0d of %0d requests allocated a way", name, model.allocations - allocations, rate_issued));
    end
    if (rate < 500) fail($sformatf("%s: %0d responses per 1,000 cycles, below 500", name, rate));
    comp_ack_after = 0;
    inv_ack_after  = 0;
  endtask

  // One bank with every allocation spilling. Sixteen sets of bank 0 are
  // filled with tracked lines and the victim buffer after them, so with the
  // bias toward tracking each miss moves a way to the victim buffer and
  // spills its oldest entry. Each set takes every sixteenth miss, so no set
  // has all its ways under open grants.
  task automatic test_rate_spill();
    int rate;
    set_bias(1);
    rate_sets.delete();
    for (int s = 0; s < 16; s++) rate_sets.push_back(16 * s + 5);

    // Every way of the sets tracked, then the victim buffer full
    for (int w = 0; w < WAYS; w++) begin
      foreach (rate_sets[s]) begin
        void'(issue(s % 2, make_line(0, rate_sets[s], fresh_tag()), OP_READ_SHARED, (16 * w + s) % PAIRS));
      end
      drain();
    end
    for (int v = 0; v < VB_DEPTH; v++) begin
      void'(issue(v % 2, make_line(0, rate_sets[v], fresh_tag()), OP_READ_SHARED, v));
    end
    drain();
    if (model.victims.size() != VB_DEPTH || model.spills != 0) begin
      fail($sformatf("victim buffer holds %0d entries after %0d spills before the stream", model.victims.size(),
                     model.spills));
    end

    rate_next = 0;
    rate_run("rate_spill", 2, 2, 1500, 4000, rate);
    if (model.spills != rate_issued) fail($sformatf("rate_spill: %0d of %0d misses spilled", model.spills, rate_issued));
    rate_sets.delete();
  endtask

  // Misses over both banks from in0 alone, on an empty slice
  task automatic test_rate_banks();
    int rate;
    set_bias(0);
    rate_sets.delete();
    rate_run("rate_banks", 1, 3, 2000, 6000, rate);
  endtask

  // ==========================================================================
  // Pending table at rest
  // ==========================================================================

  // S0 starts a lookup only while two pending entries are free for it, so an
  // empty table answers exactly PENDING - 1 held grants and the next request
  // waits. An entry that the run left open makes an earlier grant wait.
  task automatic probe_table();
    tb_request grants[$];
    tb_request last;
    for (int i = 0; i < sf_pkg::PENDING - 1; i++) begin
      grants.push_back(issue(i % 2, roomy_line(1'(i)), OP_READ_SHARED, i, 1));
      wait_answered(grants[i], 60);
      if (!grants[i].answered) begin
        fail($sformatf("pending table at rest took %0d held grants, not %0d", i, sf_pkg::PENDING - 1));
        grants[i].hold_comp_ack = 1'b0;
        break;
      end
    end
    last = issue(1, roomy_line(1), OP_READ_SHARED, PAIRS - 1);
    wait_cycles(30);
    if (last.answered) fail("request answered with one pending entry free");

    // Close from the newest, on both ack inputs
    for (int i = grants.size() - 1; i >= 0; i--) begin
      if (grants[i].answered) release_grant(grants[i], 1 + (grants.size() - 1 - i) / 2, i % 2);
    end
    wait_answered(last, 80);
    drain();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d responses, %0d snoops, %0d commands, %0d commits, %0d spills, %0d allocations, %0d timing-dependent victims",
                   responses, snoops_seen, commands_seen, commits_seen, model.spills, model.allocations,
                   ambiguous));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin
    rst_n            = 1'b0;
    reset_drive      = 1'b0;
    reset_fall       = 0;
    reset_rise       = 0;
    in0_valid        = 1'b0;
    in1_valid        = 1'b0;
    in0_flit         = '0;
    in1_flit         = '0;
    ack0_valid       = 1'b0;
    ack1_valid       = 1'b0;
    ack0_flit        = '0;
    ack1_flit        = '0;
    rsp_credit       = 1'b0;
    snp_credit       = 1'b0;
    dac_credit       = 1'b0;
    alarm            = 1'b0;
    cfg_bias         = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    cycle            = 0;
    error_count      = 0;
    alarm_drive      = 1'b0;
    bias_drive       = 1'b0;
    hold_answers     = 1'b0;
    background_running = 0;
    background_stop  = 1'b0;
    comp_ack_min     = 1;
    comp_ack_max     = 8;
    answer_delay_max = 6;
    out_delay_max    = 0;
    out_withhold     = '{0, 0, 0};
    disturb_cycle    = -1;
    latency_max      = 0;
    clean_count      = 0;
    measuring        = 1'b0;
    ambiguous        = 0;
    comp_ack_after   = 0;
    inv_ack_after    = 0;
    acks_late        = 0;
    rate_next        = 0;
    rate_issued      = 0;
    tag_next         = 0;
    foreach (txn_next[i]) txn_next[i] = 0;
    model = new(VB_DEPTH);
    for (int p = 0; p < 2; p++) begin
      send_queue[p] = new();
      port_order[p] = new();
    end
    for (int c = 0; c < 3; c++) out_return_at[c] = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    max_cycles = 60000;

    // Reset from whatever state the slice starts in
    apply_reset(16);
    note($sformatf("ready in cycle %0d", ready_cycle));

    case (test_name)
      "workload":     test_workload();
      "bypass":       test_bypass();
      "park":         test_park();
      "victim":       test_victim();
      "replace":      test_replace();
      "alarm":        test_alarm();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "errors":       test_errors();
      "random":       test_random();
      "rate_spill":   test_rate_spill();
      "rate_banks":   test_rate_banks();
      // The sign-off bench holds twelve runs, so the rate tests follow
      // another run, each on a slice reset anew
      "backpressure_rate": begin
        test_backpressure();
        drain();
        apply_reset(16);
        test_rate_spill();
        drain();
        apply_reset(16);
        test_rate_banks();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    probe_table();
    finish_run();
  end

endmodule
