// ============================================================================
// sf_cluster_tb.sv: self-checking testbench of the cluster
// ============================================================================

module sf_cluster_tb;

  import sf_ref_pkg::*;
  import sf_cluster_tb_pkg::*;

  // Output channels of a port: responses, then snoops and data-array
  // commands of the north row (channel 0) and of the south row (channel 1)
  localparam int RSP      = 0;
  localparam int SNP      = 1;
  localparam int DAC      = 3;
  localparam int CHANNELS = 5;

  localparam int HELD_SHARED  = 1;
  localparam int HELD_CLEAN   = 2;
  localparam int HELD_DIRTY   = 3;
  localparam int HELD_WRITING = 4;

  localparam int RACE_SET     = 252;
  localparam int ROUTE_ANY    = 0;
  localparam int ROUTE_SENDER = 1;
  localparam int ROUTE_HALF   = 2;
  localparam int AHB_RUN_EDGE = 5;
  localparam int BOTH         = 2;

  // Link, credit loop and reset figures of the specification
  localparam int REQ_DEPTH    = 15;
  localparam int ACK_DEPTH    = 8;
  localparam int SLICE_INPUT  = 8;
  localparam int MESH_LOOP    = 5;
  localparam int REQ_TURN     = 3;
  localparam int EGRESS_LOOP  = 3;
  localparam int RESET_MIN    = 9;
  localparam int UP_EDGE      = 5;
  localparam int CREDIT_EDGE  = 264;
  localparam int RX_DEPTH_MIN = 8;
  localparam int RX_DEPTH_MAX = 15;

  // ==========================================================================
  // Clock, reset and run settings
  // ==========================================================================

  real    period_ns;
  bit     debug;
  int     trace_slice;
  string  test_name;
  int     seed;
  logic   clk;
  logic   rst_n;
  longint cycle;
  longint watchdog;
  event   stepped;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Cluster
  // ==========================================================================

  logic        req_valid  [2];
  logic [79:0] req_flit   [2];
  logic        req_credit [2];
  logic        ack_valid  [2][2];
  logic [79:0] ack_flit   [2][2];
  logic        ack_credit [2][2];
  logic        rsp_valid  [2];
  logic [79:0] rsp_flit   [2];
  logic        rsp_credit [2];
  logic        snp_valid  [2][2];
  logic [79:0] snp_flit   [2][2];
  logic        snp_credit [2][2];
  logic        dac_valid  [2][2];
  logic [79:0] dac_flit   [2][2];
  logic        dac_credit [2][2];
  logic        link_up    [2];
  logic        peer_up    [2];

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Interconnect. On a shared bus the default slave drives HREADY high
  // whenever the data phase belongs to no transfer of this slave, as in the
  // cycle in which rst_n rises. Otherwise HREADY is tied to HREADYOUT.
  bit   ahb_shared;
  logic ahb_data_ours;

  assign ahb_hready = (ahb_shared && !ahb_data_ours) ? 1'b1 : ahb_hreadyout;

  sf_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ms0_req_valid   (req_valid[0]),
    .ms0_req_flit    (req_flit[0]),
    .ms0_req_credit  (req_credit[0]),
    .ms0_ack0_valid  (ack_valid[0][0]),
    .ms0_ack0_flit   (ack_flit[0][0]),
    .ms0_ack0_credit (ack_credit[0][0]),
    .ms0_ack1_valid  (ack_valid[0][1]),
    .ms0_ack1_flit   (ack_flit[0][1]),
    .ms0_ack1_credit (ack_credit[0][1]),
    .ms0_rsp_valid   (rsp_valid[0]),
    .ms0_rsp_flit    (rsp_flit[0]),
    .ms0_rsp_credit  (rsp_credit[0]),
    .ms0_snp0_valid  (snp_valid[0][0]),
    .ms0_snp0_flit   (snp_flit[0][0]),
    .ms0_snp0_credit (snp_credit[0][0]),
    .ms0_snp1_valid  (snp_valid[0][1]),
    .ms0_snp1_flit   (snp_flit[0][1]),
    .ms0_snp1_credit (snp_credit[0][1]),
    .ms0_dac0_valid  (dac_valid[0][0]),
    .ms0_dac0_flit   (dac_flit[0][0]),
    .ms0_dac0_credit (dac_credit[0][0]),
    .ms0_dac1_valid  (dac_valid[0][1]),
    .ms0_dac1_flit   (dac_flit[0][1]),
    .ms0_dac1_credit (dac_credit[0][1]),
    .ms0_up          (link_up[0]),
    .ms0_peer_up     (peer_up[0]),
    .ms1_req_valid   (req_valid[1]),
    .ms1_req_flit    (req_flit[1]),
    .ms1_req_credit  (req_credit[1]),
    .ms1_ack0_valid  (ack_valid[1][0]),
    .ms1_ack0_flit   (ack_flit[1][0]),
    .ms1_ack0_credit (ack_credit[1][0]),
    .ms1_ack1_valid  (ack_valid[1][1]),
    .ms1_ack1_flit   (ack_flit[1][1]),
    .ms1_ack1_credit (ack_credit[1][1]),
    .ms1_rsp_valid   (rsp_valid[1]),
    .ms1_rsp_flit    (rsp_flit[1]),
    .ms1_rsp_credit  (rsp_credit[1]),
    .ms1_snp0_valid  (snp_valid[1][0]),
    .ms1_snp0_flit   (snp_flit[1][0]),
    .ms1_snp0_credit (snp_credit[1][0]),
    .ms1_snp1_valid  (snp_valid[1][1]),
    .ms1_snp1_flit   (snp_flit[1][1]),
    .ms1_snp1_credit (snp_credit[1][1]),
    .ms1_dac0_valid  (dac_valid[1][0]),
    .ms1_dac0_flit   (dac_flit[1][0]),
    .ms1_dac0_credit (dac_credit[1][0]),
    .ms1_dac1_valid  (dac_valid[1][1]),
    .ms1_dac1_flit   (dac_flit[1][1]),
    .ms1_dac1_credit (dac_credit[1][1]),
    .ms1_up          (link_up[1]),
    .ms1_peer_up     (peer_up[1]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Reset and link
  bit     reset_seen;
  bit     reset_test_mode;
  int     reset_edges;
  longint release_cycle;
  longint peer_cycle   [2];
  longint up_cycle     [2];
  longint credit_cycle [2];
  longint first_send   [2];
  int     resets;

  // Senders toward the cluster, with the two ack channels of a port indexed
  // by slice row. A credit pulsed by the cluster is usable for a flit that
  // reaches the port MESH_LOOP cycles later at the earliest.
  int     req_credits  [2];
  int     ack_credits  [2][2];
  int     req_returned [2];
  int     ack_returned [2][2];
  longint req_arrive   [2][$];
  longint ack_arrive   [2][2][$];
  int     tx_delay;
  int     link_acks    [2][2];
  bit     link_done    [2][2];
  bit     exact_link;

  // Request credits of link-up, and the cycles at which requests reached the
  // port whose entries have not been credited since. A request at the port
  // in cycle u is written into the ingress buffer at the end of cycle u + 1,
  // so its entry is credited in cycle u + REQ_TURN at the earliest.
  int     link_reqs    [2];
  bit     link_req_done[2];
  longint req_uncredited[2][$];

  // Receivers of the output channels, rx_depth entries each. A flit taken
  // in cycle t frees its entry, whose credit reaches the cluster in cycle
  // t + MESH_LOOP at the earliest.
  int     rx_depth;
  int     rx_owed    [2][CHANNELS];
  int     rx_credits [2][CHANNELS];
  int     rx_count   [2][CHANNELS];
  // Queue arrays keep power-of-two sizes: Verilator 5.046 loses the contents
  // of a queue in an array of any other size when it is indexed by a variable.
  longint rx_free    [2][8][$];
  // Credits that the egress can have counted: a credit at the port in cycle
  // u carries a flit at the port in cycle u + EGRESS_LOOP at the earliest
  longint rx_pulse   [2][8][$];
  int     rx_usable  [2][CHANNELS];
  bit     rx_hold    [2][CHANNELS];
  bit     rx_started [2];
  int     rx_delay;

  // Requests
  tb_request open_requests [bit [12:0]];
  tb_request plan          [2][$];
  int        next_txn      [32];
  bit        busy          [bit [44:0]];
  int        held          [bit [44:0]];
  bit        forward_dirty [bit [44:0]];
  bit [44:0] held_list     [2][4][$];
  int        accepted      [2];
  bit        line_touch    [bit [39:0]];
  int        line_home     [bit [39:0]];
  int        set_open      [bit [12:0]];
  longint    set_last      [bit [12:0]];

  // Acks toward the cluster. The channel is the row of the slice that owns
  // the line, except for the acks that are sent on the other row on purpose.
  typedef struct {
    bit [47:0] flit;
    longint    due;
    longint    origin;
    bit        stale;
    int        port;
    int        channel;
  } ack_out_t;
  ack_out_t  ack_queue[$];
  bit        record_acks;
  int        stale_sent [2][2];
  longint    ack_sent_cycle[bit [46:0]];
  bit        hold_inv_acks;
  int        inv_ack_port;
  tb_request held_grants[$];
  int        compack_delay_max;
  int        compack_delay;
  int        compack_route;
  int        inv_delay_max;

  // Traffic settings
  bit        generate_on [2];
  int        mix_hot;
  int        mix_race;
  int        mix_share;
  int        mix_error;
  int        mix_dirty;
  bit        reads_only;
  bit        alternate;
  bit        next_bank   [2];
  int        owner       [8][2];
  int        far_target  [2];
  bit        hot_on      [8];
  bit        hot_bank    [8];
  bit [7:0]  hot_set     [8];
  bit [39:0] race_lines  [8][$];
  bit        race_line   [bit [39:0]];
  int        port_banks  [2][$];
  bit        bias;

  // Checkers
  tb_slice_checker scoreboard[8];
  int base_lookups     [8];
  int base_allocations [8];
  int base_spills      [8];
  int parity_upsets    [8];
  int base_parity      [8];

  // Statistics
  int     count_kind      [8];
  int     count_snoop     [4];
  int     count_replace;
  int     count_write_mem;
  int     count_inv_dirty;
  longint window_start;
  longint window_end;
  int     window_accepts;
  int     window_slice    [8];
  int     window_sent     [8];
  int     window_commands [2];
  int     window_reads    [2];
  int     window_starved  [2];
  int     window_opcodes  [8];
  int     compack_sent;
  int     compack_late;

  // Port statistics of a measured window. A request or ack entry is held
  // from its flit at the port to the credit that frees it, credits taken in
  // order. An output channel is out of credit in a cycle in which the egress
  // can have counted none of the credits returned to it.
  int     open_count         [2];
  int     window_requests    [2];
  int     window_quarters    [4];
  int     window_acks        [2][2];
  int     window_no_request  [2];
  int     window_no_ack      [2][2];
  int     window_ack_stalled [2];
  int     window_flits       [2][CHANNELS];
  int     window_no_credit   [2][CHANNELS];
  int     window_responses   [2];
  longint window_latency     [2];
  int     window_latency_max [2];
  int     window_rsp_idle    [2];
  longint sent_requests      [2][$];
  longint sent_acks          [2][2][$];
  longint window_hold        [2][3];
  int     window_hold_max    [2][3];
  int     window_hold_min    [2][3];
  int     window_returns     [2][3];

  // Cached lines that the data-array load phases read, and when each was last sent
  bit [39:0] hit_pool[$];
  longint    hit_last[bit [39:0]];

  // Order of data-array commands by slice on each row channel of one port
  int     arbiter_port;
  int     arbiter_order[2][$];

  // Alarm observation
  bit     alarm_window;
  int     alarm_commits;
  int     alarm_parked_answers;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [31:0] address;
    bit [2:0]  size;
    bit [31:0] data;
  } ahb_command_t;

  typedef struct {
    ahb_command_t command;
    bit [31:0]    rdata;
    bit           error;
    bit           error_first;
    int           waits;
  } ahb_result_t;

  ahb_command_t ahb_queue[$];
  ahb_result_t  ahb_results[$];
  bit           ahb_address_valid;
  ahb_command_t ahb_address;
  bit           ahb_data_valid;
  ahb_command_t ahb_data;
  int           ahb_waits;
  bit           ahb_error_first;
  int           ahb_error_waits;
  bit           ahb_error_last;
  int           ahb_low_after_reset;
  bit           ahb_released;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic bit [44:0] pair_key(int pair, bit [39:0] line);
    return {5'(pair), line};
  endfunction

  function automatic int held_state(int pair, bit [39:0] line);
    bit [44:0] key = pair_key(pair, line);
    if (!held.exists(key)) return 0;
    return held[key];
  endfunction

  function automatic bit [17:0] junk18();
    return 18'(random64());
  endfunction

  function automatic int snoop_channel(int slice);
    return SNP + row_of(slice);
  endfunction

  function automatic int command_channel(int slice);
    return DAC + row_of(slice);
  endfunction

  function automatic string channel_name(int port, int channel);
    string names[CHANNELS] = '{"rsp", "snp0", "snp1", "dac0", "dac1"};
    return $sformatf("ms%0d_%s", port, names[channel]);
  endfunction

  function automatic string ack_name(int port, int row);
    return $sformatf("ms%0d_ack%0d", port, row);
  endfunction

  // Ack credits that the mesh side of a channel holds or has on their way
  function automatic int ack_credits_held(int port, int row);
    return ack_credits[port][row] + ack_arrive[port][row].size();
  endfunction

  // ==========================================================================
  // Request generation
  // ==========================================================================

  function automatic tb_request make_request(int port, bit [39:0] line, int opcode, int pair);
    tb_request request = new();
    request.line   = line;
    request.opcode = opcode;
    request.pair   = pair;
    request.port   = port;
    request.slice  = int'(slice_of_line(line));
    request.race   = race_line.exists(line);
    return request;
  endfunction

  function automatic void layout_ports();
    for (int p = 0; p < 2; p++) port_banks[p].delete();
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (owner[s][b] != p && owner[s][b] != BOTH) continue;
          if (far_target[p] >= 0 && far_target[p] != s) continue;
          port_banks[p].push_back(s * 2 + b);
        end
      end
    end
  endfunction

  // Allocations of both ports never meet in one set within a few cycles, so
  // the order of the two ports' responses never decides a way
  function automatic bit [12:0] set_key(int port, int slice, bit bank, bit [7:0] set);
    return {1'(port), 3'(slice), bank, set};
  endfunction

  function automatic bit set_taken(int port, int slice, bit bank, bit [7:0] set);
    bit [12:0] key = set_key(port, slice, bank, set);
    if (set_open.exists(key) && set_open[key] > 0) return 1;
    foreach (plan[port][i]) begin
      if (plan[port][i].slice == slice && plan[port][i].line[8:0] == {set, bank}) return 1;
    end
    return set_last.exists(key) && cycle - set_last[key] < 40;
  endfunction

  function automatic bit [39:0] fresh_line(int port, bit avoid_hot);
    int        choice;
    int        slice;
    bit        bank;
    bit [7:0]  set;
    if (port_banks[port].size() == 0) return make_line(below(8), 1'(port), 8'(below(RACE_SET)), random_tag());
    for (int attempt = 0; attempt < 16; attempt++) begin
      choice = port_banks[port][below(port_banks[port].size())];
      if (alternate && choice[0] != next_bank[port] && attempt < 15) continue;
      slice  = choice / 2;
      bank   = choice[0];
      if (avoid_hot && hot_on[slice] && hot_bank[slice] == bank && attempt < 15) continue;
      set = 8'(below(RACE_SET));
      if (hot_on[slice] && hot_bank[slice] == bank && set == hot_set[slice]) continue;
      if (set_taken(1 - port, slice, bank, set) && attempt < 15) continue;
      next_bank[port] = !bank;
      return make_line(slice, bank, set, random_tag());
    end
    return make_line(slice, bank, 8'(below(RACE_SET)), random_tag());
  endfunction

  function automatic tb_request read_request(int port, int opcode);
    int        pair;
    bit [39:0] line;
    bit        found;
    pair  = below(24);
    found = 0;
    if (mix_hot > 0 && chance(mix_hot)) begin
      int hot[$];
      for (int s = 0; s < 8; s++) begin
        if (hot_on[s] && owner[s][hot_bank[s]] == port &&
            (far_target[port] < 0 || far_target[port] == s)) hot.push_back(s);
      end
      if (hot.size() > 0) begin
        int s = hot[below(hot.size())];
        line  = make_line(s, hot_bank[s], hot_set[s], random_tag());
        found = 1;
      end
    end
    if (!found && mix_share > 0 && chance(mix_share)) begin
      int kind = below(3);
      if (held_list[port][kind].size() > 0) begin
        bit [44:0] key = held_list[port][kind][below(held_list[port][kind].size())];
        if (held.exists(key) && int'(key[44:40]) != pair) begin
          line  = key[39:0];
          found = !busy.exists(pair_key(pair, line)) && held_state(pair, line) == 0;
        end
      end
    end
    if (!found) line = fresh_line(port, 0);
    if (busy.exists(pair_key(pair, line))) return null;
    return make_request(port, line, opcode, pair);
  endfunction

  // A line from the port's lists whose pair still holds it as wanted. A line
  // whose transaction is still open stays listed for a later try.
  function automatic tb_request listed_request(int port, int kind, int opcode);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int        index;
      bit [44:0] key;
      int        state;
      bit        usable;
      if (held_list[port][kind].size() == 0) return null;
      index = below(held_list[port][kind].size());
      key   = held_list[port][kind][index];
      state = held.exists(key) ? held[key] : 0;
      case (opcode)
        OP_CLEAN_UNIQUE: usable = state == HELD_SHARED;
        OP_EVICT:        usable = state == HELD_SHARED || state == HELD_CLEAN;
        default:         usable = state == HELD_DIRTY;
      endcase
      if (usable && busy.exists(key)) continue;
      held_list[port][kind][index] = held_list[port][kind][held_list[port][kind].size() - 1];
      void'(held_list[port][kind].pop_back());
      if (usable) return make_request(port, key[39:0], opcode, int'(key[44:40]));
    end
    return null;
  endfunction

  // Both ports may send to a race line, one request of each port at a time
  function automatic tb_request race_request(int port);
    int        slice;
    bit [39:0] line;
    int        pair;
    int        state;
    int        opcode;
    slice = below(8);
    if (race_lines[slice].size() == 0) return null;
    line = race_lines[slice][below(race_lines[slice].size())];
    pair = below(24);
    if (busy.exists(pair_key(pair, line))) return null;
    if (scoreboard[slice].race_open.exists({1'(port), line})) return null;
    foreach (scoreboard[slice].waiting[i]) begin
      if (scoreboard[slice].waiting[i].line == line) return null;
    end
    state = held_state(pair, line);
    case (state)
      HELD_SHARED: opcode = chance(50) ? OP_CLEAN_UNIQUE : OP_EVICT;
      HELD_CLEAN:  opcode = OP_EVICT;
      HELD_DIRTY:  opcode = OP_WRITE_BACK;
      default:     opcode = chance(60) ? OP_READ_SHARED : OP_READ_UNIQUE;
    endcase
    return make_request(port, line, opcode, pair);
  endfunction

  // Reserved opcode or a pair above 23, on banks where ages never decide
  function automatic tb_request error_request(int port);
    bit [39:0] line;
    line = fresh_line(port, 1);
    if (chance(50)) return make_request(port, line, 5 + below(3), below(24));
    return make_request(port, line, below(5), 24 + below(8));
  endfunction

  // ReadShared from a pair without a copy, to a pool line that has had no
  // request for a while, so that it hits a cached way and never parks. The
  // pairs are searched in turn because two successive draws of the xorshift
  // source are correlated, and a drawn pair would repeat for each line.
  function automatic tb_request hit_request(int port);
    for (int attempt = 0; attempt < 8; attempt++) begin
      bit [39:0] line;
      int        first;
      line  = hit_pool[below(hit_pool.size())];
      first = below(24);
      if (hit_last.exists(line) && cycle - hit_last[line] < 48) continue;
      for (int k = 0; k < 24; k++) begin
        int pair = (first + k) % 24;
        if (busy.exists(pair_key(pair, line)) || held_state(pair, line) != 0) continue;
        hit_last[line] = cycle;
        return make_request(port, line, OP_READ_SHARED, pair);
      end
    end
    return null;
  endfunction

  function automatic tb_request generate_request(int port);
    tb_request request;
    int        pick;
    if (hit_pool.size() > 0) return hit_request(port);
    if (reads_only) return read_request(port, chance(70) ? OP_READ_SHARED : OP_READ_UNIQUE);
    if (mix_error > 0 && chance(mix_error)) return error_request(port);
    if (mix_race > 0 && chance(mix_race)) begin
      request = race_request(port);
      if (request != null) return request;
    end
    pick = below(100);
    if (pick < 50) return read_request(port, OP_READ_SHARED);
    if (pick < 70) return read_request(port, OP_READ_UNIQUE);
    if (pick < 80) begin
      request = listed_request(port, 0, OP_CLEAN_UNIQUE);
      if (request != null) return request;
      return read_request(port, OP_CLEAN_UNIQUE);
    end
    if (pick < 90) begin
      request = listed_request(port, 1, OP_EVICT);
      if (request != null) return request;
      return read_request(port, OP_READ_SHARED);
    end
    request = listed_request(port, 2, OP_WRITE_BACK);
    if (request != null) return request;
    return read_request(port, OP_READ_SHARED);
  endfunction

  function automatic tb_request next_request(int port);
    tb_request request;
    if (plan[port].size() > 0) begin
      request = plan[port][0];
      if (request.pair < 24 && busy.exists(pair_key(request.pair, request.line))) return null;
      void'(plan[port].pop_front());
      return request;
    end
    if (!generate_on[port] || port_banks[port].size() == 0) return null;
    for (int attempt = 0; attempt < 4; attempt++) begin
      request = generate_request(port);
      if (request != null) return request;
    end
    return null;
  endfunction

  // Transaction number, request flit and bookkeeping of a request sent now
  function automatic void send_request(tb_request request);
    int        txn;
    bit [44:0] key;
    for (int attempt = 0; attempt < 256; attempt++) begin
      txn = next_txn[request.pair];
      next_txn[request.pair] = (next_txn[request.pair] + 1) % 256;
      if (!open_requests.exists({5'(request.pair), 8'(txn)})) break;
    end
    request.txn          = txn;
    request.request      = request_flit(request.line, request.opcode, request.pair, txn);
    request.flit         = request.request;
    request.flit[5:0]    = 6'(random64());
    request.flit[79:62]  = junk18();
    request.accept_cycle = cycle + 1;
    if (request.slice == trace_slice) begin
      $display("trace %0d: port %0d request %s", cycle + 1, request.port, request_text(request.request));
    end
    if (debug) begin
      $display("debug %0d: port %0d sent slice %0d bank %0d opcode %0d", cycle + 1, request.port,
               request.slice, request.line[0], request.opcode);
    end
    // Only a line with earlier activity can meet an open entry and park
    request.may_park     = request.may_park || line_touch.exists(request.line);
    line_touch[request.line] = 1'b1;
    open_requests[{5'(request.pair), 8'(txn)}] = request;
    key = pair_key(request.pair, request.line);
    if (request.pair < 24) begin
      busy[key] = 1'b1;
      if (request.opcode == OP_EVICT) held.delete(key);
      if (request.opcode == OP_WRITE_BACK && held.exists(key)) held[key] = HELD_WRITING;
    end
    if (request.race) scoreboard[request.slice].race_open[{1'(request.port), request.line}] = request;
    scoreboard[request.slice].take_request(request);
    if (!request.race) begin
      bit [12:0] skey = set_key(request.port, request.slice, request.line[0], request.line[8:1]);
      set_open[skey] = set_open.exists(skey) ? set_open[skey] + 1 : 1;
      set_last[skey] = cycle;
      if (!line_home.exists(request.line)) line_home[request.line] = request.port;
    end
    accepted[request.port]++;
    open_count[request.port]++;
    if (cycle + 1 >= window_start && cycle + 1 < window_end) begin
      window_accepts++;
      window_requests[request.port]++;
      window_quarters[4 * (cycle + 1 - window_start) / (window_end - window_start)]++;
      window_sent[request.slice]++;
      window_opcodes[request.opcode]++;
    end
  endfunction

  // ==========================================================================
  // Core pairs
  // ==========================================================================

  function automatic void queue_ack(bit [39:0] line, int pair, int kind, longint due);
    ack_out_t ack;
    ack.flit    = sf_ref_pkg::ack_flit(line, pair, kind);
    ack.due     = due;
    ack.origin  = cycle;
    ack.stale   = 1'b0;
    ack.port    = -1;
    ack.channel = row_of(int'(slice_of_line(line)));
    line_touch[line] = 1'b1;
    // A pair answers a snoop only after its own CompAck of the line
    if (kind != ACK_COMP) begin
      foreach (ack_queue[i]) begin
        if (ack_queue[i].flit[44:0] == ack.flit[44:0] && ack_queue[i].flit[46:45] == 2'(ACK_COMP) &&
            ack_queue[i].due >= ack.due) ack.due = ack_queue[i].due + 1;
      end
    end
    ack_queue.push_back(ack);
  endfunction

  function automatic void pair_response(tb_request request);
    bit [44:0] key;
    int        kind;
    kind = int'(request.response[55:53]);
    count_kind[kind]++;
    if (request.pair >= 24 || request.opcode > OP_WRITE_BACK) return;
    key = pair_key(request.pair, request.line);
    case (kind)
      RSP_SHARED, RSP_SHARED_FWD: begin
        held[key] = HELD_SHARED;
        if (!request.race) begin
          held_list[request.port][0].push_back(key);
          held_list[request.port][1].push_back(key);
        end
      end
      RSP_UNIQUE, RSP_UNIQUE_FWD, RSP_UPGRADE: begin
        bit dirty = chance(mix_dirty);
        if (forward_dirty.exists(key)) begin
          forward_dirty.delete(key);
          dirty = 1'b1;
        end
        if (dirty) begin
          held[key] = HELD_DIRTY;
          if (!request.race) held_list[request.port][2].push_back(key);
        end else begin
          held[key] = HELD_CLEAN;
          if (!request.race) held_list[request.port][1].push_back(key);
        end
      end
      RSP_COMP, RSP_COMP_STALE: held.delete(key);
      default: ;
    endcase
    if (kind <= RSP_UPGRADE) begin
      if (request.hold_comp_ack) begin
        held_grants.push_back(request);
      end else begin
        queue_ack(request.line, request.pair, ACK_COMP, cycle + between(1, compack_delay));
        if (compack_route == ROUTE_SENDER) ack_queue[ack_queue.size() - 1].port = request.port;
        if (compack_route == ROUTE_HALF) ack_queue[ack_queue.size() - 1].port = half_port(request.slice);
      end
    end
  endfunction

  // A dirty owner's answer to SnpUnique passes the line on dirty, and the
  // requester must write it back. The snoop may arrive before the response.
  function automatic void pass_dirty(bit [79:0] flit);
    bit [39:0] line;
    bit [44:0] key;
    line = flit[39:0];
    key  = pair_key(int'(flit[70:66]), line);
    if (open_requests.exists({flit[70:66], flit[78:71]})) begin
      forward_dirty[key] = 1'b1;
    end else if (held.exists(key) && held[key] == HELD_CLEAN) begin
      held[key] = HELD_DIRTY;
      if (!race_line.exists(line) && line_home.exists(line)) held_list[line_home[line]][2].push_back(key);
    end
  endfunction

  function automatic void pair_snoop(bit [79:0] flit);
    bit [39:0] line;
    bit [23:0] target;
    int        kind;
    line   = flit[39:0];
    target = flit[63:40];
    kind   = int'(flit[65:64]);
    count_snoop[kind]++;
    for (int q = 0; q < 24; q++) begin
      bit [44:0] key;
      int        state;
      if (!target[q]) continue;
      key   = pair_key(q, line);
      state = held.exists(key) ? held[key] : 0;
      case (kind)
        SNP_SHARED: begin
          if (state == HELD_CLEAN || state == HELD_DIRTY) begin
            held[key] = HELD_SHARED;
            if (!race_line.exists(line)) begin
              int port = line_home.exists(line) ? line_home[line] : -1;
              if (port >= 0) begin
                held_list[port][0].push_back(key);
                held_list[port][1].push_back(key);
              end
            end
          end
        end
        SNP_UNIQUE, SNP_INVALIDATE: begin
          if (kind == SNP_UNIQUE && (state == HELD_DIRTY || state == HELD_WRITING)) pass_dirty(flit);
          if (state != HELD_WRITING) held.delete(key);
        end
        default: begin
          bit dirty = state == HELD_DIRTY || state == HELD_WRITING;
          if (dirty) count_inv_dirty++;
          queue_ack(line, q, dirty ? ACK_INV_DIRTY : ACK_INV, cycle + between(1, inv_delay_max));
          if (state != HELD_WRITING) held.delete(key);
        end
      endcase
    end
  endfunction

  // ==========================================================================
  // Flits from the cluster
  // ==========================================================================

  function automatic void take_response(int port, bit [79:0] flit);
    bit [12:0] key;
    tb_request request;
    key = {flit[44:40], flit[52:45]};
    if (!open_requests.exists(key)) begin
      fail($sformatf("port %0d: response with no open request: %s", port, response_text(flit)));
      return;
    end
    request = open_requests[key];
    if (request.slice == trace_slice) $display("trace %0d: port %0d response %s", cycle, port, response_text(flit));
    if (request.port != port) begin
      fail($sformatf("response of a request from port %0d returned by port %0d: %s",
                     request.port, port, response_text(flit)));
    end
    if (flit[39:0] != request.line) begin
      fail($sformatf("port %0d: response line differs from the request (%s): %s", port,
                     request_text(request.request), response_text(flit)));
    end
    open_requests.delete(key);
    open_count[request.port]--;
    request.response       = flit;
    request.response_cycle = cycle;
    if (cycle >= window_start && cycle < window_end) begin
      window_responses[port]++;
      window_latency[port] += cycle - request.accept_cycle;
      if (cycle - request.accept_cycle > window_latency_max[port]) begin
        window_latency_max[port] = int'(cycle - request.accept_cycle);
      end
    end
    // A grant's transaction ends with its CompAck, so the line stays busy until then
    if (request.pair < 24 && (request.opcode > OP_WRITE_BACK || int'(flit[55:53]) > RSP_UPGRADE)) begin
      busy.delete(pair_key(request.pair, request.line));
    end
    if (request.race) begin
      bit [40:0] race_key = {1'(request.port), request.line};
      if (scoreboard[request.slice].race_open.exists(race_key) &&
          scoreboard[request.slice].race_open[race_key] == request) begin
        scoreboard[request.slice].race_open.delete(race_key);
      end
    end
    if (!request.race) begin
      bit [12:0] skey = set_key(request.port, request.slice, request.line[0], request.line[8:1]);
      set_open[skey]--;
      set_last[skey] = cycle;
    end
    pair_response(request);
    scoreboard[request.slice].take_response(request);
    if (cycle >= window_start && cycle < window_end) window_slice[request.slice]++;
    if (alarm_window) begin
      if (request.may_park) alarm_parked_answers++;
      else begin
        fail($sformatf("slice %0d answered a request accepted at cycle %0d while the alarm was high: %s",
                       request.slice, request.accept_cycle, response_text(flit)));
      end
    end
  endfunction

  function automatic void take_snoop(int port, int row, bit [79:0] flit);
    int slice = int'(slice_of_line(flit[39:0]));
    if (slice == trace_slice) $display("trace %0d: ms%0d_snp%0d snoop %s", cycle, port, row, snoop_text(flit));
    if (half_port(slice) != 1'(port) || row_of(slice) != row) begin
      fail($sformatf("snoop of slice %0d left by ms%0d_snp%0d: %s", slice, port, row, snoop_text(flit)));
    end
    scoreboard[slice].take_snoop(flit, cycle);
    pair_snoop(flit);
  endfunction

  function automatic void take_command(int port, int row, bit [79:0] flit);
    int slice = int'(slice_of_line(flit[70:31]));
    if (slice == trace_slice) $display("trace %0d: ms%0d_dac%0d command %s", cycle, port, row, command_text(flit));
    if (half_port(slice) != 1'(port) || row_of(slice) != row) begin
      fail($sformatf("data-array command of slice %0d left by ms%0d_dac%0d: %s", slice, port, row,
                     command_text(flit)));
    end
    if (arbiter_port == port) arbiter_order[row].push_back(slice);
    if (cycle >= window_start && cycle < window_end) begin
      window_commands[port]++;
      if (!flit[79] && flit[30:28] == 3'(DAC_READ)) window_reads[port]++;
    end
    if (flit[79]) count_replace++;
    else if (flit[30:28] == 3'(DAC_WRITE_MEM)) begin
      count_write_mem++;
      if (alarm_window) alarm_commits++;
    end
    scoreboard[slice].take_command(flit, cycle);
  endfunction

  // ==========================================================================
  // One clock edge
  // ==========================================================================

  task automatic clear_mesh();
    for (int p = 0; p < 2; p++) begin
      req_credits[p]  = 0;
      req_returned[p] = 0;
      req_arrive[p].delete();
      sent_requests[p].delete();
      req_uncredited[p].delete();
      link_reqs[p]     = 0;
      link_req_done[p] = 0;
      for (int r = 0; r < 2; r++) begin
        ack_credits[p][r]  = 0;
        ack_returned[p][r] = 0;
        ack_arrive[p][r].delete();
        sent_acks[p][r].delete();
        link_acks[p][r]    = 0;
        link_done[p][r]    = 0;
      end
      rx_started[p]   = 0;
      up_cycle[p]     = -1;
      credit_cycle[p] = -1;
      first_send[p]   = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        rx_owed[p][c]    = 0;
        rx_credits[p][c] = 0;
        rx_count[p][c]   = 0;
        rx_free[p][c].delete();
        rx_pulse[p][c].delete();
        rx_usable[p][c]  = 0;
      end
      plan[p].delete();
      for (int k = 0; k < 3; k++) held_list[p][k].delete();
    end
    open_requests.delete();
    open_count[0] = 0;
    open_count[1] = 0;
    busy.delete();
    held.delete();
    forward_dirty.delete();
    line_touch.delete();
    line_home.delete();
    set_open.delete();
    set_last.delete();
    ack_queue.delete();
    held_grants.delete();
    for (int i = 0; i < 32; i++) next_txn[i] = below(256);
    for (int s = 0; s < 8; s++) begin
      scoreboard[s].clear();
      scoreboard[s].model.set_bias(1'b0);
      base_lookups[s]     = 0;
      base_allocations[s] = 0;
      base_spills[s]      = 0;
      parity_upsets[s]    = 0;
      base_parity[s]      = 0;
    end
    bias = 1'b0;
  endtask

  task automatic step();
    bit        sampled_rst_n;
    bit        s_req_credit [2];
    bit        s_ack_credit [2][2];
    bit        s_valid      [2][CHANNELS];
    bit [79:0] s_flit       [2][CHANNELS];
    bit        s_up         [2];
    bit        s_hready;
    bit        s_hreadyout;
    bit        s_hsel;
    bit        s_hresp;
    bit [31:0] s_hrdata;
    int        order[2];

    now = cycle;
    sampled_rst_n = rst_n;
    for (int p = 0; p < 2; p++) begin
      s_req_credit[p] = req_credit[p];
      s_ack_credit[p][0] = ack_credit[p][0];
      s_ack_credit[p][1] = ack_credit[p][1];
      s_valid[p][RSP] = rsp_valid[p];
      s_flit[p][RSP]  = rsp_flit[p];
      for (int r = 0; r < 2; r++) begin
        s_valid[p][SNP + r] = snp_valid[p][r];
        s_valid[p][DAC + r] = dac_valid[p][r];
        s_flit[p][SNP + r]  = snp_flit[p][r];
        s_flit[p][DAC + r]  = dac_flit[p][r];
      end
      s_up[p]         = link_up[p];
    end
    s_hready    = ahb_hready;
    s_hreadyout = ahb_hreadyout;
    s_hsel      = ahb_hsel;
    s_hresp     = ahb_hresp;
    s_hrdata    = ahb_hrdata;

    if (watchdog > 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: run still busy at cycle %0d", cycle));
      finish_run();
    end

    // ---------------------------------------------------------------- reset
    if (!sampled_rst_n) begin
      if (!reset_seen || reset_edges == 0) begin
        clear_mesh();
        resets++;
      end
      reset_seen  = 1'b1;
      reset_edges++;
      // Every flop has seen the reset by its fifth edge; one more is allowed
      if (reset_edges >= 7) begin
        for (int p = 0; p < 2; p++) begin
          bit active = s_req_credit[p] || s_ack_credit[p][0] || s_ack_credit[p][1] || s_up[p];
          for (int c = 0; c < CHANNELS; c++) active |= s_valid[p][c];
          if (active) begin
            fail($sformatf("port %0d drives a credit, flit or msP_up in reset", p));
          end
        end
      end
      if (reset_edges >= 3 && (!s_hreadyout || s_hresp)) begin
        fail("ahb_hreadyout low or ERROR while rst_n is low");
      end
      for (int p = 0; p < 2; p++) begin
        req_valid[p]  <= 1'b0;
        rsp_credit[p] <= 1'b0;
        for (int r = 0; r < 2; r++) begin
          ack_valid[p][r]  <= 1'b0;
          ack_flit[p][r]   <= {random64(), 16'(random64())};
          snp_credit[p][r] <= 1'b0;
          dac_credit[p][r] <= 1'b0;
        end
        peer_up[p]    <= 1'b0;
        req_flit[p]   <= {random64(), 16'(random64())};
      end
      ahb_hsel          <= 1'b0;
      ahb_htrans        <= 2'd0;
      ahb_haddr         <= 32'(random64());
      ahb_data_ours     <= 1'b0;
      ahb_address_valid = 1'b0;
      ahb_data_valid    = 1'b0;
      ahb_released      = 1'b0;
      ahb_low_after_reset = 0;
      release_cycle     = -1;
      cycle++;
      ->stepped;
      return;
    end
    if (!reset_seen) begin
      cycle++;
      ->stepped;
      return;
    end
    if (reset_edges > 0) begin
      release_cycle   = cycle;
      reset_edges     = 0;
      reset_test_mode = test_mode;
    end

    // ---------------------------------------------------------------- AHB
    if (!ahb_released) begin
      if (s_hreadyout) ahb_released = 1'b1;
      else ahb_low_after_reset++;
      if (cycle == release_cycle && s_hreadyout) begin
        fail("ahb_hreadyout high in the cycle in which rst_n rose");
      end
    end
    if (ahb_data_valid) begin
      if (s_hreadyout) begin
        ahb_result_t result;
        result.command     = ahb_data;
        result.rdata       = s_hrdata;
        result.error       = s_hresp;
        result.error_first = ahb_error_first;
        result.waits       = ahb_waits;
        ahb_results.push_back(result);
        ahb_data_valid = 1'b0;
        // ERROR takes exactly two cycles, the first one a wait state
        if (s_hresp ? (ahb_error_waits != 1 || !ahb_error_last) : (ahb_error_waits != 0)) begin
          fail($sformatf("AHB response of 0x%08h: ahb_hresp high in %0d wait states and %0d in the last cycle",
                         ahb_data.address, ahb_error_waits, s_hresp));
        end
      end else begin
        ahb_waits++;
        if (s_hresp) begin
          ahb_error_first = 1'b1;
          ahb_error_waits++;
        end
        ahb_error_last = s_hresp;
        if (ahb_waits > 8) fail("AHB transfer waits more than 8 cycles");
      end
    end
    // A new address may replace IDLE during a wait state, so the first
    // transfer after reset is presented while ahb_hreadyout is still low.
    if (s_hready) begin
      ahb_data_ours <= s_hsel;
      if (ahb_address_valid && ahb_address.select) begin
        ahb_data        = ahb_address;
        ahb_data_valid  = 1'b1;
        ahb_waits       = 0;
        ahb_error_first = 1'b0;
        ahb_error_waits = 0;
        ahb_error_last  = 1'b0;
        ahb_hwdata     <= ahb_address.data;
      end
      ahb_address_valid = 1'b0;
    end
    if (!ahb_address_valid) begin
      if (ahb_queue.size() > 0) begin
        ahb_address       = ahb_queue.pop_front();
        ahb_address_valid = 1'b1;
        ahb_hsel   <= ahb_address.select;
        ahb_htrans <= ahb_address.trans;
        ahb_hwrite <= ahb_address.write;
        ahb_haddr  <= ahb_address.address;
        ahb_hsize  <= ahb_address.size;
        ahb_hburst <= 3'(random64());
        ahb_hprot  <= 4'(random64());
      end else begin
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'd0;
        ahb_haddr  <= 32'(random64());
        ahb_hwrite <= 1'(random64());
      end
    end

    // ---------------------------------------------------------------- link
    for (int p = 0; p < 2; p++) begin
      if (up_cycle[p] < 0 && s_up[p]) begin
        up_cycle[p] = cycle;
        if (cycle - release_cycle < 1 || cycle - release_cycle > 8) begin
          fail($sformatf("ms%0d_up rose %0d cycles after rst_n", p, cycle - release_cycle));
        end
      end
      if (up_cycle[p] >= 0 && !s_up[p]) fail($sformatf("ms%0d_up fell outside a reset", p));
      peer_up[p] <= (peer_cycle[p] >= 0 && cycle + 1 >= release_cycle + peer_cycle[p]);
    end

    // ---------------------------------------------------------------- credits from the cluster
    for (int p = 0; p < 2; p++) begin
      bit peer = peer_cycle[p] >= 0 && cycle >= release_cycle + peer_cycle[p];
      if (s_req_credit[p] || s_ack_credit[p][0] || s_ack_credit[p][1]) begin
        if (!peer) fail($sformatf("port %0d returned a credit before ms%0d_peer_up", p, p));
        if (cycle - release_cycle < CREDIT_EDGE - (reset_test_mode ? 2 : 0)) begin
          fail($sformatf("port %0d returned a credit %0d cycles after reset, before the slices can be ready",
                         p, cycle - release_cycle));
        end
        if (credit_cycle[p] < 0) credit_cycle[p] = cycle;
      end
      if (s_req_credit[p] && sent_requests[p].size() > 0) hold_time(p, 0, cycle - sent_requests[p].pop_front());
      for (int r = 0; r < 2; r++) begin
        if (s_ack_credit[p][r] && sent_acks[p][r].size() > 0) hold_time(p, 1 + r, cycle - sent_acks[p][r].pop_front());
      end
      // The request depth goes out one pulse a cycle from the first credit,
      // and may run on without a break into the credits of freed entries.
      // Each credit beyond the depth frees the entry of a request that
      // reached the port REQ_TURN or more cycles before, oldest first.
      if (s_req_credit[p]) begin
        req_arrive[p].push_back(cycle + MESH_LOOP + below(tx_delay + 1));
        req_returned[p]++;
        if (req_credits[p] + req_arrive[p].size() > REQ_DEPTH) begin
          fail($sformatf("port %0d request credits above %0d", p, REQ_DEPTH));
        end
        if (!link_req_done[p]) begin
          link_reqs[p]++;
          if (link_reqs[p] == REQ_DEPTH) link_req_done[p] = 1'b1;
        end
        if (req_returned[p] > REQ_DEPTH && req_uncredited[p].size() > 0) begin
          longint written = req_uncredited[p].pop_front();
          if (written > cycle - REQ_TURN) begin
            fail($sformatf("port %0d returned request credit %0d in cycle %0d, before the entry of the request at the port in cycle %0d can be freed",
                           p, req_returned[p], cycle, written));
          end
        end
      end else if (link_reqs[p] > 0 && !link_req_done[p]) begin
        link_req_done[p] = 1'b1;
        fail($sformatf("port %0d returned %0d request credits one a cycle at link-up, not %0d", p, link_reqs[p],
                       REQ_DEPTH));
      end
      // The first unbroken run of credits on an ack channel is that
      // channel's depth. No ack is sent on it before that run ends, so none
      // of them frees an entry.
      for (int r = 0; r < 2; r++) begin
        if (s_ack_credit[p][r]) begin
          ack_arrive[p][r].push_back(cycle + MESH_LOOP + below(tx_delay + 1));
          ack_returned[p][r]++;
          if (!link_done[p][r]) link_acks[p][r]++;
          if (ack_credits[p][r] + ack_arrive[p][r].size() > (link_done[p][r] ? link_acks[p][r] : ACK_DEPTH)) begin
            fail($sformatf("%s credits above %0d", ack_name(p, r), link_done[p][r] ? link_acks[p][r] : ACK_DEPTH));
          end
        end else if (link_acks[p][r] > 0) begin
          link_done[p][r] = 1'b1;
        end
      end
      for (int i = req_arrive[p].size() - 1; i >= 0; i--) begin
        if (req_arrive[p][i] <= cycle + 1) begin
          req_arrive[p].delete(i);
          req_credits[p]++;
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int i = ack_arrive[p][r].size() - 1; i >= 0; i--) begin
          if (ack_arrive[p][r][i] <= cycle + 1) begin
            ack_arrive[p][r].delete(i);
            ack_credits[p][r]++;
          end
        end
      end
    end

    // ---------------------------------------------------------------- flits from the cluster
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        while (rx_pulse[p][c].size() > 0 && rx_pulse[p][c][0] <= cycle - EGRESS_LOOP) begin
          void'(rx_pulse[p][c].pop_front());
          rx_usable[p][c]++;
        end
        if (cycle >= window_start && cycle < window_end) begin
          if (rx_usable[p][c] == 0) window_no_credit[p][c]++;
          if (s_valid[p][c]) window_flits[p][c]++;
          if (c == RSP && !s_valid[p][c] && open_count[p] >= REQ_DEPTH + SLICE_INPUT) window_rsp_idle[p]++;
        end
        if (!s_valid[p][c]) continue;
        if (rx_usable[p][c] > 0) rx_usable[p][c]--;
        rx_count[p][c]++;
        if (rx_credits[p][c] <= 0) begin
          fail($sformatf("%s sent a flit with no credit", channel_name(p, c)));
        end else begin
          rx_credits[p][c]--;
        end
        rx_free[p][c].push_back(cycle + MESH_LOOP - 1 + below(rx_delay + 1));
        if (c == RSP) take_response(p, s_flit[p][c]);
        else if (c < DAC) take_snoop(p, c - SNP, s_flit[p][c]);
        else take_command(p, c - DAC, s_flit[p][c]);
      end
    end

    // ---------------------------------------------------------------- credits to the cluster
    for (int p = 0; p < 2; p++) begin
      if (!rx_started[p] && up_cycle[p] >= 0) begin
        rx_started[p] = 1'b1;
        for (int c = 0; c < CHANNELS; c++) rx_owed[p][c] += rx_depth;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        bit pulse = 1'b0;
        if (!rx_hold[p][c]) begin
          for (int i = rx_free[p][c].size() - 1; i >= 0; i--) begin
            if (rx_free[p][c][i] <= cycle) begin
              rx_free[p][c].delete(i);
              rx_owed[p][c]++;
            end
          end
          if (rx_owed[p][c] > 0) begin
            rx_owed[p][c]--;
            rx_credits[p][c]++;
            rx_pulse[p][c].push_back(cycle + 1);
            pulse = 1'b1;
          end
        end
        if (c == RSP) rsp_credit[p] <= pulse;
        else if (c < DAC) snp_credit[p][c - SNP] <= pulse;
        else dac_credit[p][c - DAC] <= pulse;
      end
    end

    // ---------------------------------------------------------------- requests
    for (int p = 0; p < 2; p++) begin
      tb_request request = null;
      if (debug && req_credits[p] == 0 && cycle + 1 >= window_start && cycle + 1 < window_end) begin
        $display("debug %0d: port %0d has no request credit", cycle + 1, p);
      end
      if (req_credits[p] > 0) request = next_request(p);
      if (req_credits[p] > 0 && request == null && generate_on[p] && cycle + 1 >= window_start &&
          cycle + 1 < window_end) window_starved[p]++;
      if (req_credits[p] == 0 && generate_on[p] && cycle + 1 >= window_start && cycle + 1 < window_end) begin
        window_no_request[p]++;
      end
      if (request != null) begin
        send_request(request);
        req_credits[p]--;
        sent_requests[p].push_back(cycle + 1);
        req_uncredited[p].push_back(cycle + 1);
        if (first_send[p] < 0) first_send[p] = cycle + 1;
        req_valid[p] <= 1'b1;
        req_flit[p]  <= request.flit;
      end else begin
        req_valid[p] <= 1'b0;
        req_flit[p]  <= {random64(), 16'(random64())};
      end
    end

    // ---------------------------------------------------------------- acks, by either port
    // Each ack goes on the channel of its row, and by whichever port reaches
    // it first in a random order of the ports
    order[0] = below(2);
    order[1] = 1 - order[0];
    for (int k = 0; k < 2; k++) begin
      int p = order[k];
      for (int r = 0; r < 2; r++) begin
        int pick = -1;
        if (ack_credits[p][r] > 0 && link_done[p][r]) begin
          foreach (ack_queue[i]) begin
            bit answer = ack_queue[i].flit[46:45] != 2'(ACK_COMP);
            if (ack_queue[i].channel != r || ack_queue[i].due > cycle + 1) continue;
            if (ack_queue[i].port >= 0 && ack_queue[i].port != p) continue;
            if (!ack_queue[i].stale && answer && hold_inv_acks) continue;
            if (!ack_queue[i].stale && answer && inv_ack_port >= 0 && inv_ack_port != p) continue;
            pick = i;
            break;
          end
        end
        if (pick >= 0) begin
          ack_out_t  ack = ack_queue[pick];
          bit [79:0] wide;
          int        slice;
          ack_queue.delete(pick);
          ack_credits[p][r]--;
          sent_acks[p][r].push_back(cycle + 1);
          if (ack.flit[46:45] == 2'(ACK_COMP) && !ack.stale) busy.delete({ack.flit[44:40], ack.flit[39:0]});
          wide       = {random64(), 16'(random64())};
          wide[46:0] = ack.flit[46:0];
          ack_valid[p][r] <= 1'b1;
          ack_flit[p][r]  <= wide;
          if (record_acks && !ack.stale) ack_sent_cycle[ack.flit[46:0]] = cycle + 1;
          if (ack.stale) stale_sent[p][r]++;
          if (ack.flit[46:45] == 2'(ACK_COMP) && !ack.stale) begin
            compack_sent++;
            if (cycle + 1 - ack.origin > compack_delay_max) compack_delay_max = int'(cycle + 1 - ack.origin);
            if (cycle + 1 - ack.origin > 8 && ack.due <= ack.origin + 8) compack_late++;
          end
          slice = int'(slice_of_line(ack.flit[39:0]));
          if (slice == trace_slice) begin
            $display("trace %0d: %s ack %s%s", cycle + 1, ack_name(p, r), ack_text(ack.flit),
                     ack.stale ? " (dropped)" : "");
          end
          if (!ack.stale) scoreboard[slice].take_ack(ack.flit, cycle + 2);
          if (cycle + 1 >= window_start && cycle + 1 < window_end) window_acks[p][r]++;
        end else begin
          ack_valid[p][r] <= 1'b0;
          ack_flit[p][r]  <= {random64(), 16'(random64())};
        end
      end
    end

    // ---------------------------------------------------------------- ack statistics
    if (cycle + 1 >= window_start && cycle + 1 < window_end) begin
      for (int p = 0; p < 2; p++) begin
        for (int r = 0; r < 2; r++) if (ack_credits[p][r] == 0) window_no_ack[p][r]++;
      end
      for (int r = 0; r < 2; r++) begin
        foreach (ack_queue[i]) begin
          if (ack_queue[i].channel == r && ack_queue[i].due <= cycle + 1) begin
            window_ack_stalled[r]++;
            break;
          end
        end
      end
    end

    // ---------------------------------------------------------------- checking
    for (int s = 0; s < 8; s++) scoreboard[s].step(cycle);

    cycle++;
    ->stepped;
  endtask

  always @(posedge clk) step();

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(stepped);
  endtask

  function automatic bit quiet();
    if (open_requests.size() != 0 || ack_queue.size() != 0 || held_grants.size() != 0) return 0;
    if (plan[0].size() != 0 || plan[1].size() != 0) return 0;
    for (int s = 0; s < 8; s++) begin
      if (!scoreboard[s].idle()) return 0;
      if (scoreboard[s].due_snoops.size() != 0 || scoreboard[s].due_commands.size() != 0) return 0;
      if (scoreboard[s].model.commits.size() != 0) return 0;
      if (scoreboard[s].acks.size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 3000, int settle = 30);
    longint start;
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    start = cycle;
    while (!quiet() && cycle - start < limit) @(stepped);
    if (!quiet()) begin
      fail($sformatf("traffic did not drain within %0d cycles (%0d requests open, %0d acks queued)",
                     limit, open_requests.size(), ack_queue.size()));
    end
    wait_cycles(settle);
  endtask

  // rst_n low for the given number of edges, released inside the next cycle
  task automatic apply_reset(int edges, int peer0, int peer1);
    rst_n = 1'b0;
    peer_cycle[0] = peer0;
    peer_cycle[1] = peer1;
    repeat (edges) @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(below(100)) / 100.0));
    rst_n = 1'b1;
  endtask

  function automatic bit links_done();
    for (int p = 0; p < 2; p++) begin
      if (!link_req_done[p] || req_returned[p] < REQ_DEPTH || !link_done[p][0] || !link_done[p][1]) return 0;
    end
    return 1;
  endfunction

  // Every depth goes out one pulse a cycle. The request depth is held to the
  // specification's figure at every link-up, and each ack channel's depth
  // only in runs with exact_link set.
  task automatic wait_ready(int limit = 1200);
    longint start = cycle;
    while (!links_done() && cycle - start < limit) @(stepped);
    if (req_returned[0] < REQ_DEPTH || req_returned[1] < REQ_DEPTH) fail("request credits never returned in full");
    for (int p = 0; p < 2; p++) begin
      if (!link_req_done[p]) begin
        fail($sformatf("port %0d: %0d request credits within %0d cycles of link-up, not %0d", p, link_reqs[p], limit,
                       REQ_DEPTH));
      end
      for (int r = 0; r < 2; r++) begin
        if (!link_done[p][r]) fail($sformatf("%s returned no credit", ack_name(p, r)));
        if (exact_link && link_acks[p][r] != ACK_DEPTH) begin
          fail($sformatf("%s returned %0d credits after reset, not %0d", ack_name(p, r), link_acks[p][r],
                         ACK_DEPTH));
          exact_link = 1'b0;
        end
      end
    end
    if (link_acks[0][0] != ACK_DEPTH || link_acks[0][1] != ACK_DEPTH ||
        link_acks[1][0] != ACK_DEPTH || link_acks[1][1] != ACK_DEPTH) begin
      note($sformatf("ack depths returned after reset: %0d %0d on port 0, %0d %0d on port 1", link_acks[0][0],
                     link_acks[0][1], link_acks[1][0], link_acks[1][1]));
    end
  endtask

  task automatic start_cluster();
    apply_reset(RESET_MIN, between(0, 60), between(0, 60));
    wait_ready();
  endtask

  // ---------------------------------------------------------------- AHB
  task automatic ahb_transfer(bit write, bit [31:0] address, bit [31:0] data, bit [2:0] size,
                              output ahb_result_t result);
    ahb_command_t command;
    int           count_before;
    command.select  = 1'b1;
    command.trans   = 2'd2;
    command.write   = write;
    command.address = address;
    command.size    = size;
    command.data    = data;
    count_before = ahb_results.size();
    ahb_queue.push_back(command);
    while (ahb_results.size() == count_before) @(stepped);
    result = ahb_results.pop_back();
  endtask

  task automatic ahb_write(bit [31:0] address, bit [31:0] data, bit error = 0, bit [2:0] size = 2);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, size, result);
    check_result(result, error);
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] data, input bit error = 0,
                          input bit [2:0] size = 2);
    ahb_result_t result;
    ahb_transfer(1'b0, address, 32'(random64()), size, result);
    check_result(result, error);
    data = result.rdata;
  endtask

  task automatic ahb_expect(bit [31:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    ahb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h", name, address[11:0], data, expected));
    end
  endtask

  function automatic void check_result(ahb_result_t result, bit error);
    string what;
    what = $sformatf("AHB %s of 0x%08h size %0d", result.command.write ? "write" : "read",
                     result.command.address, result.command.size);
    if (error) begin
      if (!result.error || !result.error_first || result.waits != 1) begin
        fail($sformatf("%s: expected the two-cycle ERROR response, got error %0d first %0d waits %0d",
                       what, result.error, result.error_first, result.waits));
      end
    end else begin
      if (result.error) fail($sformatf("%s: ERROR response", what));
      if (result.waits != (result.command.write ? 0 : 1)) begin
        fail($sformatf("%s: %0d wait states, expected %0d", what, result.waits,
                       result.command.write ? 0 : 1));
      end
    end
  endfunction

  // Address phase driven as rst_n rises, so that it ends at the first edge
  task automatic ahb_present_now(ahb_command_t command);
    ahb_address       = command;
    ahb_address_valid = 1'b1;
    ahb_hsel          = command.select;
    ahb_htrans        = command.trans;
    ahb_hwrite        = command.write;
    ahb_haddr         = command.address;
    ahb_hsize         = command.size;
  endtask

  // A transfer whose address phase ends at the given edge after rst_n rises.
  // On a shared bus its data phase waits until the slave's logic runs, at
  // the fifth edge, and then takes its usual wait states.
  task automatic ahb_after_reset(bit write, bit [31:0] address, bit [31:0] data, int edge_index,
                                 bit error, string name);
    ahb_command_t command;
    ahb_result_t  result;
    int           expected;
    command = '{select: 1'b1, trans: 2'd2, write: write, address: address, size: 3'd2, data: data};
    if (edge_index == 1) ahb_present_now(command);
    else ahb_queue.push_back(command);
    while (ahb_results.size() == 0) @(stepped);
    result   = ahb_results.pop_front();
    expected = (write && !error) ? 0 : 1;
    if (ahb_shared) expected += AHB_RUN_EDGE - edge_index;
    if (result.error != error || result.waits != expected) begin
      fail($sformatf("%s, address phase at edge %0d after rst_n rose: error %0d, %0d wait states, expected %0d",
                     name, edge_index, result.error, result.waits, expected));
    end
    if (!write && !error && result.rdata != data) begin
      fail($sformatf("%s, address phase at edge %0d after rst_n rose: reads %08h, expected %08h",
                     name, edge_index, result.rdata, data));
    end
  endtask

  task automatic set_bias(bit value);
    ahb_write(32'h004, {31'd0, value});
    bias = value;
    for (int s = 0; s < 8; s++) scoreboard[s].model.set_bias(value);
  endtask

  // Cycles after an ack reaches the port within which the checkers take its
  // slice to have acted on it. The specification bounds only the slice's own
  // part (4 cycles), and an ack can wait longer in the ingress when the ack
  // channels run near their rate.
  function automatic void set_ack_window(int cycles);
    void'($value$plusargs("ack_window=%d", cycles));
    for (int s = 0; s < 8; s++) scoreboard[s].model.ack_window = cycles;
  endfunction

  // ---------------------------------------------------------------- traffic set-up
  task automatic default_traffic();
    for (int s = 0; s < 8; s++) begin
      owner[s][0] = BOTH;
      owner[s][1] = BOTH;
      hot_on[s]   = 1'b0;
      race_lines[s].delete();
    end
    race_line.delete();
    far_target[0] = -1;
    far_target[1] = -1;
    mix_hot   = 0;
    mix_race  = 0;
    mix_share = 0;
    mix_error = 0;
    mix_dirty = 60;
    reads_only = 1'b0;
    alternate  = 1'b0;
    layout_ports();
  endtask

  // A hot set per chosen slice, on a bank whose port then sends every request
  // of that bank, fills the set and then the victim buffer
  task automatic add_hot(int slice, bit bank, int port);
    hot_on[slice]      = 1'b1;
    hot_bank[slice]    = bank;
    hot_set[slice]     = 8'(below(RACE_SET));
    owner[slice][bank] = port;
    layout_ports();
  endtask

  // Race lines sit alone in sets of a bank without hot set
  task automatic add_race_lines(int count);
    for (int s = 0; s < 8; s++) begin
      bit bank = hot_on[s] ? !hot_bank[s] : 1'(below(2));
      for (int k = 0; k < count; k++) begin
        bit [39:0] line = make_line(s, bank, 8'(RACE_SET + k), random_tag());
        race_lines[s].push_back(line);
        race_line[line] = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------- directed requests
  function automatic tb_request send_to(int port, bit [39:0] line, int opcode, int pair, bit hold = 0);
    tb_request request = make_request(port, line, opcode, pair);
    request.hold_comp_ack = hold;
    plan[port].push_back(request);
    return request;
  endfunction

  task automatic wait_answered(tb_request request, int limit = 300);
    longint start = cycle;
    while (request.response_cycle == 0 && cycle - start < limit) @(stepped);
    if (request.response_cycle == 0) begin
      fail($sformatf("slice %0d: no response within %0d cycles to %s from port %0d", request.slice, limit,
                     request_text(request_flit(request.line, request.opcode, request.pair, 0)), request.port));
    end
  endtask

  function automatic void release_grant(tb_request request, int delay = 1, int port = -1);
    foreach (held_grants[i]) begin
      if (held_grants[i] == request) begin
        held_grants.delete(i);
        queue_ack(request.line, request.pair, ACK_COMP, cycle + delay);
        ack_queue[ack_queue.size() - 1].port = port;
        return;
      end
    end
    fail($sformatf("slice %0d: no held grant of pair %0d on line %010h", request.slice, request.pair,
                   request.line));
  endfunction

  function automatic void release_grants();
    while (held_grants.size() > 0) release_grant(held_grants[0], between(1, 6));
  endfunction

  // An ack that matches no entry is dropped by the slice, so no checker sees it
  function automatic void queue_stale_ack(bit [39:0] line, int pair, int kind, int port);
    ack_out_t ack;
    ack.flit    = sf_ref_pkg::ack_flit(line, pair, kind);
    ack.due     = cycle + 1;
    ack.origin  = cycle;
    ack.stale   = 1'b1;
    ack.port    = port;
    ack.channel = row_of(int'(slice_of_line(line)));
    ack_queue.push_back(ack);
  endfunction

  function automatic bit [39:0] set_line(int slice, bit bank, int set);
    return make_line(slice, bank, 8'(set), random_tag());
  endfunction

  // Spare lines stay below set 160, clear of the sets that directed work fills
  function automatic bit [39:0] spare_line(int slice, bit bank);
    return make_line(slice, bank, 8'(below(160)), random_tag());
  endfunction

  // Back-invalidations seen since the count stood at base
  task automatic wait_back_invalidations(int base, int count, int limit = 400);
    longint start = cycle;
    while (count_snoop[SNP_BACK_INV] < base + count && cycle - start < limit) @(stepped);
    if (count_snoop[SNP_BACK_INV] < base + count) begin
      fail($sformatf("%0d of %0d back-invalidations seen within %0d cycles", count_snoop[SNP_BACK_INV] - base,
                     count, limit));
    end
  endtask

  // Pair not present in the victim-buffer entry of the line
  function automatic int absent_pair(int slice, bit [39:0] line, int first);
    bit [23:0] present = '0;
    foreach (scoreboard[slice].model.victims[i]) begin
      if (scoreboard[slice].model.victims[i].line == line) present = scoreboard[slice].model.victims[i].presence;
    end
    for (int k = 0; k < 24; k++) begin
      int pair = (first + k) % 24;
      if (!present[pair] && !busy.exists(pair_key(pair, line))) return pair;
    end
    return first;
  endfunction

  // ---------------------------------------------------------------- victim buffer and pending table of one slice
  // Runs on a slice that nothing else has touched. Set 240 of one bank fills
  // and then the victim buffer, sets 220 to 233 hold open grants.
  task automatic victim_sweep(int slice);
    bit        bank;
    int        near;
    int        far;
    int        snoops;
    int        hot;
    tb_request owners[$];
    tb_request request;
    tb_request single;
    tb_request waiter;
    tb_request parked;
    tb_request later[$];
    bit [39:0] lines[$];
    bit [39:0] target;
    int        pair;
    bank = 1'(slice % 2);
    near = int'(half_port(slice));
    far  = 1 - near;
    hot  = 240;

    // Hot set, then twelve victims, every line held dirty by its own pair
    mix_dirty = 100;
    for (int k = 0; k < 20; k++) void'(send_to(near, set_line(slice, bank, hot), OP_READ_UNIQUE, k));
    drain();
    if (scoreboard[slice].model.victims.size() != 12) begin
      fail($sformatf("slice %0d: victim buffer holds %0d entries after the fill", slice,
                     scoreboard[slice].model.victims.size()));
    end

    // Twelve spills whose InvAckDirty answers are held; the slice's data-array
    // channel then stops behind the Fill commands of other lookups, so the
    // commits cannot leave, and the answers arrive by one port, the far one
    // first. Twenty more dirty lines refill the victim buffer in between.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int k = 0; k < 20; k++) void'(send_to(near, set_line(slice, bank, hot), OP_READ_UNIQUE, k));
        drain();
      end
      hold_inv_acks = 1'b1;
      snoops = count_snoop[SNP_BACK_INV];
      for (int k = 0; k < 12; k++) void'(send_to(near, set_line(slice, bank, hot), OP_READ_SHARED, 20 + k % 4));
      wait_back_invalidations(snoops, 12);
      rx_hold[near][command_channel(slice)] = 1'b1;
      for (int k = 0; k < 40; k++) void'(send_to(near, spare_line(slice, !bank), OP_READ_SHARED, k % 24));
      wait_cycles(100);
      inv_ack_port  = (pass == 0) ? far : near;
      hold_inv_acks = 1'b0;
      wait_cycles(100);
      rx_hold[near][command_channel(slice)] = 1'b0;
      drain();
      inv_ack_port = -1;
    end

    // Every victim-buffer entry updated in place, then read again
    lines.delete();
    foreach (scoreboard[slice].model.victims[i]) lines.push_back(scoreboard[slice].model.victims[i].line);
    for (int round = 0; round < 2; round++) begin
      foreach (lines[i]) void'(send_to(near, lines[i], OP_READ_SHARED, absent_pair(slice, lines[i], 8 * round + i)));
      drain();
    end

    // Fourteen open grants, then one lookup takes a grant and a spill: the
    // pending table is full
    owners.delete();
    for (int k = 0; k < 14; k++) owners.push_back(send_to(near, set_line(slice, bank, 220 + k), OP_READ_SHARED, k, 1));
    foreach (owners[k]) wait_answered(owners[k]);
    hold_inv_acks = 1'b1;
    snoops  = count_snoop[SNP_BACK_INV];
    request = send_to(near, set_line(slice, bank, hot), OP_READ_SHARED, 14, 1);
    wait_answered(request);
    wait_back_invalidations(snoops, 1);

    // Two grants close. A request whose line has no open entry is looked up
    // while the others stay open, and one to a line with an open grant parks.
    release_grant(owners[0]);
    release_grant(owners[1]);
    wait_cycles(20);
    single = send_to(near, spare_line(slice, bank), OP_READ_SHARED, 15);
    wait_answered(single, 60);
    waiter = send_to(near, owners[11].line, OP_READ_SHARED, 16);
    wait_cycles(60);
    if (waiter.response_cycle != 0) fail($sformatf("slice %0d: request answered against an open grant", slice));
    hold_inv_acks = 1'b0;
    release_grants();
    wait_answered(waiter);

    // Every entry closed: each line takes a new grant
    later.delete();
    for (int k = 0; k < 14; k++) later.push_back(send_to(near, owners[k].line, OP_READ_SHARED, 17 + k % 7));
    foreach (later[k]) wait_answered(later[k]);
    drain();

    // A request parked alone on a back-invalidation of several sharers, with a
    // lookup that parks nothing after it and no grant left to complete: the
    // last answer wakes it. A grant held meanwhile moves the spill to the
    // third pending entry.
    hold_inv_acks = 1'b1;
    single  = send_to(near, spare_line(slice, bank), OP_READ_SHARED, 1, 1);
    wait_answered(single);
    snoops  = count_snoop[SNP_BACK_INV];
    request = send_to(near, set_line(slice, bank, hot), OP_READ_SHARED, 0);
    wait_answered(request);
    wait_back_invalidations(snoops, 1);
    release_grant(single);
    wait_cycles(20);
    target = '0;
    foreach (ack_queue[i]) if (ack_queue[i].flit[46:45] != 2'(ACK_COMP)) target = ack_queue[i].flit[39:0];
    pair = 0;
    for (int q = 23; q >= 0; q--) begin
      bit targeted = 0;
      foreach (ack_queue[i]) if (ack_queue[i].flit[44:0] == {5'(q), target}) targeted = 1;
      if (!targeted && !busy.exists(pair_key(q, target))) pair = q;
    end
    parked = send_to(near, target, OP_READ_SHARED, pair);
    wait_cycles(30);
    request = send_to(near, spare_line(slice, bank), 5 + below(3), 3);
    wait_answered(request);
    wait_cycles(10);
    if (parked.response_cycle != 0) fail($sformatf("slice %0d: request answered against a back-invalidation", slice));
    hold_inv_acks = 1'b0;
    wait_answered(parked, 100);

    // Acks that match no entry are dropped, on either port
    for (int port = 0; port < 2; port++) begin
      for (int kind = 0; kind < 3; kind++) queue_stale_ack(spare_line(slice, bank), below(24), kind, port);
    end
    drain();
    mix_dirty = 60;
  endtask

  // ---------------------------------------------------------------- replay buffer of one slice
  task automatic replay_sweep(int slice);
    bit        bank;
    int        near;
    bit [39:0] line;
    tb_request owner;
    tb_request owners[$];
    tb_request waiters[$];
    tb_request miss;
    bank = 1'(slice % 2);
    near = int'(half_port(slice));

    // Nine requests behind one grant: eight fill the replay buffer, the ninth waits
    line  = spare_line(slice, bank);
    owner = send_to(near, line, OP_READ_SHARED, 0, 1);
    wait_answered(owner);
    for (int k = 1; k <= 9; k++) waiters.push_back(send_to(near, line, OP_READ_SHARED, k));
    wait_cycles(60);
    foreach (waiters[k]) begin
      if (waiters[k].response_cycle != 0) fail($sformatf("slice %0d: request answered against an open grant", slice));
    end
    release_grant(owner);
    foreach (waiters[k]) wait_answered(waiters[k]);
    drain();

    // Eight requests parked two to a grant, each grant waking one of the four
    // oldest entries with one of the four youngest; over the rounds every such
    // pair wakes together
    for (int round = 0; round < 4; round++) begin
      tb_request holders[4];
      tb_request parked[8];
      for (int k = 0; k < 4; k++) holders[k] = send_to(near, spare_line(slice, bank), OP_READ_SHARED, 20 + k, 1);
      foreach (holders[k]) wait_answered(holders[k]);
      for (int e = 0; e < 8; e++) begin
        parked[e] = send_to(near, holders[(e < 4) ? e : (e + 4 - round) % 4].line, OP_READ_SHARED, 8 + e);
      end
      wait_cycles(40);
      foreach (holders[k]) begin
        release_grant(holders[k]);
        wait_cycles(30);
      end
      foreach (parked[e]) wait_answered(parked[e]);
      drain();
    end

    // Every way of a set has an open grant: a miss parks until one completes
    for (int k = 0; k < 8; k++) owners.push_back(send_to(near, set_line(slice, bank, 234), OP_READ_SHARED, k, 1));
    foreach (owners[k]) wait_answered(owners[k]);
    miss = send_to(near, set_line(slice, bank, 234), OP_READ_SHARED, 8);
    wait_cycles(40);
    if (miss.response_cycle != 0) fail($sformatf("slice %0d: miss answered while every way has an open grant", slice));
    release_grant(owners[3]);
    wait_answered(miss, 100);
    release_grants();
    drain();
  endtask

  // ---------------------------------------------------------------- output queues of one slice
  // The row channel's snoop credits come back in short bursts, so the slice's
  // snoop queue stays full and wraps
  task automatic snoop_sweep(int slice);
    int        near;
    int        channel;
    bit [39:0] lines[$];
    near    = int'(half_port(slice));
    channel = snoop_channel(slice);
    for (int k = 0; k < 40; k++) begin
      lines.push_back(spare_line(slice, 1'(k % 2)));
      void'(send_to(near, lines[k], OP_READ_SHARED, k % 12));
    end
    drain();
    foreach (lines[k]) void'(send_to(near, lines[k], OP_READ_UNIQUE, 12 + k % 12));
    for (int t = 0; t < 40 && (plan[near].size() > 0 || open_requests.size() > 0); t++) begin
      rx_hold[near][channel] = 1'b1;
      wait_cycles(16);
      rx_hold[near][channel] = 1'b0;
      wait_cycles(3);
    end
    rx_hold[near][channel] = 1'b0;
    drain();
  endtask

  // ---------------------------------------------------------------- egress arbitration
  // Every slice of a half holds data-array commands behind a stopped port;
  // once credits return, each row channel alternates between its two slices
  task automatic arbiter_sweep();
    for (int p = 0; p < 2; p++) begin
      int slices[$];
      for (int s = 0; s < 8; s++) if (half_port(s) == 1'(p)) slices.push_back(s);
      for (int r = 0; r < 2; r++) rx_hold[p][DAC + r] = 1'b1;
      for (int n = 0; n < 12; n++) begin
        foreach (slices[i]) void'(send_to(p, spare_line(slices[i], 1'(n % 2)), OP_READ_SHARED, below(24)));
      end
      wait_cycles(150);
      for (int r = 0; r < 2; r++) arbiter_order[r].delete();
      arbiter_port = p;
      for (int r = 0; r < 2; r++) rx_hold[p][DAC + r] = 1'b0;
      wait_cycles(40);
      arbiter_port = -1;
      for (int r = 0; r < 2; r++) begin
        if (arbiter_order[r].size() < 8) begin
          fail($sformatf("%s: %0d data-array commands after the credits returned", channel_name(p, DAC + r),
                         arbiter_order[r].size()));
          continue;
        end
        for (int i = 1; i < 8; i++) begin
          if (arbiter_order[r][i] == arbiter_order[r][i - 1]) begin
            fail($sformatf("%s: data-array commands %0d and %0d both come from slice %0d", channel_name(p, DAC + r),
                           i - 1, i, arbiter_order[r][i]));
            break;
          end
        end
      end
      drain();
    end
  endtask

  // ---------------------------------------------------------------- SRAM addresses
  // Full sets whose numbers differ in one bit from set 0, read back by another pair
  task automatic alias_sweep();
    int        sets[9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    bit [39:0] lines[$];
    int        pairs[$];
    foreach (sets[i]) begin
      for (int way = 0; way < 8; way++) begin
        for (int s = 0; s < 8; s++) begin
          for (int b = 0; b < 2; b++) begin
            bit [39:0] line = set_line(s, 1'(b), sets[i]);
            lines.push_back(line);
            pairs.push_back((8 * i + way) % 24);
            void'(send_to(b, line, OP_READ_SHARED, pairs[pairs.size() - 1]));
          end
        end
      end
    end
    drain();
    foreach (lines[k]) void'(send_to(int'(lines[k][0]), lines[k], OP_READ_SHARED, (pairs[k] + 12) % 24));
    drain();
  endtask

  // ---------------------------------------------------------------- owner's own read
  // ReadShared from the pair that owns the line in U: GrantUnique with the
  // line's data and no change to the entry, so a read by another pair is then
  // forwarded from the owner
  task automatic owner_read(int slice, bit [39:0] line, int owner);
    int        near;
    tb_request read;
    tb_request other;
    near = int'(half_port(slice));
    read = send_to(near, line, OP_READ_SHARED, owner);
    wait_answered(read);
    if (read.response[55:53] != 3'(RSP_UNIQUE) || read.response[79:56] != '0) begin
      fail($sformatf("slice %0d: ReadShared of the owner got %s", slice, response_text(read.response)));
    end
    drain();
    other = send_to(near, line, OP_READ_SHARED, absent_pair(slice, line, owner + 1));
    wait_answered(other);
    if (other.response[55:53] != 3'(RSP_SHARED_FWD) || other.response[79:56] != 24'(1) << owner) begin
      fail($sformatf("slice %0d: ReadShared after the owner's own read got %s", slice,
                     response_text(other.response)));
    end
    drain();
  endtask

  // ---------------------------------------------------------------- spill one lookup ahead
  // Runs after victim_sweep, with the victim buffer full of lines of one bank.
  // Set 236 of the other bank fills with owned lines. A miss there spills the
  // oldest entry, and a read of the spilled line follows from the same port in
  // the next cycle, so the slice issues it one cycle behind the spill. The
  // read must park until the back-invalidation closes. Ages tie within an
  // epoch, so each miss evicts the way that the one before it took, and the
  // misses are ReadUnique to leave owned lines in the victim buffer.
  task automatic spill_ahead_sweep(int slice);
    int        near;
    bit        bank;
    bit [39:0] lines[$];
    tb_request owners[$];
    bit        found;
    bit [39:0] target;
    int        owner;
    near = int'(half_port(slice));
    if (scoreboard[slice].model.victims.size() != 12) begin
      fail($sformatf("slice %0d: victim buffer holds %0d entries, not 12", slice,
                     scoreboard[slice].model.victims.size()));
      return;
    end
    bank = !scoreboard[slice].model.victims[0].line[0];
    for (int k = 0; k < 8; k++) begin
      lines.push_back(set_line(slice, bank, 236));
      owners.push_back(send_to(near, lines[k], OP_READ_UNIQUE, k));
    end
    foreach (owners[k]) wait_answered(owners[k]);
    drain();
    owner_read(slice, lines[0], 0);

    for (int round = 0; round < 3; round++) begin
      tb_request miss;
      tb_request read;
      int        snoops;
      target = scoreboard[slice].model.victims[0].line;
      if (target[0] == bank) begin
        fail($sformatf("slice %0d: oldest victim-buffer entry on bank %0d", slice, bank));
        break;
      end
      snoops = count_snoop[SNP_BACK_INV];
      hold_inv_acks = 1'b1;
      miss = send_to(near, set_line(slice, bank, 236), OP_READ_UNIQUE, 8 + round);
      read = send_to(near, target, OP_READ_SHARED, absent_pair(slice, target, 12 + round));
      wait_answered(miss);
      wait_back_invalidations(snoops, 1);
      wait_cycles(40);
      if (read.accept_cycle != miss.accept_cycle + 1) begin
        fail($sformatf("slice %0d: read of the spilled line accepted in cycle %0d, the miss in %0d", slice,
                       read.accept_cycle, miss.accept_cycle));
      end
      if (read.response_cycle != 0) begin
        fail($sformatf("slice %0d: read issued one cycle behind the spill of its line answered before the InvAcks",
                       slice));
      end
      hold_inv_acks = 1'b0;
      wait_answered(read);
      drain();
    end

    // An owned line in the victim buffer
    found = 0;
    foreach (scoreboard[slice].model.victims[i]) begin
      if (found || scoreboard[slice].model.victims[i].state != 2'(STATE_U)) continue;
      target = scoreboard[slice].model.victims[i].line;
      owner  = lowest_one(scoreboard[slice].model.victims[i].presence);
      found  = !busy.exists(pair_key(owner, target));
    end
    if (found) owner_read(slice, target, owner);
    else fail($sformatf("slice %0d: no owned line in the victim buffer", slice));
  endtask

  // ---------------------------------------------------------------- parity
  // One edge of upset in the stored entry of a way, while the cluster is idle.
  // Tag, state, cached flag and presence select the word.
  task automatic upset_entry(bit [7:0] set, int way, sf_ref_entry_t entry, int position);
    int         half;
    bit [127:0] known;
    half  = 64 * (way % 2);
    known = 128'(64'h03FF_FFFF_FFFF_FFFF) << half;
    @(negedge clk);
    fakeram_256x128_upset::address  = set;
    fakeram_256x128_upset::mask     = known;
    fakeram_256x128_upset::value    = (128'(entry) << half) & known;
    fakeram_256x128_upset::position = half + position;
    fakeram_256x128_upset::armed    = 1'b1;
    @(negedge clk);
    fakeram_256x128_upset::armed    = 1'b0;
  endtask

  // Set 255 of every slice, which no traffic of the run uses, fills. In each
  // round, an upset in the same way of every slice makes that way read as
  // free, so a read of its line fills the way, and each slice's parity
  // counter counts one. In a last round, a second upset of the parity bit
  // hides one of the cached flag, so a read by a new pair finds a tracked line
  // without data and fills it, with no count.
  task automatic parity_sweep();
    // Presence, cached, state, age, presence, parity, tag and age bits
    int        flips[8] = '{50, 33, 31, 59, 40, 63, 12, 61};
    tb_request requests[$];
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        requests.push_back(send_to(int'(half_port(s)), set_line(s, 1'(s), 255), OP_READ_SHARED, k));
      end
    end
    foreach (requests[i]) wait_answered(requests[i]);
    drain();

    for (int round = 0; round <= 8; round++) begin
      requests.delete();
      for (int s = 0; s < 8; s++) begin
        bit            bank;
        int            way;
        int            pair;
        sf_ref_entry_t entry;
        bit [39:0]     target;
        bank   = 1'(s);
        way    = (round < 8) ? round : s;
        entry  = scoreboard[s].model.tags[bank][255][way];
        target = line_from(entry.tag, 8'd255, bank);
        if (round < 8) begin
          upset_entry(8'd255, way, entry, flips[way]);
          scoreboard[s].model.tags[bank][255][way] = '0;
          parity_upsets[s]++;
        end else begin
          upset_entry(8'd255, way, entry, 33);
          entry.cached = 1'b0;
          upset_entry(8'd255, way, entry, 63);
          scoreboard[s].model.tags[bank][255][way].cached = 1'b0;
        end
        pair = 8 + round;
        while (entry.presence[pair] || busy.exists(pair_key(pair, target))) pair++;
        requests.push_back(send_to(int'(half_port(s)), target, OP_READ_SHARED, pair));
      end
      foreach (requests[i]) begin
        wait_answered(requests[i]);
        if (requests[i].response[55:53] != 3'(RSP_SHARED) || requests[i].response[79:56] != '0) begin
          fail($sformatf("slice %0d: read of the line in an upset way got %s", requests[i].slice,
                         response_text(requests[i].response)));
        end
      end
      drain();
    end
  endtask

  // ==========================================================================
  // Port statistics of a measured window
  // ==========================================================================

  function automatic void clear_window();
    window_accepts = 0;
    for (int q = 0; q < 4; q++) window_quarters[q] = 0;
    for (int p = 0; p < 2; p++) begin
      window_ack_stalled[p] = 0;
      window_requests[p]    = 0;
      window_no_request[p]  = 0;
      for (int r = 0; r < 2; r++) begin
        window_acks[p][r]   = 0;
        window_no_ack[p][r] = 0;
      end
      window_starved[p]     = 0;
      window_commands[p]    = 0;
      window_reads[p]       = 0;
      window_responses[p]   = 0;
      window_latency[p]     = 0;
      window_latency_max[p] = 0;
      window_rsp_idle[p]    = 0;
      for (int k = 0; k < 3; k++) begin
        window_hold[p][k]     = 0;
        window_hold_max[p][k] = 0;
        window_hold_min[p][k] = -1;
        window_returns[p][k]  = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        window_flits[p][c]     = 0;
        window_no_credit[p][c] = 0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      window_slice[s]   = 0;
      window_sent[s]    = 0;
      window_opcodes[s] = 0;
    end
  endfunction

  function automatic void hold_time(int port, int kind, longint cycles);
    if (cycle < window_start || cycle >= window_end) return;
    window_hold[port][kind] += cycles;
    window_returns[port][kind]++;
    if (cycles > window_hold_max[port][kind]) window_hold_max[port][kind] = int'(cycles);
    if (window_hold_min[port][kind] < 0 || cycles < window_hold_min[port][kind]) begin
      window_hold_min[port][kind] = int'(cycles);
    end
  endfunction

  // Flits and credit-less cycles per 1,000 cycles of the window
  function automatic void port_report(string label);
    longint length = window_end - window_start;
    for (int p = 0; p < 2; p++) begin
      string text;
      text = $sformatf("%s: port %0d per kcycle: req %0d (%0d without credit), ack0 %0d (%0d), ack1 %0d (%0d)",
                       label, p, window_requests[p] * 1000 / length, window_no_request[p] * 1000 / length,
                       window_acks[p][0] * 1000 / length, window_no_ack[p][0] * 1000 / length,
                       window_acks[p][1] * 1000 / length, window_no_ack[p][1] * 1000 / length);
      for (int c = 0; c < CHANNELS; c++) begin
        text = {text, $sformatf(", %s %0d (%0d)", channel_name(p, c), window_flits[p][c] * 1000 / length,
                                window_no_credit[p][c] * 1000 / length)};
      end
      note(text);
      note($sformatf("%s: port %0d response latency %0d on average, at most %0d; no response in %0d per 1,000 cycles with %0d or more requests open",
                     label, p, int'(window_latency[p] / ((window_responses[p] > 0) ? window_responses[p] : 1)),
                     window_latency_max[p], window_rsp_idle[p] * 1000 / length, REQ_DEPTH + SLICE_INPUT));
      for (int k = 0; k < 3; k++) begin
        string kinds[3] = '{"request", "ack0", "ack1"};
        int    count    = (window_returns[p][k] > 0) ? window_returns[p][k] : 1;
        note($sformatf("%s: port %0d %s entries held %0d.%02d cycles on average from flit to credit, %0d to %0d",
                       label, p, kinds[k], int'(window_hold[p][k] / count),
                       int'((window_hold[p][k] * 100 / count) % 100), window_hold_min[p][k], window_hold_max[p][k]));
      end
    end
    note($sformatf("%s: an ack due and not sent in %0d (north row) and %0d (south row) per 1,000 cycles", label,
                   window_ack_stalled[0] * 1000 / length, window_ack_stalled[1] * 1000 / length));
    note($sformatf("%s: accepts per kcycle in each quarter of the window %0d %0d %0d %0d", label,
                   window_quarters[0] * 4000 / length, window_quarters[1] * 4000 / length,
                   window_quarters[2] * 4000 / length, window_quarters[3] * 4000 / length));
  endfunction

  // ==========================================================================
  // End-of-run audits
  // ==========================================================================

  // Credits on both sides of each port: the mesh side counts what the cluster
  // returned, and withheld credits show how many flits the cluster may send.
  task automatic credit_audit(bit probes = 1);
    for (int p = 0; p < 2; p++) begin
      if (req_credits[p] + req_arrive[p].size() != REQ_DEPTH) begin
        fail($sformatf("port %0d holds %0d request credits at rest, not %0d", p,
                       req_credits[p] + req_arrive[p].size(), REQ_DEPTH));
      end
      for (int r = 0; r < 2; r++) begin
        if (ack_credits_held(p, r) != link_acks[p][r]) begin
          fail($sformatf("%s: mesh stop holds %0d credits at rest, not the %0d returned at link-up", ack_name(p, r),
                         ack_credits_held(p, r), link_acks[p][r]));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (rx_credits[p][c] != rx_depth || rx_owed[p][c] != 0 || rx_free[p][c].size() != 0) begin
          fail($sformatf("%s: cluster holds %0d credits at rest, not %0d (%0d owed, %0d buffered)",
                         channel_name(p, c), rx_credits[p][c], rx_depth, rx_owed[p][c], rx_free[p][c].size()));
        end
      end
    end
    if (!probes) return;
    for (int c = 0; c < CHANNELS; c++) probe(c);
  endtask

  // Withhold one channel's credits on both ports, send four flits' worth of
  // work more than the mesh stop's depth toward each, and expect exactly that
  // depth on each. Snoops and data-array commands go to the slices of the
  // channel's row in the half that the port serves.
  task automatic probe(int channel);
    int        start_count[2];
    int        pair_a;
    int        pair_b;
    bit [39:0] lines[2][$];
    pair_a = below(24);
    pair_b = (pair_a + 1 + below(23)) % 24;
    for (int p = 0; p < 2; p++) begin
      rx_hold[p][channel] = 1'b1;
      start_count[p] = rx_count[p][channel];
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < rx_depth + 4; k++) begin
        tb_request request;
        bit [39:0] line;
        int        source;
        if (channel == RSP) begin
          line    = fresh_line(p, 0);
          request = make_request(p, line, OP_READ_SHARED, pair_a);
          plan[p].push_back(request);
        end else begin
          int slice;
          do begin
            source = below(2);
            line   = fresh_line(source, 0);
            slice  = int'(slice_of_line(line));
          end while (half_port(slice) != 1'(p) || port_banks[source].size() == 0 ||
                     (channel < DAC ? snoop_channel(slice) : command_channel(slice)) != channel);
          lines[p].push_back(line);
          request = make_request(source, line, OP_READ_SHARED, pair_a);
          plan[source].push_back(request);
        end
      end
    end
    if (channel != RSP && channel < DAC) begin
      // Snoops need a sharer: pair_a first reads every line, pair_b then takes
      // it unique. A read that lands in a full set spills and snoops on the
      // channel, so its credits are returned before they are withheld again.
      for (int p = 0; p < 2; p++) rx_hold[p][channel] = 1'b0;
      drain();
      for (int p = 0; p < 2; p++) rx_hold[p][channel] = 1'b1;
      for (int p = 0; p < 2; p++) start_count[p] = rx_count[p][channel];
      for (int p = 0; p < 2; p++) begin
        foreach (lines[p][k]) begin
          int source = line_home[lines[p][k]];
          plan[source].push_back(make_request(source, lines[p][k], OP_READ_UNIQUE, pair_b));
        end
      end
    end
    wait_cycles(150);
    for (int p = 0; p < 2; p++) begin
      int count = rx_count[p][channel] - start_count[p];
      if (count != rx_depth) begin
        fail($sformatf("%s sent %0d flits with its credits withheld, not %0d", channel_name(p, channel), count,
                       rx_depth));
      end
      rx_hold[p][channel] = 1'b0;
    end
    drain();
  endtask

  task automatic counter_audit();
    for (int s = 0; s < 8; s++) begin
      bit [31:0] base;
      base = 32'h100 + 32'(16 * s);
      ahb_expect(base + 0, 32'(scoreboard[s].model.lookups - base_lookups[s]),
                 $sformatf("COUNT slice %0d lookups", s));
      ahb_expect(base + 4, 32'(scoreboard[s].model.allocations - base_allocations[s]),
                 $sformatf("COUNT slice %0d misses", s));
      ahb_expect(base + 8, 32'(scoreboard[s].model.spills - base_spills[s]),
                 $sformatf("COUNT slice %0d back-invalidations", s));
      ahb_expect(base + 12, 32'(parity_upsets[s] - base_parity[s]), $sformatf("COUNT slice %0d parity errors", s));
    end
    flag_audit();
  endtask

  // No ack of the bench's pairs is on the wrong row's channel, so ALARMS
  // must not flag one
  task automatic flag_audit();
    bit [31:0] flags;
    ahb_read(32'h00C, flags);
    if (flags[2:1] != 2'b00) begin
      fail($sformatf("ALARMS reads %08h, flagging an ack on the wrong row's channel where none was sent", flags));
    end
  endtask

  task automatic clear_counters();
    ahb_write(32'h018, 32'h1);
    for (int s = 0; s < 8; s++) begin
      base_lookups[s]     = scoreboard[s].model.lookups;
      base_allocations[s] = scoreboard[s].model.allocations;
      base_spills[s]      = scoreboard[s].model.spills;
      base_parity[s]      = parity_upsets[s];
    end
  endtask

  task automatic finish_run();
    for (int s = 0; s < 8; s++) scoreboard[s].audit();
    $display("summary: test %s seed %0d cycles %0d resets %0d", test_name, seed, cycle, resets);
    $display("summary: requests %0d + %0d, responses by kind %0d %0d %0d %0d %0d %0d %0d %0d",
             accepted[0], accepted[1], count_kind[0], count_kind[1], count_kind[2],
             count_kind[3], count_kind[4], count_kind[5], count_kind[6], count_kind[7]);
    $display("summary: snoops %0d %0d %0d %0d, Replace %0d, WriteMem %0d, InvAckDirty %0d, CompAck delay max %0d",
             count_snoop[0], count_snoop[1], count_snoop[2], count_snoop[3], count_replace,
             count_write_mem, count_inv_dirty, compack_delay_max);
    begin
      int pairs;
      int doubts;
      int narrowed;
      pairs    = 0;
      doubts   = 0;
      narrowed = 0;
      for (int s = 0; s < 8; s++) begin
        pairs    += scoreboard[s].race_pairs;
        doubts   += scoreboard[s].doubts;
        narrowed += scoreboard[s].narrowed;
      end
      $display("summary: race pairs tried in both orders %0d, lookups with several outcomes %0d, narrowed windows %0d",
               pairs, doubts, narrowed);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  // Two requests a cycle, one by each port, in the plan's opcode mix over
  // uniformly hashed fresh lines and the lines that the pairs hold, with every
  // CompAck due 1 to 8 cycles after its grant and the mesh stop at its
  // shortest loop. Port 0 sends to the even slices and port 1 to the odd
  // ones, half of them near and half far for each port, so every ingress,
  // crossing and egress path carries what fully hashed lines give it. One
  // port to a slice keeps its lookup order visible at the ports, which the
  // checker needs once sets fill and ages and victim-buffer order decide.
  // The figure is read over the second half of the run, once most
  // allocations spill from full victim buffers.
  task automatic run_workload();
    longint ready;
    int     rate;
    int     duration;
    int     length;
    int     total;
    int     share[5];
    int     target[5] = '{50, 20, 10, 10, 10};
    if (!$value$plusargs("workload_cycles=%d", duration)) duration = 40000;
    length   = duration / 2;
    watchdog = cycle + duration + 6000;
    set_ack_window(64);
    start_cluster();
    set_bias(1'b1);
    default_traffic();
    for (int s = 0; s < 8; s++) begin
      owner[s][0] = s % 2;
      owner[s][1] = s % 2;
    end
    layout_ports();
    rx_delay = 0;
    ready        = cycle;
    clear_window();
    window_end   = ready + duration;
    window_start = window_end - length;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_until_cycle(window_end);
    drain();
    rate = int'((longint'(window_accepts) * 1000) / length);
    $display("FIGURE accepts_per_kcycle %0d", rate);
    port_report($sformatf("workload, mesh-stop depth %0d", rx_depth));
    note($sformatf("workload: ack flits per 1,000 cycles %s %0d, %s %0d, %s %0d, %s %0d",
                   ack_name(0, 0), window_acks[0][0] * 1000 / length, ack_name(0, 1), window_acks[0][1] * 1000 / length,
                   ack_name(1, 0), window_acks[1][0] * 1000 / length, ack_name(1, 1), window_acks[1][1] * 1000 / length));

    // The mix that was presented
    total = 0;
    for (int k = 0; k < 5; k++) total += window_opcodes[k];
    for (int k = 0; k < 5; k++) share[k] = (total > 0) ? window_opcodes[k] * 1000 / total : 0;
    note($sformatf("workload: %0d accepts in %0d cycles; per mille ReadShared %0d, ReadUnique %0d, CleanUnique %0d, Evict %0d, WriteBack %0d",
                   window_accepts, length, share[0], share[1], share[2], share[3], share[4]));
    note($sformatf("workload: no request to offer in %0d and %0d cycles with credit; CompAck delay max %0d, %0d of %0d CompAcks later than 8 cycles for want of ack credit",
                   window_starved[0], window_starved[1], compack_delay_max, compack_late, compack_sent));
    for (int k = 0; k < 5; k++) begin
      if (share[k] < 10 * target[k] - 20 || share[k] > 10 * target[k] + 20) begin
        fail($sformatf("workload: opcode %0d made %0d per mille of the requests, not %0d", k, share[k],
                       10 * target[k]));
      end
    end
    if (window_starved[0] + window_starved[1] > length / 1000) begin
      fail($sformatf("workload: no request to offer in %0d and %0d cycles with credit", window_starved[0],
                     window_starved[1]));
    end
    if (rate < 2000) fail($sformatf("workload: %0d accepts per 1,000 cycles, below 2000", rate));

    // The probes need sets with room, which the workload has filled
    credit_audit(0);
    counter_audit();
  endtask

  // ---------------------------------------------------------------- far
  task automatic run_far();
    int west[4] = '{0, 1, 4, 5};
    int east[4] = '{2, 3, 6, 7};
    int lowest;
    watchdog = 24000;
    start_cluster();
    default_traffic();
    for (int s = 0; s < 8; s++) begin
      owner[s][0] = half_port(s) ? 0 : 1;
      owner[s][1] = half_port(s) ? 0 : 1;
    end
    // Fresh reads on alternate banks, so that the slice could take one a cycle
    // and the crossing path sets the rate
    reads_only = 1'b1;
    alternate  = 1'b1;
    lowest = 1000000;
    for (int phase = 0; phase < 4; phase++) begin
      int rate[2];
      far_target[0] = east[phase];
      far_target[1] = west[phase];
      layout_ports();
      for (int s = 0; s < 8; s++) begin
        window_slice[s] = 0;
        window_sent[s]  = 0;
      end
      window_start = cycle + 60;
      window_end   = cycle + 360;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      wait_until_cycle(window_end);
      generate_on[0] = 1'b0;
      generate_on[1] = 1'b0;
      rate[0] = window_slice[east[phase]] * 1000 / 300;
      rate[1] = window_slice[west[phase]] * 1000 / 300;
      note($sformatf("far: slice %0d from port 0 at %0d (%0d sent), slice %0d from port 1 at %0d (%0d sent) per kcycle",
                     east[phase], rate[0], window_sent[east[phase]] * 1000 / 300, west[phase], rate[1],
                     window_sent[west[phase]] * 1000 / 300));
      for (int k = 0; k < 2; k++) begin
        if (rate[k] < lowest) lowest = rate[k];
        if (rate[k] < 500) begin
          fail($sformatf("slice %0d answers %0d per kcycle to the far port, below 500",
                         (k == 0) ? east[phase] : west[phase], rate[k]));
        end
      end
      drain();
    end
    $display("FIGURE far_min_slice_per_kcycle %0d", lowest);
    far_target[0] = -1;
    far_target[1] = -1;
    layout_ports();
    credit_audit();
    counter_audit();

    // SRAM addresses, from the power-up state
    apply_reset(RESET_MIN, 0, 0);
    wait_ready();
    default_traffic();
    alias_sweep();
    credit_audit(0);
    counter_audit();
  endtask

  // ---------------------------------------------------------------- far slice fed by one port
  // One port keeps three ReadShared requests for new lines of one slice of
  // the other half queued, on either bank at random, so that every lookup
  // allocates a way. The mesh stop returns each credit after its shortest
  // loop, every pair answers a snoop at once, and each CompAck leaves by the
  // requesting port in the cycle after its grant arrives (+acks_by_half
  // sends it by the port of the slice's half instead). Each slice of the
  // list is measured in turn on a fresh slice, 6,000 cycles after the first
  // 3,000.
  task automatic run_far_port();
    int slices[4] = '{0, 2, 5, 7};
    int warmup    = 3000;
    int length    = 6000;
    int delay     = compack_delay;
    watchdog = cycle + 4 * (warmup + length + 800) + 2000;
    start_cluster();
    default_traffic();
    rx_delay      = 0;
    tx_delay      = 0;
    inv_delay_max = 1;
    compack_delay = 1;
    compack_route = $test$plusargs("acks_by_half") ? ROUTE_HALF : ROUTE_SENDER;
    foreach (slices[k]) begin
      int slice;
      int port;
      int rate;
      slice = slices[k];
      port  = half_port(slice) ? 0 : 1;
      owner[slice][0]  = port;
      owner[slice][1]  = port;
      far_target[port] = slice;
      layout_ports();
      clear_window();
      compack_delay_max = 0;
      window_start = cycle + warmup;
      window_end   = window_start + length;
      while (cycle < window_end) begin
        while (plan[port].size() < 3) begin
          plan[port].push_back(make_request(port, fresh_line(port, 0), OP_READ_SHARED, below(24)));
        end
        @(stepped);
      end
      rate = window_slice[slice] * 1000 / length;
      $display("far_port: slice %0d from port %0d, %0d,%03d cycles after %0d,%03d: %0d responses per 1,000 cycles",
               slice, port, length / 1000, length % 1000, warmup / 1000, warmup % 1000, rate);
      note($sformatf("far_port: slice %0d: %0d requests sent in the window, CompAck delay at most %0d, %0d back-invalidations so far",
                     slice, window_sent[slice], compack_delay_max, count_snoop[SNP_BACK_INV]));
      if (rate < 500) fail($sformatf("slice %0d answers %0d per 1,000 cycles to the far port, below 500", slice, rate));
      plan[port].delete();
      drain();
      far_target[port] = -1;
      owner[slice][0]  = BOTH;
      owner[slice][1]  = BOTH;
    end
    compack_route = ROUTE_ANY;
    compack_delay = delay;
    layout_ports();
    credit_audit(0);
    counter_audit();
  endtask

  // ---------------------------------------------------------------- hits
  // One ReadShared hit a cycle by each port on uniformly hashed lines must
  // reach 2000 accepts per 1,000 cycles over 20,000 cycles. The same with
  // every line in the west half, over 2,000 cycles, is recorded with its
  // figure and has no bound.
  task automatic run_hits();
    watchdog = 30000;
    set_ack_window(64);
    start_cluster();
    rx_delay = 0;
    dac_load(1'b0);
    dac_load(1'b1);
    credit_audit();
    counter_audit();
  endtask

  // ---------------------------------------------------------------- ack path
  // Every slice in turn has its acks held up by a stopped data-array channel,
  // by each port, while acks for slices of the other half and of both rows go
  // by the same port. Then acks on the other row's channel.
  task automatic run_acks();
    int column;
    watchdog = cycle + 30000;
    start_cluster();
    set_bias(1'b1);
    default_traffic();
    record_acks = 1'b1;
    for (int slice = 0; slice < 8; slice++) begin
      for (int port = 0; port < 2; port++) ack_sweep(slice, port);
    end
    for (int port = 0; port < 2; port++) begin
      for (int row = 0; row < 2; row++) wrong_row_compack(port, row);
    end
    column = 2 + below(2);
    wrong_row_answers(column, 1'b0);
    wrong_row_answers(column ^ 1, 1'b1);
    credit_audit();
    counter_audit();
  endtask

  // While the slice's data-array channel has no credit, its commits
  // cannot issue, so its InvAckDirty answers fill its commit queue (4) and
  // its ack input for the port (8), and one more is taken on its way between
  // the two, after which it takes no more. Of fifteen answers sent by the
  // port on the slice's row channel, two therefore wait in the ingress, in
  // that slice's queue, and a slice that returns a credit for an entry that
  // it has not freed loses two of them. Six CompAcks of grants on slices of
  // the other half follow by the same port, four of them in the north row and
  // two in the south row, so that some share the held slice's channel. Each
  // has a request parked on its grant. With the data-array channel still
  // stopped, every CompAck must reach the port within 60 cycles, each parked
  // request must be answered within 40 cycles of its CompAck, and both ack
  // channels of the port must hold all their credits again 60 cycles after
  // the CompAcks were due. A single ack queue for the row, or one of a single
  // entry per slice, fails all three: the waiting answer at the buffer head
  // stops every ack behind it until the data-array channel runs again, 150
  // cycles on.
  task automatic ack_sweep(int slice, int port);
    int        west[4] = '{0, 1, 4, 5};
    int        east[4] = '{2, 3, 6, 7};
    int        others[4];
    int        half;
    int        row;
    bit        bank;
    int        snoops;
    int        shared;
    tb_request grants[$];
    tb_request parked[$];
    longint    due;
    bit        pending;
    row  = row_of(slice);
    half = (slice % 4 < 2) ? 0 : 1;
    if (half == 0) others = east;
    else others = west;
    mix_dirty = 100;

    // Each port fills a bank of its own, so that the slice's second sweep
    // starts from a set that the first left alone.
    bank = 1'(port);

    // Hot set and a full victim buffer, every line owned dirty
    for (int k = 0; k < 20; k++) void'(send_to(0, set_line(slice, bank, 240), OP_READ_UNIQUE, k));
    drain();

    // Grants on the other half whose CompAcks wait
    for (int k = 0; k < 6; k++) begin
      grants.push_back(send_to(1, spare_line(others[k % 4], 1'(below(2))), OP_READ_SHARED, k, 1));
    end
    foreach (grants[k]) wait_answered(grants[k]);

    // Fifteen spills, whose InvAckDirty answers the bench holds
    hold_inv_acks = 1'b1;
    snoops = count_snoop[SNP_BACK_INV];
    for (int k = 0; k < 15; k++) void'(send_to(0, set_line(slice, bank, 240), OP_READ_SHARED, 20 + k % 4));
    wait_back_invalidations(snoops, 15);

    // The slice's data-array channel, on the port of its half, stops and
    // fills with its misses. Their requests then hold up port 0, so the
    // parked requests use port 1.
    rx_hold[half][command_channel(slice)] = 1'b1;
    for (int k = 0; k < 40; k++) void'(send_to(0, spare_line(slice, !bank), OP_READ_SHARED, k % 24));
    wait_cycles(100);
    do begin
      pending = 1'b0;
      foreach (ack_queue[i]) if (ack_queue[i].flit[46:45] == 2'(ACK_COMP)) pending = 1'b1;
      if (pending) @(stepped);
    end while (pending);
    wait_cycles(20);
    foreach (grants[k]) parked.push_back(send_to(1, grants[k].line, OP_READ_SHARED, 12 + k));
    wait_cycles(30);
    foreach (parked[k]) begin
      if (parked[k].response_cycle != 0) fail($sformatf("slice %0d: request answered against an open grant",
                                                        parked[k].slice));
    end

    // The answers by the port, then the CompAcks behind them
    inv_ack_port  = port;
    hold_inv_acks = 1'b0;
    do begin
      pending = 1'b0;
      foreach (ack_queue[i]) if (ack_queue[i].flit[46:45] != 2'(ACK_COMP)) pending = 1'b1;
      if (pending) @(stepped);
    end while (pending && cycle < watchdog);
    wait_cycles(10);
    due = cycle + 1;
    foreach (grants[k]) release_grant(grants[k], 1, port);
    wait_until_cycle(due + 60);
    shared = 0;
    foreach (grants[k]) begin
      bit [46:0] key = {2'(ACK_COMP), 5'(grants[k].pair), grants[k].line};
      if (row_of(grants[k].slice) == row) shared++;
      if (!ack_sent_cycle.exists(key) || ack_sent_cycle[key] < due) begin
        fail($sformatf("ack path, %s: CompAck for slice %0d not taken within 60 cycles while slice %0d has no ack credit",
                       ack_name(port, row_of(grants[k].slice)), grants[k].slice, slice));
      end else if (parked[k].response_cycle == 0 || parked[k].response_cycle > ack_sent_cycle[key] + 40) begin
        fail($sformatf("ack path, %s: request parked on slice %0d not answered within 40 cycles of its CompAck at cycle %0d",
                       ack_name(port, row_of(grants[k].slice)), grants[k].slice, ack_sent_cycle[key]));
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (ack_credits_held(port, r) != link_acks[port][r]) begin
        fail($sformatf("ack path, %s: %0d of %0d credits back while slice %0d has no ack credit", ack_name(port, r),
                       ack_credits_held(port, r), link_acks[port][r], slice));
      end
    end
    note($sformatf("ack path: slice %0d held on %s, %0d CompAcks passed it on that channel and %0d on %s",
                   slice, ack_name(port, row), shared, grants.size() - shared, ack_name(port, 1 - row)));
    wait_until_cycle(due + 150);
    rx_hold[half][command_channel(slice)] = 1'b0;
    drain();
    inv_ack_port = -1;
    mix_dirty    = 60;
  endtask

  // ---------------------------------------------------------------- acks on the other row's channel
  // The ingress drops an ack whose hash bit 2 differs from its channel,
  // credits its entry and sets the port's bit in ALARMS. Flipping line bit 38
  // flips bit 2 of the hash alone, so the twin of a line is owned by the slice
  // of the same column in the other row, the one that a steering by channel
  // and column would reach. Each wrong ack below meets an open entry of its
  // twin line, waiting on the same pair, in that slice. Both entries must stay
  // open, with a request parked on each, until the right ack follows on its
  // own channel.
  function automatic bit [39:0] twin_line(bit [39:0] line);
    return line ^ (40'd1 << 38);
  endfunction

  function automatic void queue_wrong_row_ack(bit [39:0] line, int pair, int kind, int port);
    ack_out_t ack;
    ack.flit    = sf_ref_pkg::ack_flit(line, pair, kind);
    ack.due     = cycle + 1;
    ack.origin  = cycle;
    ack.stale   = 1'b1;
    ack.port    = port;
    ack.channel = 1 - row_of(int'(slice_of_line(line)));
    ack_queue.push_back(ack);
  endfunction

  // Verdict 60 cycles after the wrong acks were queued: each was sent, every
  // ack channel has its credits back, no parked request was answered, and
  // ALARMS flags exactly the ports that carried a wrong ack. The flags are
  // then cleared.
  task automatic wrong_row_verdict(string what, int sent[2][2], int expected[2][2], tb_request parked[$]);
    bit [31:0] flags;
    bit [2:0]  flagged;
    wait_cycles(60);
    flagged = '0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        if (stale_sent[p][r] - sent[p][r] != expected[p][r]) begin
          fail($sformatf("%s: %0d of %0d acks sent on %s", what, stale_sent[p][r] - sent[p][r], expected[p][r],
                         ack_name(p, r)));
        end
        if (expected[p][r] > 0) flagged[1 + p] = 1'b1;
        if (ack_credits_held(p, r) != link_acks[p][r]) begin
          fail($sformatf("%s: %s holds %0d of its %0d credits 60 cycles after the dropped acks", what,
                         ack_name(p, r), ack_credits_held(p, r), link_acks[p][r]));
        end
      end
    end
    foreach (parked[k]) begin
      if (parked[k].response_cycle != 0) begin
        fail($sformatf("%s: request of pair %0d on line %010h (slice %0d) answered at cycle %0d, so an ack on the other row's channel closed an entry",
                       what, parked[k].pair, parked[k].line, parked[k].slice, parked[k].response_cycle));
      end
    end
    ahb_read(32'h00C, flags);
    if (flags[2:0] != flagged) begin
      fail($sformatf("%s: ALARMS reads %08h, expected %08h", what, flags, 32'(flagged)));
    end
    ahb_write(32'h00C, 32'h6);
    ahb_expect(32'h00C, 32'h0, $sformatf("ALARMS after clearing bits 2:1 (%s)", what));
  endtask

  // A grant on a slice of the given row and one on its twin, both to one
  // pair, with a request parked on each; the CompAck of the first goes on
  // the other row's channel of the port, then both go right
  task automatic wrong_row_compack(int port, int row);
    int        slice;
    int        pair;
    int        sent[2][2];
    int        expected[2][2];
    bit [39:0] line;
    tb_request grants[$];
    tb_request parked[$];
    string     what;
    slice = 4 * row + below(4);
    line  = spare_line(slice, 1'(below(2)));
    pair  = below(24);
    what  = $sformatf("CompAck for slice %0d on %s", slice, ack_name(port, 1 - row));
    if (int'(slice_of_line(twin_line(line))) != (slice ^ 4)) begin
      fail($sformatf("%s: twin of line %010h is owned by slice %0d", what, line, slice_of_line(twin_line(line))));
    end
    grants.push_back(send_to(port, line, OP_READ_SHARED, pair, 1));
    grants.push_back(send_to(port, twin_line(line), OP_READ_SHARED, pair, 1));
    foreach (grants[k]) wait_answered(grants[k]);
    foreach (grants[k]) parked.push_back(send_to(port, grants[k].line, OP_READ_SHARED, (pair + 1 + below(23)) % 24));
    wait_cycles(30);
    foreach (parked[k]) begin
      if (parked[k].response_cycle != 0) fail($sformatf("%s: request answered against an open grant", what));
    end
    ahb_expect(32'h00C, 32'h0, $sformatf("ALARMS before the %s", what));

    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        sent[p][r]     = stale_sent[p][r];
        expected[p][r] = (p == port && r != row) ? 1 : 0;
      end
    end
    queue_wrong_row_ack(line, pair, ACK_COMP, port);
    wrong_row_verdict(what, sent, expected, parked);

    foreach (grants[k]) release_grant(grants[k], 1, port);
    foreach (parked[k]) wait_answered(parked[k], 60);
    drain();
  endtask

  // A full victim buffer in a north slice of the east half and in the south
  // slice below it, filled in step with twin lines, then one spill in each
  // whose answer the bench holds. The answer of the north slice's spill goes
  // first on ms0_ack1 and that of the south slice's on ms1_ack0. Clean lines
  // give InvAck, dirty lines InvAckDirty, which must also commit no WriteMem.
  task automatic wrong_row_answers(int column, bit dirty);
    int        slices[2];
    int        near;
    bit        bank;
    int        opcode;
    int        snoops;
    int        writes;
    int        sent[2][2];
    int        expected[2][2];
    bit [39:0] lines[2];
    int        pairs[2];
    int        kinds[2];
    bit        found[2];
    bit [39:0] line;
    tb_request parked[$];
    string     what;
    slices[0] = column;
    slices[1] = column + 4;
    near      = int'(half_port(column));
    bank      = 1'(below(2));
    opcode    = dirty ? OP_READ_UNIQUE : OP_READ_SHARED;
    mix_dirty = dirty ? 100 : 0;
    what      = $sformatf("%s of slices %0d and %0d on the other row's channel", dirty ? "InvAckDirty" : "InvAck",
                          slices[0], slices[1]);

    // Twin hot sets and victim buffers. Ages and victim choices must match in
    // the two slices: the banks first count the same lookups, so that their
    // epochs turn together, and from the eighth line on each pair of twins
    // completes before the next, so that no grant is open when a way must be
    // replaced.
    begin
      int lag;
      int behind;
      lag    = scoreboard[slices[0]].model.bank_lookups[bank] - scoreboard[slices[1]].model.bank_lookups[bank];
      behind = (lag > 0) ? 1 : 0;
      if (lag < 0) lag = -lag;
      for (int k = 0; k < lag; k++) void'(send_to(near, spare_line(slices[behind], bank), OP_READ_SHARED, k % 24));
      drain();
    end
    for (int k = 0; k < 20; k++) begin
      line = set_line(slices[0], bank, 240);
      void'(send_to(near, line, opcode, k));
      void'(send_to(near, twin_line(line), opcode, k));
      if (k >= 7) drain(3000, 4);
    end
    drain();

    // One spill in each, answers held
    hold_inv_acks = 1'b1;
    snoops = count_snoop[SNP_BACK_INV];
    line   = set_line(slices[0], bank, 240);
    void'(send_to(near, line, OP_READ_SHARED, 20));
    void'(send_to(near, twin_line(line), OP_READ_SHARED, 20));
    wait_back_invalidations(snoops, 2);
    wait_cycles(10);
    for (int k = 0; k < 2; k++) begin
      found[k] = 1'b0;
      foreach (ack_queue[i]) begin
        if (ack_queue[i].stale || ack_queue[i].flit[46:45] == 2'(ACK_COMP)) continue;
        if (int'(slice_of_line(ack_queue[i].flit[39:0])) != slices[k] || found[k]) continue;
        lines[k] = ack_queue[i].flit[39:0];
        pairs[k] = int'(ack_queue[i].flit[44:40]);
        kinds[k] = int'(ack_queue[i].flit[46:45]);
        found[k] = 1'b1;
      end
    end
    if (!found[0] || !found[1]) begin
      fail($sformatf("%s: no held answer of a spill in slice %0d", what, found[0] ? slices[1] : slices[0]));
      hold_inv_acks = 1'b0;
      drain();
      mix_dirty = 60;
      return;
    end
    if (lines[1] != twin_line(lines[0]) || pairs[1] != pairs[0]) begin
      fail($sformatf("%s: the spilled lines %010h and %010h are not twins, so neither wrong ack meets an entry",
                     what, lines[0], lines[1]));
    end
    if (kinds[0] != (dirty ? ACK_INV_DIRTY : ACK_INV) || kinds[1] != kinds[0]) begin
      fail($sformatf("%s: the held answers are of kinds %0d and %0d", what, kinds[0], kinds[1]));
    end
    for (int k = 0; k < 2; k++) parked.push_back(send_to(near, lines[k], OP_READ_SHARED, 21));
    wait_cycles(30);
    foreach (parked[k]) begin
      if (parked[k].response_cycle != 0) fail($sformatf("%s: request answered against a back-invalidation", what));
    end
    ahb_expect(32'h00C, 32'h0, $sformatf("ALARMS before the %s", what));

    // Wrong copies first, one by each port, then the held answers
    writes = count_write_mem;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 2; r++) begin
        sent[p][r]     = stale_sent[p][r];
        expected[p][r] = (r != p) ? 1 : 0;
      end
    end
    for (int k = 0; k < 2; k++) queue_wrong_row_ack(lines[k], pairs[k], kinds[k], k);
    wrong_row_verdict(what, sent, expected, parked);
    if (count_write_mem != writes) begin
      fail($sformatf("%s: %0d WriteMem commands after the answers on the other row's channel", what,
                     count_write_mem - writes));
    end
    hold_inv_acks = 1'b0;
    foreach (parked[k]) wait_answered(parked[k], 100);
    drain();
    if (dirty && count_write_mem - writes < 2) begin
      fail($sformatf("%s: %0d WriteMem commands after the right answers, not 2 or more", what,
                     count_write_mem - writes));
    end
    mix_dirty = 60;
  endtask

  // ---------------------------------------------------------------- overtaking
  // One slice on each port is held until its request credits for that port
  // run out, once from the near half and once from the far half. By default
  // 11 requests wait for the held slice in the ingress, more than an 8-entry
  // buffer could hold, and the others pass through the remaining four entries.
  task automatic run_overtake();
    int first;
    int second;
    int waiting;
    watchdog = cycle + 12000;
    if (!$value$plusargs("overtake_waiting=%d", waiting)) waiting = REQ_DEPTH - 4;
    if (waiting < 2 || waiting > REQ_DEPTH - 1) begin
      fail($sformatf("overtake_waiting=%0d lies outside 2 to %0d", waiting, REQ_DEPTH - 1));
      waiting = REQ_DEPTH - 4;
    end
    start_cluster();
    default_traffic();
    first  = below(8);
    second = first ^ (chance(50) ? 1 : 4);
    overtake_sweep(first, 0, waiting);
    overtake_sweep(second, 1, waiting);
    credit_audit();
    counter_audit();
  endtask

  function automatic bit all_answered(tb_request list[$]);
    foreach (list[k]) if (list[k].response_cycle == 0) return 0;
    return 1;
  endfunction

  function automatic bit [39:0] distinct_line(int slice, ref bit taken[bit [11:0]]);
    bit       bank;
    bit [7:0] set;
    do begin
      bank = 1'(below(2));
      set  = 8'(below(160));
    end while (taken.exists({3'(slice), bank, set}));
    taken[{3'(slice), bank, set}] = 1'b1;
    return make_line(slice, bank, set, random_tag());
  endfunction

  // The slice's grants keep their CompAcks, so its pending table fills and
  // the reservation stops S0. Requests for it, sent one at a time, then fill
  // its 8-entry input for the port, and the rest stay in the ingress, where
  // the entries that the port has not had credited back are exactly these.
  // The port then sends 160 reads to the other seven slices with more
  // requests for the held slice among them, up to the given number waiting
  // in all. Each read must be answered within 100 cycles while the held slice
  // answers nothing. Once the CompAcks go, the held slice must answer the
  // port in arrival order.
  task automatic overtake_sweep(int slice, int port, int waiting);
    bit        taken[bit [11:0]];
    tb_request held_requests[$];
    tb_request others[$];
    tb_request request;
    int        early;
    int        granted;
    int        sends;
    int        overtakes;
    int        latency_max;
    int        answered;
    longint    start;
    longint    stop;
    early = waiting / 2;

    // Held slice until the ingress keeps some of its requests
    sends = 0;
    while (sent_requests[port].size() < early && sends < 40) begin
      request = send_to(port, distinct_line(slice, taken), OP_READ_SHARED, sends % 24, 1);
      held_requests.push_back(request);
      sends++;
      wait_cycles(20);
    end
    granted = 0;
    foreach (held_requests[k]) if (held_requests[k].response_cycle != 0) granted++;
    note($sformatf("overtake, port %0d: slice %0d answered %0d of %0d requests before its credits ran out, %0d wait in the ingress",
                   port, slice, granted, sends, sent_requests[port].size()));
    if (sent_requests[port].size() != early) begin
      fail($sformatf("overtake, port %0d: %0d requests for slice %0d held in the ingress after %0d sent, not %0d",
                     port, sent_requests[port].size(), slice, sends, early));
    end else if (sends - granted - early != SLICE_INPUT) begin
      fail($sformatf("overtake, port %0d: slice %0d took %0d unanswered requests before its credits ran out, not its depth of %0d",
                     port, slice, sends - granted - early, SLICE_INPUT));
    end

    // Other slices, with more requests for the held one among them
    for (int k = 0; k < 160; k++) begin
      int target;
      if (k % (160 / (waiting - early + 1)) == 160 / (waiting - early + 1) - 1 &&
          held_requests.size() < sends + waiting - early) begin
        held_requests.push_back(send_to(port, distinct_line(slice, taken), OP_READ_SHARED, 12 + k % 12, 1));
      end
      target = (slice + 1 + below(7)) % 8;
      others.push_back(send_to(port, distinct_line(target, taken), OP_READ_SHARED, below(24)));
    end
    start = cycle;
    stop  = cycle + 1200;
    while (!all_answered(others) && cycle < stop) @(stepped);
    wait_cycles(20);

    overtakes   = 0;
    latency_max = 0;
    answered    = 0;
    foreach (others[k]) begin
      int latency;
      if (others[k].accept_cycle == 0) begin
        fail($sformatf("overtake, port %0d: request %0d of %0d for other slices (slice %0d) not accepted while slice %0d is held",
                       port, k, others.size(), others[k].slice, slice));
        continue;
      end
      if (others[k].response_cycle == 0) begin
        fail($sformatf("overtake, port %0d: request for slice %0d sent at cycle %0d not answered while slice %0d is held",
                       port, others[k].slice, others[k].accept_cycle, slice));
        continue;
      end
      answered++;
      latency = int'(others[k].response_cycle - others[k].accept_cycle);
      if (latency > latency_max) latency_max = latency;
      if (latency > 100) begin
        fail($sformatf("overtake, port %0d: request for slice %0d answered %0d cycles after it was sent while slice %0d is held",
                       port, others[k].slice, latency, slice));
      end
      foreach (held_requests[h]) begin
        if (held_requests[h].accept_cycle != 0 && held_requests[h].accept_cycle < others[k].accept_cycle &&
            held_requests[h].response_cycle == 0) overtakes++;
      end
    end
    foreach (held_requests[h]) begin
      if (held_requests[h].response_cycle > start) begin
        fail($sformatf("overtake, port %0d: held slice %0d answered at cycle %0d with its CompAcks withheld",
                       port, slice, held_requests[h].response_cycle));
      end
    end
    if (sent_requests[port].size() != waiting) begin
      fail($sformatf("overtake, port %0d: %0d entries held in the ingress after the other slices drained, not the %0d requests for slice %0d",
                     port, sent_requests[port].size(), waiting, slice));
    end
    note($sformatf("overtake, port %0d: %0d of %0d requests for other slices answered in %0d cycles, at most %0d cycles each, passing a waiting request %0d times",
                   port, answered, others.size(), cycle - start, latency_max, overtakes));
    if (overtakes == 0) fail($sformatf("overtake, port %0d: no request passed one for slice %0d", port, slice));

    // Release, then the held slice's responses in arrival order
    foreach (held_requests[h]) held_requests[h].hold_comp_ack = 1'b0;
    release_grants();
    stop = cycle + 600;
    while (!all_answered(held_requests) && cycle < stop) @(stepped);
    for (int h = 0; h < held_requests.size(); h++) begin
      if (held_requests[h].response_cycle == 0) begin
        fail($sformatf("overtake, port %0d: request for slice %0d sent at cycle %0d never answered after the release",
                       port, slice, held_requests[h].accept_cycle));
      end else if (h > 0 && held_requests[h].response_cycle <= held_requests[h - 1].response_cycle) begin
        fail($sformatf("overtake, port %0d: slice %0d answered the request sent at cycle %0d at cycle %0d, not after the one sent at cycle %0d (answered at cycle %0d)",
                       port, slice, held_requests[h].accept_cycle, held_requests[h].response_cycle,
                       held_requests[h - 1].accept_cycle, held_requests[h - 1].response_cycle));
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------- data-array load
  // Both ports send one ReadShared a cycle, every one a hit on a cached line,
  // to the west half alone or to all slices. Each hit sends a Read on its
  // slice's data-array channel and a CompAck on the ack channels.
  task automatic dac_load(bit west_only);
    int         west[4] = '{0, 1, 4, 5};
    bit         taken[bit [11:0]];
    string      traffic;
    int         rate;
    int         length;
    int         lines;
    tb_request  request;
    // Every hit adds a sharer, so the uniform run's 40,000 hits need more
    // lines than its 24 pairs can fill
    traffic = west_only ? "west" : "uniform";
    if (!$value$plusargs("dac_window=%d", length)) length = west_only ? 2000 : 20000;
    if (!$value$plusargs("dac_lines=%d", lines)) lines = west_only ? 1024 : 2048;
    if (watchdog < cycle + length + 8000) watchdog = cycle + length + 8000;
    default_traffic();
    reads_only = 1'b1;

    // Each line in a set of its own, so that no fill replaces another
    hit_pool.delete();
    hit_last.delete();
    while (hit_pool.size() < lines) begin
      int       slice;
      bit       bank;
      bit [7:0] set;
      slice = west_only ? west[below(4)] : below(8);
      bank  = 1'(below(2));
      set   = 8'(below(RACE_SET));
      if (taken.exists({3'(slice), bank, set})) continue;
      taken[{3'(slice), bank, set}] = 1'b1;
      hit_pool.push_back(make_line(slice, bank, set, random_tag()));
    end

    // Fills: one miss for each line
    foreach (hit_pool[i]) begin
      request = make_request(i % 2, hit_pool[i], OP_READ_SHARED, below(24));
      plan[i % 2].push_back(request);
    end
    drain(6000);

    // Hits from both ports
    clear_window();
    window_start   = cycle + 100;
    window_end     = window_start + length;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_until_cycle(window_end);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    drain();
    hit_pool.delete();
    rate = window_accepts * 1000 / length;
    $display("FIGURE dac_%s_accepts_per_kcycle %0d", traffic, rate);
    port_report($sformatf("dac load, %s hits, mesh-stop depth %0d", traffic, rx_depth));
    note($sformatf("dac load, %s hits: %0d accepts, data-array commands %0d on port 0 and %0d on port 1 (%0d and %0d Reads) per kcycle, starved %0d %0d",
                   traffic, rate, window_commands[0] * 1000 / length, window_commands[1] * 1000 / length,
                   window_reads[0] * 1000 / length, window_reads[1] * 1000 / length, window_starved[0], window_starved[1]));
    if (window_starved[0] + window_starved[1] > 0) begin
      fail($sformatf("dac load, %s: no request to offer in %0d and %0d cycles with credit", traffic,
                     window_starved[0], window_starved[1]));
    end
    if (window_reads[0] + window_reads[1] != window_commands[0] + window_commands[1]) begin
      fail($sformatf("dac load, %s: %0d of %0d data-array commands are not Reads", traffic,
                     window_commands[0] + window_commands[1] - window_reads[0] - window_reads[1],
                     window_commands[0] + window_commands[1]));
    end
    if (!west_only && rate < 2000) begin
      fail($sformatf("dac load, uniform hits: %0d accepts per 1,000 cycles, below 2000", rate));
    end
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic run_backpressure();
    longint stop;
    watchdog = 24000;
    start_cluster();
    default_traffic();
    begin
      int hot_port = below(2);
      add_hot(below(8), 1'(hot_port), hot_port);
    end
    add_race_lines(2);
    set_bias(1'b1);
    mix_hot   = 8;
    mix_share = 4;
    mix_race  = 2;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    stop = cycle + 2200;
    while (cycle < stop) begin
      int p = below(2);
      int c = below(CHANNELS);
      rx_hold[p][c] = 1'b1;
      wait_cycles(between(20, 160));
      rx_hold[p][c] = 1'b0;
      if (chance(30)) begin
        for (int q = 0; q < 2; q++) for (int k = 0; k < CHANNELS; k++) rx_hold[q][k] = 1'b1;
        wait_cycles(between(20, 60));
        for (int q = 0; q < 2; q++) for (int k = 0; k < CHANNELS; k++) rx_hold[q][k] = 1'b0;
      end
      wait_cycles(between(0, 40));
    end
    drain(5000);
    credit_audit();
    counter_audit();

    // Directed work on the arbiters, output queues and replay buffers. The
    // probes of the credit audit expect sets with room, so they are not repeated.
    arbiter_sweep();
    for (int s = 0; s < 8; s++) begin
      snoop_sweep(s);
      replay_sweep(s);
    end
    credit_audit(0);
    counter_audit();
  endtask

  // ---------------------------------------------------------------- victim
  task automatic run_victim();
    int slices[2];
    watchdog = 30000;
    start_cluster();
    set_bias(1'b1);
    default_traffic();
    slices[0] = below(8);
    slices[1] = (slices[0] + 1 + below(7)) % 8;
    add_hot(slices[0], 1'b0, 0);
    add_hot(slices[1], 1'b1, 1);
    mix_hot   = 45;
    mix_dirty = 70;
    inv_delay_max = 12;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(1600);
    drain();

    // Data victims with the bias low: Evicts leave cached ways with no sharer
    set_bias(1'b0);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(600);
    drain();
    for (int k = 0; k < 2; k++) begin
      if (scoreboard[slices[k]].model.spills == 0) begin
        fail($sformatf("slice %0d never spilled its victim buffer", slices[k]));
      end
    end
    if (count_inv_dirty == 0 || count_write_mem == 0) fail("no InvAckDirty with its WriteMem");
    note($sformatf("victim: spills %0d and %0d, WriteMem %0d, CompStale %0d",
                   scoreboard[slices[0]].model.spills, scoreboard[slices[1]].model.spills,
                   count_write_mem, count_kind[RSP_COMP_STALE]));
    credit_audit();
    counter_audit();

    // Victim buffer and pending table of each slice, from the power-up state
    apply_reset(RESET_MIN, 0, 0);
    wait_ready();
    default_traffic();
    set_bias(1'b1);
    for (int s = 0; s < 8; s++) victim_sweep(s);
    for (int s = 0; s < 8; s++) spill_ahead_sweep(s);
    credit_audit(0);
    counter_audit();
  endtask

  // ---------------------------------------------------------------- reset
  task automatic run_reset();
    bit [31:0]   data;
    ahb_result_t result;
    longint      mark;
    longint      up_reference     [2];
    longint      credit_reference [2];
    int          ahb_reference;
    watchdog   = 20000;
    exact_link = 1'b1;

    // Minimum reset from the power-up state, peer 0 up at once and peer 1 late
    fork
      apply_reset(RESET_MIN, 0, 400);
    join_none
    @(posedge rst_n);
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b0, address: 32'h000,
                          size: 3'd2, data: 32'd0});
    while (ahb_results.size() == 0) @(stepped);
    result = ahb_results.pop_front();
    check_result(result, 1'b0);
    if (result.rdata != 32'h5346_0100) fail($sformatf("ID read in the first cycle after reset gives %08h", result.rdata));
    note($sformatf("reset: ahb_hreadyout low for %0d cycles after rst_n rose", ahb_low_after_reset));
    wait_cycles(100);
    ahb_expect(32'h008, 32'h0000_0200, "STATUS before the slices are ready");
    wait_ready(1500);
    note($sformatf("reset: first credits at %0d and %0d cycles, msP_up at %0d and %0d cycles after rst_n rose",
                   credit_cycle[0] - release_cycle, credit_cycle[1] - release_cycle,
                   up_cycle[0] - release_cycle, up_cycle[1] - release_cycle));
    if (credit_cycle[1] - release_cycle < 400) fail("port 1 credits before its peer rose");
    check_up_edge("a reset from power-up");
    ahb_expect(32'h008, 32'h0000_06ff, "STATUS after initialization");

    // Traffic, then a minimum reset at a random cycle of it
    default_traffic();
    add_race_lines(1);
    mix_share = 3;
    mix_race  = 1;
    ahb_write(32'h004, 32'h1);
    ahb_write(32'h010, 32'h0123_0045);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    for (int s = 0; s < 8; s++) scoreboard[s].model.set_bias(1'b1);
    wait_cycles(between(150, 400));
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * real'(below(100)) / 100.0));
    mark = cycle;
    fork
      apply_reset(RESET_MIN, 300, 0);
    join_none
    @(posedge rst_n);
    ahb_shared = 1'b1;
    ahb_after_reset(1'b1, 32'h010, 32'h0200_0011, 1, 1'b0, "THRESH write after a reset in mid-traffic");
    ahb_expect(32'h004, 32'h0, "CTRL after reset");
    ahb_expect(32'h010, 32'h0200_0011, "THRESH written in the first cycle after reset");
    for (int s = 0; s < 8; s++) ahb_expect(32'h100 + 32'(16 * s), 32'h0, "COUNT after reset");
    ahb_expect(32'h00C, 32'h0, "ALARMS after reset");
    ahb_shared = 1'b0;
    wait_ready(1500);
    if (credit_cycle[0] - release_cycle < 300) fail("port 0 credits before its peer rose");
    check_up_edge("a reset in mid-traffic");
    // Traffic waited through the reset, so each port sends as soon as its first credit allows
    for (int p = 0; p < 2; p++) begin
      if (first_send[p] != credit_cycle[p] + MESH_LOOP) begin
        fail($sformatf("port %0d: first request at cycle %0d, first credit at %0d", p,
                       first_send[p], credit_cycle[p]));
      end
    end
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(300);

    // Reset held longer, released while the peers are already up
    fork
      apply_reset(between(RESET_MIN, 40), 0, 0);
    join_none
    @(posedge rst_n);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_ready(1500);
    check_up_edge("a long reset");
    for (int p = 0; p < 2; p++) begin
      up_reference[p]     = up_cycle[p] - release_cycle;
      credit_reference[p] = credit_cycle[p] - release_cycle;
    end
    ahb_reference = ahb_low_after_reset;
    wait_cycles(300);

    // Reset in test mode, in mid-traffic and with the peers up at once. The
    // synchronizer is bypassed, so msP_up, ahb_hreadyout and the first
    // credits each come exactly two cycles earlier than after the reset above.
    test_mode = 1'b1;
    fork
      apply_reset(RESET_MIN, 0, 0);
    join_none
    @(posedge rst_n);
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b0, address: 32'h000,
                          size: 3'd2, data: 32'd0});
    while (ahb_results.size() == 0) @(stepped);
    result = ahb_results.pop_front();
    check_result(result, 1'b0);
    if (result.rdata != 32'h5346_0100) fail($sformatf("ID read in the first cycle after a test-mode reset gives %08h", result.rdata));
    wait_cycles(4);
    test_mode = 1'b0;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_ready(1500);
    for (int p = 0; p < 2; p++) begin
      if (up_cycle[p] - release_cycle != up_reference[p] - 2) begin
        fail($sformatf("ms%0d_up rose %0d cycles after a test-mode reset, %0d after a functional one", p,
                       up_cycle[p] - release_cycle, up_reference[p]));
      end
      if (credit_cycle[p] - release_cycle != credit_reference[p] - 2) begin
        fail($sformatf("port %0d: first credit %0d cycles after a test-mode reset, %0d after a functional one", p,
                       credit_cycle[p] - release_cycle, credit_reference[p]));
      end
    end
    if (ahb_low_after_reset != ahb_reference - 2) begin
      fail($sformatf("ahb_hreadyout low for %0d cycles after a test-mode reset, %0d after a functional one",
                     ahb_low_after_reset, ahb_reference));
    end
    note($sformatf("reset: test mode gives msP_up at %0d and %0d, first credits at %0d and %0d, ahb_hreadyout low for %0d cycles",
                   up_cycle[0] - release_cycle, up_cycle[1] - release_cycle, credit_cycle[0] - release_cycle,
                   credit_cycle[1] - release_cycle, ahb_low_after_reset));
    wait_cycles(300);
    drain();
    credit_audit();
    counter_audit();

    reset_sweep();
    credit_audit();
    counter_audit();
  endtask

  // msP_up loads high at the first edge after the egress's own distribution
  // register releases, edge 5 after rst_n rises.
  function automatic void check_up_edge(string what);
    for (int p = 0; p < 2; p++) begin
      if (up_cycle[p] - release_cycle != UP_EDGE) begin
        fail($sformatf("ms%0d_up first high %0d cycles after the first edge with rst_n high, after %s; expected %0d",
                       p, up_cycle[p] - release_cycle, what, UP_EDGE));
      end
    end
  endfunction

  // One ReadShared to every slice, four by each port, then a minimum reset
  // asserted k cycles after the first request leaves, for k over the whole
  // path of a request through ingress, lookup and egress. In some trial each
  // slice therefore holds its lookup in each stage as the reset reaches it.
  // No flit may leave after the reset, since the bench then has no open
  // request, and no lookup may have reached the counters.
  task automatic reset_sweep();
    for (int k = 0; k <= 18; k++) begin
      longint start;
      for (int s = 0; s < 8; s++) begin
        void'(send_to(s % 2, make_line(s, 1'(below(2)), 8'(below(RACE_SET)), random_tag()), OP_READ_SHARED,
                      below(24)));
      end
      start = cycle;
      wait_until_cycle(start + k);
      #(period_ns * (0.05 + 0.9 * real'(below(100)) / 100.0));
      fork
        apply_reset(RESET_MIN, 0, 0);
      join_none
      @(posedge rst_n);
      wait_ready(1500);
      wait_cycles(30);
      if (!quiet()) fail($sformatf("reset %0d cycles after the requests: bench still waits for flits", k));
      for (int s = 0; s < 8; s++) ahb_expect(32'h100 + 32'(16 * s), 32'h0, "COUNT after a reset of a lookup");
    end
    for (int s = 0; s < 8; s++) void'(send_to(s % 2, spare_line(s, 1'(below(2))), OP_READ_SHARED, below(24)));
    drain();
  endtask

  // ---------------------------------------------------------------- ahb
  task automatic run_ahb();
    bit [31:0]   data;
    ahb_result_t first;
    ahb_result_t second;
    bit [31:0]   unmapped[7] = '{32'h01C, 32'h020, 32'h0FC, 32'h180, 32'h200, 32'h800, 32'hFFC};
    watchdog = 9000;

    // Shared bus: writes whose address phase ends at the first or the second
    // edge after rst_n rises, while the slave's logic is still in reset
    ahb_shared = 1'b1;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      bit [31:0] value;
      value = {6'd0, 10'(random64()), 8'd0, 7'(random64()), 1'b1};
      fork
        apply_reset(RESET_MIN, 0, 0);
      join_none
      @(posedge rst_n);
      ahb_after_reset(1'b1, 32'h010, value, edge_index, 1'b0, "THRESH write on a shared bus");
      ahb_expect(32'h010, value, $sformatf("THRESH written at edge %0d after rst_n rose", edge_index));
      note($sformatf("ahb: shared bus, write at edge %0d after rst_n rose, ahb_hreadyout low for %0d cycles",
                     edge_index, ahb_low_after_reset));
    end

    // Shared bus: a read and an ERROR transfer at the first edge
    fork
      apply_reset(RESET_MIN, 0, 0);
    join_none
    @(posedge rst_n);
    ahb_after_reset(1'b0, 32'h010, 32'h03C0_0040, 1, 1'b0, "THRESH read on a shared bus");
    fork
      apply_reset(RESET_MIN, 0, 0);
    join_none
    @(posedge rst_n);
    ahb_after_reset(1'b1, 32'h005, 32'h1, 1, 1'b1, "misaligned CTRL write on a shared bus");
    ahb_expect(32'h004, 32'h0, "CTRL after an ERROR write at the first edge");

    // Bus tied to ahb_hreadyout: the first address phase waits
    ahb_shared = 1'b0;
    fork
      apply_reset(RESET_MIN, 0, 0);
    join_none
    @(posedge rst_n);
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b1, address: 32'h004,
                          size: 3'd2, data: 32'h1});
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b0, address: 32'h004,
                          size: 3'd2, data: 32'h0});
    while (ahb_results.size() < 2) @(stepped);
    first  = ahb_results.pop_front();
    second = ahb_results.pop_front();
    check_result(first, 1'b0);
    check_result(second, 1'b0);
    if (second.rdata != 32'h1) fail($sformatf("CTRL written in the first cycle after reset reads %08h", second.rdata));
    wait_ready();
    ahb_shared = 1'b1;

    // Reset values
    ahb_expect(32'h000, 32'h5346_0100, "ID");
    ahb_write(32'h004, 32'h0);
    ahb_expect(32'h004, 32'h0, "CTRL");
    ahb_expect(32'h008, 32'h0000_06ff, "STATUS");
    ahb_expect(32'h00C, 32'h0, "ALARMS");
    ahb_expect(32'h010, 32'h03C0_0040, "THRESH");
    ahb_expect(32'h018, 32'h0, "CLEAR");
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 4; e++) ahb_expect(32'h100 + 32'(16 * s + 4 * e), 32'h0, "COUNT");
    end
    if (droop_sensor_stim::droop_threshold != 8'h40 ||
        droop_sensor_stim::temperature_threshold != 10'h3c0) begin
      fail("sensor thresholds after reset differ from THRESH");
    end

    // Read-write registers and their unused bits
    ahb_write(32'h004, 32'hffff_ffff);
    ahb_expect(32'h004, 32'h1, "CTRL after all ones");
    ahb_write(32'h010, 32'hffff_ffff);
    ahb_expect(32'h010, 32'h03ff_00ff, "THRESH after all ones");
    ahb_write(32'h010, 32'h0155_00a6);
    ahb_expect(32'h010, 32'h0155_00a6, "THRESH");
    wait_cycles(3);
    if (droop_sensor_stim::droop_threshold != 8'ha6 ||
        droop_sensor_stim::temperature_threshold != 10'h155) begin
      fail("sensor thresholds differ from THRESH");
    end
    ahb_write(32'h004, 32'h0);

    // Only bits 11:0 are decoded
    ahb_expect(32'h5a5a_5000, 32'h5346_0100, "ID at an alias");
    ahb_write(32'hffff_f010, 32'h0077_0011);
    ahb_expect(32'h010, 32'h0077_0011, "THRESH written at an alias");

    // Read-only registers ignore writes
    ahb_write(32'h000, 32'hdead_beef);
    ahb_expect(32'h000, 32'h5346_0100, "ID after a write");
    ahb_write(32'h008, 32'hffff_ffff);
    ahb_expect(32'h008, 32'h0000_06ff, "STATUS after a write");
    ahb_write(32'h014, 32'h0000_03ff);
    ahb_write(32'h108, 32'h1234_5678);
    ahb_expect(32'h108, 32'h0, "COUNT after a write");

    // Temperature code of the previous cycle
    droop_sensor_stim::temperature_code = 10'h2b7;
    wait_cycles(4);
    ahb_expect(32'h014, 32'h0000_02b7, "TEMP");
    droop_sensor_stim::temperature_code = 10'h148;
    wait_cycles(4);
    ahb_expect(32'h014, 32'h0000_0148, "TEMP");

    // Unmapped addresses and sizes other than word get ERROR and change nothing
    foreach (unmapped[i]) begin
      ahb_read(unmapped[i], data, 1'b1);
      ahb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    ahb_write(32'h004, 32'h1, 1'b1, 3'd0);
    ahb_write(32'h004, 32'h1, 1'b1, 3'd1);
    ahb_write(32'h010, 32'h0, 1'b1, 3'd3);
    ahb_read(32'h000, data, 1'b1, 3'd1);
    ahb_read(32'h000, data, 1'b1, 3'd0);
    ahb_expect(32'h004, 32'h0, "CTRL after ERROR writes");
    ahb_expect(32'h010, 32'h0077_0011, "THRESH after an ERROR write");

    // IDLE and BUSY get a zero-wait OKAY; an unselected transfer changes nothing
    ahb_queue.push_back('{select: 1'b1, trans: 2'd0, write: 1'b1, address: 32'h004, size: 3'd2, data: 32'h1});
    ahb_queue.push_back('{select: 1'b1, trans: 2'd1, write: 1'b1, address: 32'h004, size: 3'd2, data: 32'h1});
    ahb_queue.push_back('{select: 1'b0, trans: 2'd2, write: 1'b1, address: 32'h004, size: 3'd2, data: 32'h1});
    while (ahb_results.size() < 2) @(stepped);
    first  = ahb_results.pop_front();
    second = ahb_results.pop_front();
    if (first.waits != 0 || first.error || second.waits != 0 || second.error) begin
      fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
    end
    wait_cycles(3);
    ahb_expect(32'h004, 32'h0, "CTRL after IDLE, BUSY and unselected writes");

    // Back-to-back write and read of one register
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b1, address: 32'h010, size: 3'd2, data: 32'h0321_0054});
    ahb_queue.push_back('{select: 1'b1, trans: 2'd2, write: 1'b0, address: 32'h010, size: 3'd2, data: 32'h0});
    while (ahb_results.size() < 2) @(stepped);
    first  = ahb_results.pop_front();
    second = ahb_results.pop_front();
    check_result(first, 1'b0);
    check_result(second, 1'b0);
    if (second.rdata != 32'h0321_0054) fail($sformatf("read right after a write of THRESH gives %08h", second.rdata));

    // Counters against traffic, CLEAR, and counting after CLEAR
    default_traffic();
    add_race_lines(2);
    mix_error = 4;
    mix_race  = 3;
    mix_share = 4;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(500);
    drain();
    counter_audit();
    clear_counters();
    ahb_expect(32'h018, 32'h0, "CLEAR");
    counter_audit();
    ahb_write(32'h018, 32'h0000_0002);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(300);
    drain();
    counter_audit();

    // Parity counters of every slice
    parity_sweep();
    credit_audit();
    counter_audit();
  endtask

  // ---------------------------------------------------------------- alarm
  task automatic alarm_pulse();
    @(stepped);
    #(period_ns * 0.2);
    droop_sensor_stim::alarm_level = 1'b1;
    #(period_ns * 0.4);
    droop_sensor_stim::alarm_level = 1'b0;
  endtask

  task automatic run_alarm();
    int        hot_slice;
    int        hot_port;
    int        spilled;
    bit [39:0] spill_line;
    int        parked_pair;
    tb_request parked;
    longint    rise;
    bit [31:0] data;
    bit        delayed[8];
    watchdog = 14000;
    start_cluster();
    set_bias(1'b1);
    default_traffic();
    hot_slice = below(8);
    hot_port  = below(2);
    add_hot(hot_slice, 1'(hot_port), hot_port);
    inv_delay_max = 6;

    // Fill the hot set and the victim buffer with dirty lines, so that the
    // held answers are InvAckDirty and commit a WriteMem during the alarm,
    // then hold the back-invalidation answers
    mix_dirty = 100;
    for (int k = 0; k < 34; k++) begin
      plan[hot_port].push_back(make_request(hot_port,
          make_line(hot_slice, hot_bank[hot_slice], hot_set[hot_slice], random_tag()),
          OP_READ_UNIQUE, k % 24));
    end
    drain();
    mix_dirty = 60;
    hold_inv_acks = 1'b1;
    spilled = count_snoop[SNP_BACK_INV];
    for (int k = 0; k < 2; k++) begin
      plan[hot_port].push_back(make_request(hot_port,
          make_line(hot_slice, hot_bank[hot_slice], hot_set[hot_slice], random_tag()),
          OP_READ_SHARED, below(24)));
    end
    while (count_snoop[SNP_BACK_INV] < spilled + 2) @(stepped);
    wait_cycles(20);

    // A request parked on a spilled line, from a pair that the spill does not snoop
    spill_line = '0;
    foreach (ack_queue[i]) begin
      if (ack_queue[i].flit[46:45] != 2'(ACK_COMP)) spill_line = ack_queue[i].flit[39:0];
    end
    parked_pair = 0;
    for (int q = 23; q >= 0; q--) begin
      bit targeted = 0;
      foreach (ack_queue[i]) if (ack_queue[i].flit[44:0] == {5'(q), spill_line}) targeted = 1;
      if (!targeted) parked_pair = q;
    end
    parked = make_request(hot_port, spill_line, OP_READ_SHARED, parked_pair);
    plan[hot_port].push_back(parked);
    wait_cycles(10);

    // Level alarm in mid-traffic, with only fresh lines and their own follow-ups
    for (int p = 0; p < 2; p++) for (int k = 0; k < 3; k++) held_list[p][k].delete();
    mix_share = 0;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(between(20, 60));
    #(period_ns * (0.05 + 0.9 * real'(below(100)) / 100.0));
    droop_sensor_stim::alarm_level = 1'b1;
    rise = cycle;
    wait_cycles(40);
    alarm_window = 1'b1;
    ahb_read(32'h008, data);
    if (!data[8]) fail("STATUS alarm bit low while the alarm is high");
    ahb_expect(32'h00C, 32'h1, "ALARMS during the alarm");
    wait_cycles(10);
    hold_inv_acks = 1'b0;
    wait_cycles(80);
    alarm_window = 1'b0;
    if (alarm_commits == 0) fail("no WriteMem commit left while the alarm was high");
    if (parked.response_cycle < rise + 40 || parked.response_cycle > cycle) begin
      fail("the parked request was not answered while the alarm was high");
    end
    note($sformatf("alarm: %0d WriteMem commits and %0d answers of parked work while the alarm was high",
                   alarm_commits, alarm_parked_answers));
    droop_sensor_stim::alarm_level = 1'b0;
    wait_cycles(10);
    ahb_read(32'h008, data);
    if (data[8]) fail("STATUS alarm bit high after the alarm fell");
    ahb_expect(32'h00C, 32'h1, "ALARMS after the alarm");
    ahb_write(32'h00C, 32'h0);
    ahb_expect(32'h00C, 32'h1, "ALARMS after writing 0");
    ahb_write(32'h00C, 32'h1);
    ahb_expect(32'h00C, 32'h0, "ALARMS after writing 1");
    wait_cycles(100);
    drain();

    // Pulses shorter than a cycle: a request that meets the closed gate answers
    // later than one sent on the same cycle parity without a pulse. The bank
    // slot toggle runs from reset, so the parity of the send cycle fixes the
    // slot wait of an unloaded slice.
    for (int s = 0; s < 8; s++) begin
      delayed[s]      = 1'b0;
    end
    for (int group = 0; group < 4; group++) begin
      int slices[2];
      int base[2][2];
      slices[0] = (group < 2) ? group : group + 2;
      slices[1] = slices[0] + 2;
      for (int trial = -2; trial <= 12; trial++) begin
        tb_request probe_request[2];
        longint    start;
        int        parity;
        drain(3000, 6);
        start = cycle + 2 + (cycle % 2);
        if (trial >= 0) begin
          fork
            begin
              wait_until_cycle(start + 6);
              alarm_pulse();
            end
          join_none
        end
        wait_until_cycle(start + ((trial < 0) ? trial + 2 : trial));
        for (int k = 0; k < 2; k++) begin
          probe_request[k] = make_request(k, make_line(slices[k], 1'(k), 8'(below(RACE_SET)),
                                                       random_tag()), OP_READ_SHARED, below(24));
          plan[k].push_back(probe_request[k]);
        end
        drain(3000, 2);
        for (int k = 0; k < 2; k++) begin
          int latency = int'(probe_request[k].response_cycle - probe_request[k].accept_cycle);
          parity = int'(probe_request[k].accept_cycle % 2);
          if (trial < 0) begin
            base[k][parity] = latency;
          end else if (latency > base[k][parity]) begin
            delayed[slices[k]] = 1'b1;
          end
          if (debug) begin
            $display("debug sweep slice %0d trial %0d latency %0d base %0d", slices[k], trial,
                     latency, base[k][parity]);
          end
        end
        wait_cycles(8);
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (!delayed[s]) fail($sformatf("slice %0d: no request answered late after an alarm pulse", s));
    end
    ahb_expect(32'h00C, 32'h1, "ALARMS after pulses");
    ahb_write(32'h00C, 32'h1);
    ahb_expect(32'h00C, 32'h0, "ALARMS cleared");

    // Ingress buffer filled for a far slice of one port
    begin
      int port;
      int far[$];
      port = below(2);
      for (int s = 0; s < 8; s++) if (half_port(s) != 1'(port)) far.push_back(s);
      ingress_fill(far[below(far.size())], port);
    end
    credit_audit();
    counter_audit();
  endtask

  // While the alarm is high no slice starts a request from its inputs. Eight
  // requests for one slice fill its input for the port, and the ingress
  // credits their entries back, so the mesh stop holds all 15 request
  // credits again. Fifteen more for that slice then go back to back and fill
  // the ingress buffer, and a sixteenth must wait in the mesh stop, since no
  // request credit may return until an entry leaves. After the alarm falls
  // the slice answers all of them in arrival order.
  task automatic ingress_fill(int slice, int port);
    bit        taken[bit [11:0]];
    tb_request fillers[$];
    tb_request burst[$];
    tb_request all[$];
    tb_request extra;
    int        returned;
    longint    start;
    string     what;
    what = $sformatf("ingress fill, port %0d, slice %0d", port, slice);
    if (hot_on[slice]) taken[{3'(slice), hot_bank[slice], hot_set[slice]}] = 1'b1;
    drain();
    if (req_credits[port] != REQ_DEPTH || req_arrive[port].size() != 0) begin
      fail($sformatf("%s: mesh stop holds %0d request credits at rest, not %0d", what,
                     req_credits[port] + req_arrive[port].size(), REQ_DEPTH));
    end
    droop_sensor_stim::alarm_level = 1'b1;
    wait_cycles(10);

    // Slice input
    for (int k = 0; k < SLICE_INPUT; k++) begin
      fillers.push_back(send_to(port, distinct_line(slice, taken), OP_READ_SHARED, k));
    end
    start = cycle;
    while ((plan[port].size() != 0 || req_credits[port] != REQ_DEPTH) && cycle - start < 100) @(stepped);
    if (req_credits[port] != REQ_DEPTH) begin
      fail($sformatf("%s: mesh stop holds %0d of %0d request credits once the slice's input is full", what,
                     req_credits[port] + req_arrive[port].size(), REQ_DEPTH));
    end

    // Ingress buffer, and one request more
    returned = req_returned[port];
    for (int k = 0; k < REQ_DEPTH; k++) begin
      burst.push_back(send_to(port, distinct_line(slice, taken), OP_READ_SHARED, SLICE_INPUT + k));
    end
    extra = send_to(port, distinct_line(slice, taken), OP_READ_SHARED, (SLICE_INPUT + REQ_DEPTH) % 24);
    wait_cycles(REQ_DEPTH + 100);
    foreach (burst[k]) begin
      if (burst[k].accept_cycle == 0) begin
        fail($sformatf("%s: request %0d of %0d never sent", what, k + 1, REQ_DEPTH));
      end else if (burst[k].accept_cycle != burst[0].accept_cycle + k) begin
        fail($sformatf("%s: request %0d of %0d at the port in cycle %0d, not back to back from cycle %0d", what,
                       k + 1, REQ_DEPTH, burst[k].accept_cycle, burst[0].accept_cycle));
      end
    end
    if (extra.accept_cycle != 0) begin
      fail($sformatf("%s: request %0d sent in cycle %0d with the ingress full and the alarm high", what,
                     REQ_DEPTH + 1, extra.accept_cycle));
    end
    if (req_returned[port] != returned) begin
      fail($sformatf("%s: %0d request credits returned with the ingress full and the alarm high", what,
                     req_returned[port] - returned));
    end
    foreach (fillers[k]) all.push_back(fillers[k]);
    foreach (burst[k]) all.push_back(burst[k]);
    all.push_back(extra);
    foreach (all[k]) begin
      if (all[k].response_cycle != 0) begin
        fail($sformatf("%s: request sent in cycle %0d answered in cycle %0d while the alarm was high", what,
                       all[k].accept_cycle, all[k].response_cycle));
      end
    end
    begin
      int     sent;
      longint last;
      sent = 0;
      last = 0;
      foreach (burst[k]) begin
        if (burst[k].accept_cycle != 0) sent++;
        if (burst[k].accept_cycle > last) last = burst[k].accept_cycle;
      end
      note($sformatf("%s: %0d requests in the slice's input, then %0d of %0d sent in cycles %0d to %0d; %0d request credits in the %0d cycles since",
                     what, fillers.size(), sent, REQ_DEPTH, burst[0].accept_cycle, last, req_returned[port] - returned,
                     cycle - burst[0].accept_cycle));
    end

    // Release, then every answer in arrival order
    droop_sensor_stim::alarm_level = 1'b0;
    start = cycle;
    while (!all_answered(all) && cycle - start < 600) @(stepped);
    for (int k = 0; k < all.size(); k++) begin
      if (all[k].response_cycle == 0) begin
        fail($sformatf("%s: request %0d of %0d (sent in cycle %0d) not answered within 600 cycles of the alarm's fall",
                       what, k + 1, all.size(), all[k].accept_cycle));
      end else if (k > 0 && all[k].response_cycle <= all[k - 1].response_cycle) begin
        fail($sformatf("%s: request sent in cycle %0d answered in cycle %0d, not after the one sent in cycle %0d (answered in cycle %0d)",
                       what, all[k].accept_cycle, all[k].response_cycle, all[k - 1].accept_cycle,
                       all[k - 1].response_cycle));
      end
    end
    drain();
    ahb_expect(32'h00C, 32'h1, "ALARMS after the ingress fill");
    ahb_write(32'h00C, 32'h1);
  endtask

  // ---------------------------------------------------------------- random
  task automatic run_random();
    longint stop;
    watchdog = 12000;
    start_cluster();
    default_traffic();
    for (int s = 0; s < 8; s++) if (chance(30)) add_hot(s, 1'(below(2)), below(2));
    add_race_lines(between(1, 4));
    set_bias(1'(below(2)));
    mix_hot   = below(15);
    mix_share = below(10);
    mix_race  = below(6);
    mix_error = below(3);
    mix_dirty = between(20, 90);
    rx_delay  = below(6);
    tx_delay  = below(4);
    inv_delay_max = between(1, 20);
    generate_on[0] = chance(90);
    generate_on[1] = chance(90);
    stop = cycle + 1500;
    while (cycle < stop) begin
      wait_cycles(between(50, 200));
      if (chance(30)) begin
        int p = below(2);
        int c = below(CHANNELS);
        rx_hold[p][c] = 1'b1;
        wait_cycles(between(10, 80));
        rx_hold[p][c] = 1'b0;
      end
      if (chance(15)) begin
        droop_sensor_stim::alarm_level = 1'b1;
        wait_cycles(between(5, 40));
        droop_sensor_stim::alarm_level = 1'b0;
      end
      generate_on[0] = chance(90);
      generate_on[1] = chance(90);
    end
    drain(5000);
    credit_audit();
    counter_audit();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("trace=%d", trace_slice)) trace_slice = -1;
    random_seed(seed);
    now               = 0;
    error_count       = 0;
    error_printed     = 0;
    cycle             = 0;
    watchdog          = 20000;
    reset_seen        = 1'b0;
    reset_test_mode   = 1'b0;
    reset_edges       = 0;
    release_cycle     = -1;
    resets            = 0;
    hold_inv_acks     = 1'b0;
    record_acks       = 1'b0;
    inv_ack_port      = -1;
    arbiter_port      = -1;
    compack_delay_max = 0;
    compack_route     = ROUTE_ANY;
    compack_sent      = 0;
    compack_late      = 0;
    tx_delay          = 0;
    exact_link        = 1'b0;
    if (!$value$plusargs("compack=%d", compack_delay)) compack_delay = 8;
    if (!$value$plusargs("mesh_depth=%d", rx_depth)) rx_depth = RX_DEPTH_MIN;
    if (rx_depth < RX_DEPTH_MIN || rx_depth > RX_DEPTH_MAX) begin
      fail($sformatf("mesh_depth=%0d lies outside the mesh stop's %0d to %0d entries", rx_depth, RX_DEPTH_MIN,
                     RX_DEPTH_MAX));
      rx_depth = RX_DEPTH_MIN;
    end
    inv_delay_max     = 10;
    rx_delay          = 3;
    window_start      = -1;
    window_end        = -1;
    window_accepts    = 0;
    alarm_window      = 1'b0;
    alarm_commits     = 0;
    alarm_parked_answers = 0;
    count_replace     = 0;
    count_write_mem   = 0;
    count_inv_dirty   = 0;
    ahb_address_valid = 1'b0;
    ahb_data_valid    = 1'b0;
    ahb_released      = 1'b0;
    ahb_low_after_reset = 0;
    ahb_shared        = 1'b0;
    ahb_data_ours     = 1'b0;
    for (int k = 0; k < 8; k++) begin
      count_kind[k]    = 0;
      window_slice[k]  = 0;
      window_opcodes[k] = 0;
    end
    for (int k = 0; k < 4; k++) count_snoop[k] = 0;
    for (int p = 0; p < 2; p++) begin
      generate_on[p] = 1'b0;
      accepted[p]    = 0;
      peer_cycle[p]  = -1;
      for (int c = 0; c < CHANNELS; c++) rx_hold[p][c] = 1'b0;
    end
    for (int s = 0; s < 8; s++) scoreboard[s] = new(s);
    default_traffic();
    clear_mesh();

    rst_n      = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'd0;
    ahb_hwdata = '0;
    for (int p = 0; p < 2; p++) begin
      req_valid[p]  = 1'b0;
      req_flit[p]   = '0;
      rsp_credit[p] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        ack_valid[p][r]  = 1'b0;
        ack_flit[p][r]   = '0;
        stale_sent[p][r] = 0;
        snp_credit[p][r] = 1'b0;
        dac_credit[p][r] = 1'b0;
      end
      peer_up[p]    = 1'b0;
    end
    droop_sensor_stim::alarm_level      = 1'b0;
    droop_sensor_stim::temperature_code = 10'(random64());

    case (test_name)
      "workload":     run_workload();
      "hits":         run_hits();
      "acks":         run_acks();
      "overtake":     run_overtake();
      "acks_overtake": begin
        run_acks();
        run_overtake();
      end
      "far":          run_far();
      "far_port":     run_far_port();
      // The sign-off bench holds twelve runs, so the far-port rates follow
      // another run
      "backpressure_far_port": begin
        run_backpressure();
        run_far_port();
      end
      "backpressure": run_backpressure();
      "victim":       run_victim();
      "reset":        run_reset();
      "ahb":          run_ahb();
      "alarm":        run_alarm();
      "random":       run_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
