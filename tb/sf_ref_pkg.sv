// ============================================================================
// sf_ref_pkg.sv: reference model of one snoop filter slice
// ============================================================================

package sf_ref_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam int OP_READ_SHARED   = 0;
  localparam int OP_READ_UNIQUE   = 1;
  localparam int OP_CLEAN_UNIQUE  = 2;
  localparam int OP_EVICT         = 3;
  localparam int OP_WRITE_BACK    = 4;

  localparam int ACK_COMP         = 0;
  localparam int ACK_INV          = 1;
  localparam int ACK_INV_DIRTY    = 2;

  localparam int RSP_SHARED       = 0;
  localparam int RSP_SHARED_FWD   = 1;
  localparam int RSP_UNIQUE       = 2;
  localparam int RSP_UNIQUE_FWD   = 3;
  localparam int RSP_UPGRADE      = 4;
  localparam int RSP_COMP         = 5;
  localparam int RSP_COMP_STALE   = 6;
  localparam int RSP_COMP_ERROR   = 7;

  localparam int SNP_SHARED       = 0;
  localparam int SNP_UNIQUE       = 1;
  localparam int SNP_INVALIDATE   = 2;
  localparam int SNP_BACK_INV     = 3;

  localparam int DAC_READ         = 0;
  localparam int DAC_FILL         = 1;
  localparam int DAC_WRITE        = 2;
  localparam int DAC_READ_MEM     = 3;
  localparam int DAC_WRITE_MEM    = 4;

  localparam int STATE_I          = 0;
  localparam int STATE_S          = 1;
  localparam int STATE_U          = 2;

  localparam int PAIRS            = 24;
  localparam int WAYS             = 8;
  localparam int SETS             = 256;

  typedef struct packed {
    bit        parity;
    bit [4:0]  age;
    bit [23:0] presence;
    bit        cached;
    bit [1:0]  state;
    bit [30:0] tag;
  } sf_ref_entry_t;

  // ==========================================================================
  // Address fields
  // ==========================================================================

  // Slice number: bit i is the XOR of addr[j] for every j in 6..45 with (j - 6) mod 3 = i
  function automatic bit [2:0] slice_of_line(bit [39:0] line);
    bit [2:0] slice;
    slice = 3'b000;
    for (int j = 0; j < 40; j++) begin
      slice[j % 3] = slice[j % 3] ^ line[j];
    end
    return slice;
  endfunction

  function automatic bit [2:0] slice_of_addr(bit [45:0] addr);
    return slice_of_line(addr[45:6]);
  endfunction

  function automatic bit bank_of(bit [39:0] line);
    return line[0];
  endfunction

  function automatic bit [7:0] set_of(bit [39:0] line);
    return line[8:1];
  endfunction

  function automatic bit [30:0] tag_of(bit [39:0] line);
    return line[39:9];
  endfunction

  function automatic bit [39:0] line_from(bit [30:0] tag, bit [7:0] set, bit bank);
    return {tag, set, bank};
  endfunction

  function automatic int count_ones(bit [23:0] vector);
    int count;
    count = 0;
    for (int i = 0; i < PAIRS; i++) begin
      count += int'(vector[i]);
    end
    return count;
  endfunction

  function automatic int lowest_one(bit [23:0] vector);
    for (int i = 0; i < PAIRS; i++) begin
      if (vector[i]) return i;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Flit packing
  // ==========================================================================

  function automatic bit [79:0] request_flit(bit [39:0] line, int opcode, int pair, int txn);
    bit [79:0] flit;
    flit        = '0;
    flit[45:6]  = line;
    flit[48:46] = 3'(opcode);
    flit[53:49] = 5'(pair);
    flit[61:54] = 8'(txn);
    return flit;
  endfunction

  function automatic bit [47:0] ack_flit(bit [39:0] line, int pair, int kind);
    bit [47:0] flit;
    flit        = '0;
    flit[39:0]  = line;
    flit[44:40] = 5'(pair);
    flit[46:45] = 2'(kind);
    return flit;
  endfunction

  function automatic bit [79:0] response_flit(bit [39:0] line, int pair, int txn, int kind,
                                               bit [23:0] snooped);
    bit [79:0] flit;
    flit[39:0]  = line;
    flit[44:40] = 5'(pair);
    flit[52:45] = 8'(txn);
    flit[55:53] = 3'(kind);
    flit[79:56] = snooped;
    return flit;
  endfunction

  function automatic bit [79:0] snoop_flit(bit [39:0] line, bit [23:0] target, int kind,
                                            int pair, int txn, bit home);
    bit [79:0] flit;
    flit        = '0;
    flit[39:0]  = line;
    flit[63:40] = target;
    flit[65:64] = 2'(kind);
    flit[70:66] = 5'(pair);
    flit[78:71] = 8'(txn);
    flit[79]    = home;
    return flit;
  endfunction

  function automatic bit [79:0] command_flit(int op, int way, int pair, bit [39:0] line);
    bit [79:0] flit;
    flit        = '0;
    flit[78:76] = 3'(way);
    flit[75:71] = 5'(pair);
    flit[70:31] = line;
    flit[30:28] = 3'(op);
    return flit;
  endfunction

  function automatic bit [79:0] replace_flit(int way, int pair, bit [39:0] line,
                                              bit [30:0] victim_tag);
    bit [79:0] flit;
    flit        = '0;
    flit[79]    = 1'b1;
    flit[78:76] = 3'(way);
    flit[75:71] = 5'(pair);
    flit[70:31] = line;
    flit[30:0]  = victim_tag;
    return flit;
  endfunction

  // ==========================================================================
  // Flit text
  // ==========================================================================

  function automatic string opcode_name(int opcode);
    case (opcode)
      OP_READ_SHARED:  return "ReadShared";
      OP_READ_UNIQUE:  return "ReadUnique";
      OP_CLEAN_UNIQUE: return "CleanUnique";
      OP_EVICT:        return "Evict";
      OP_WRITE_BACK:   return "WriteBack";
      default:         return $sformatf("reserved%0d", opcode);
    endcase
  endfunction

  function automatic string request_text(bit [79:0] flit);
    return $sformatf("%s line %010h pair %0d txn %0d", opcode_name(int'(flit[48:46])),
                     flit[45:6], flit[53:49], flit[61:54]);
  endfunction

  function automatic string response_text(bit [79:0] flit);
    string names[8] = '{"GrantShared", "GrantSharedFwd", "GrantUnique", "GrantUniqueFwd",
                        "GrantUpgrade", "Comp", "CompStale", "CompError"};
    return $sformatf("%s line %010h pair %0d txn %0d snooped %06h", names[flit[55:53]],
                     flit[39:0], flit[44:40], flit[52:45], flit[79:56]);
  endfunction

  function automatic string snoop_text(bit [79:0] flit);
    string names[4] = '{"SnpShared", "SnpUnique", "SnpInvalidate", "SnpBackInv"};
    return $sformatf("%s line %010h target %06h pair %0d txn %0d home %0d", names[flit[65:64]],
                     flit[39:0], flit[63:40], flit[70:66], flit[78:71], flit[79]);
  endfunction

  function automatic string command_text(bit [79:0] flit);
    string names[8] = '{"Read", "Fill", "Write", "ReadMem", "WriteMem", "op5", "op6", "op7"};
    if (flit[79]) begin
      return $sformatf("Replace way %0d pair %0d line %010h victim tag %08h", flit[78:76],
                       flit[75:71], flit[70:31], flit[30:0]);
    end
    return $sformatf("%s way %0d pair %0d line %010h low %07h", names[flit[30:28]],
                     flit[78:76], flit[75:71], flit[70:31], flit[27:0]);
  endfunction

  function automatic string ack_text(bit [47:0] flit);
    string names[4] = '{"CompAck", "InvAck", "InvAckDirty", "reserved"};
    return $sformatf("%s line %010h pair %0d", names[flit[46:45]], flit[39:0], flit[44:40]);
  endfunction

  // ==========================================================================
  // Model records
  // ==========================================================================

  // One legal result of a lookup, not yet applied
  class sf_ref_outcome;
    bit [79:0] request;
    bit [79:0] response;
    bit [79:0] snoops[$];
    bit [79:0] commands[$];
    bit        allocates;
    bit        spills;
    int        closed_ids[$];

    function bit same_as(sf_ref_outcome other);
      if (response != other.response) return 0;
      if (snoops.size() != other.snoops.size()) return 0;
      if (commands.size() != other.commands.size()) return 0;
      foreach (snoops[i]) if (snoops[i] != other.snoops[i]) return 0;
      foreach (commands[i]) if (commands[i] != other.commands[i]) return 0;
      return 1;
    endfunction

    function string text();
      string result;
      result = response_text(response);
      foreach (snoops[i]) result = {result, " / ", snoop_text(snoops[i])};
      foreach (commands[i]) result = {result, " / ", command_text(commands[i])};
      return result;
    endfunction
  endclass

  class sf_ref_victim;
    bit [39:0] line;
    bit [1:0]  state;
    bit [23:0] presence;
  endclass

  // An entry is settled once an applied lookup has taken it as closed. With
  // lookups from two ports in no order between them, that holds for later
  // lookups of the settling lookup's port, and for others whose S2 cannot
  // come before that lookup's latest S2.
  class sf_ref_pending;
    int        id;
    bit        back_inv;
    bit [39:0] line;
    bit [23:0] waiting;
    bit        closing;
    longint    close_cycle;
    bit        settled;
    bit        settled_by[2];
    longint    settled_high;
  endclass

  class sf_ref_commit;
    bit [39:0] line;
    int        pair;
    longint    cycle;
  endclass

  // ==========================================================================
  // Slice model
  // ==========================================================================

  class sf_ref_slice;

    // Configuration. An ack presented in cycle a may be taken by the slice in
    // any of the cycles a+1 to a+ack_window, so a lookup whose S2 may fall
    // before or after that is evaluated both ways.
    int            vb_depth;
    int            ack_window;
    bit            bias;

    // State
    sf_ref_entry_t tags[2][SETS][WAYS];
    sf_ref_victim  victims[$];
    sf_ref_pending pendings[$];
    sf_ref_commit  commits[$];
    int            bank_lookups[2];
    int            next_id;
    longint        last_low;
    longint        port_low[2];

    // Statistics
    int            lookups;
    int            allocations;
    int            spills;
    int            errors;
    int            commits_done;
    int            acks_dropped;

    // Result of the last lookup
    sf_ref_outcome choices[$];
    string         refusal;

    // Scratch of one evaluation
    protected int  eval_closed[$];

    // ------------------------------------------------------------------------
    // new(depth): empty slice with the given victim-buffer depth
    // ------------------------------------------------------------------------
    function new(int depth = 12);
      vb_depth   = depth;
      ack_window = 4;
      bias       = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // reset(): directory, victim buffer, pending table, commits and epochs cleared
    // ------------------------------------------------------------------------
    function void reset();
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            tags[b][s][w] = '0;
          end
        end
        bank_lookups[b] = 0;
      end
      victims.delete();
      pendings.delete();
      commits.delete();
      choices.delete();
      next_id      = 0;
      last_low     = 0;
      port_low[0]  = 0;
      port_low[1]  = 0;
      lookups      = 0;
      allocations  = 0;
      spills       = 0;
      errors       = 0;
      commits_done = 0;
      acks_dropped = 0;
    endfunction

    // ------------------------------------------------------------------------
    // set_bias(bias): cfg_bias for the lookups that follow
    // ------------------------------------------------------------------------
    function void set_bias(bit value);
      bias = value;
    endfunction

    // ------------------------------------------------------------------------
    // epoch(bank): the age that the next lookup on the bank writes
    // ------------------------------------------------------------------------
    function bit [4:0] epoch(bit bank);
      return 5'((bank_lookups[bank] / 16) % 32);
    endfunction

    // ------------------------------------------------------------------------
    // ack(flit, cycle): CompAck, InvAck or InvAckDirty presented at the slice in
    // the given cycle. Returns 0 when the slice drops it (no entry, bit clear,
    // reserved kind).
    // ------------------------------------------------------------------------
    function bit ack(bit [47:0] flit, longint cycle);
      bit [39:0] line;
      int        pair;
      int        kind;
      line = flit[39:0];
      pair = int'(flit[44:40]);
      kind = int'(flit[46:45]);
      if (kind == 3 || pair >= PAIRS) begin
        acks_dropped++;
        return 0;
      end
      foreach (pendings[i]) begin
        if (pendings[i].line != line || pendings[i].closing) continue;
        if (!pendings[i].waiting[pair]) continue;
        if (pendings[i].back_inv == (kind == ACK_COMP)) continue;
        pendings[i].waiting = pendings[i].waiting & ~(24'd1 << pair);
        if (kind == ACK_INV_DIRTY) begin
          sf_ref_commit commit = new();
          commit.line  = line;
          commit.pair  = pair;
          commit.cycle = cycle;
          commits.push_back(commit);
        end
        if (pendings[i].waiting == '0) begin
          pendings[i].closing     = 1'b1;
          pendings[i].close_cycle = cycle;
        end
        return 1;
      end
      acks_dropped++;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // take_commit(flit): a data-array command that is the WriteMem of an
    // InvAckDirty already sent is consumed here and returns 1. Such commits
    // take a lookup slot at a time the bench cannot see, so they may appear
    // anywhere in the command stream after their ack.
    // ------------------------------------------------------------------------
    function bit take_commit(bit [79:0] flit);
      if (flit[79] || flit[30:28] != 3'(DAC_WRITE_MEM) || flit[78:76] != 3'd0) return 0;
      if (flit[27:0] != '0) return 0;
      foreach (commits[i]) begin
        if (commits[i].line == flit[70:31] && commits[i].pair == int'(flit[75:71])) begin
          commits.delete(i);
          commits_done++;
          return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // commit_waiting(line): an InvAckDirty of the line has no WriteMem seen yet
    // ------------------------------------------------------------------------
    function bit commit_waiting(bit [39:0] line);
      foreach (commits[i]) if (commits[i].line == line) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // line_pending(line): an entry of the line is open or its last ack is recent
    // ------------------------------------------------------------------------
    function bit line_pending(bit [39:0] line);
      foreach (pendings[i]) if (pendings[i].line == line) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // open_entries(): entries still waiting for an ack
    // ------------------------------------------------------------------------
    function int open_entries();
      int count;
      count = 0;
      foreach (pendings[i]) if (!pendings[i].closing) count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // set_full(line): every way of the line's set is valid and has an open grant
    // ------------------------------------------------------------------------
    function bit set_full(bit [39:0] line);
      for (int w = 0; w < WAYS; w++) begin
        sf_ref_entry_t entry = tags[bank_of(line)][set_of(line)][w];
        if (!valid(entry)) return 0;
        if (!grant_open(line_from(entry.tag, set_of(line), bank_of(line)))) return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // find_way(line): way that holds the line, or -1
    // ------------------------------------------------------------------------
    function int find_way(bit [39:0] line);
      for (int w = 0; w < WAYS; w++) begin
        sf_ref_entry_t entry = tags[bank_of(line)][set_of(line)][w];
        if (valid(entry) && entry.tag == tag_of(line)) return w;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // find_victim(line): victim-buffer position (0 is oldest), or -1
    // ------------------------------------------------------------------------
    function int find_victim(bit [39:0] line);
      foreach (victims[i]) if (victims[i].line == line) return i;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // presence(line): pairs recorded for the line in a way or the victim buffer
    // ------------------------------------------------------------------------
    function bit [23:0] presence(bit [39:0] line);
      int way;
      int slot;
      way  = find_way(line);
      slot = find_victim(line);
      if (way >= 0) return tags[bank_of(line)][set_of(line)][way].presence;
      if (slot >= 0) return victims[slot].presence;
      return '0;
    endfunction

    // ------------------------------------------------------------------------
    // answerable(request, high): "" when a response to the request may leave
    // with its S2 no later than cycle high, else the reason it must be parked
    // ------------------------------------------------------------------------
    function string answerable(bit [79:0] request, longint high);
      bit [39:0] line;
      string     kind;
      line = request[45:6];
      if (request[48:46] > 3'(OP_WRITE_BACK) || request[53:49] >= 5'(PAIRS)) return "";
      foreach (pendings[i]) begin
        if (pendings[i].line != line) continue;
        if (pendings[i].back_inv) kind = "back-invalidation";
        else kind = "grant";
        if (!pendings[i].closing) begin
          return $sformatf("%s entry of line %010h still waits for pairs %06h", kind, line,
                           pendings[i].waiting);
        end
        if (high < pendings[i].close_cycle + 1) begin
          return $sformatf("%s entry of line %010h closed by an ack of cycle %0d, after S2",
                           kind, line, pendings[i].close_cycle);
        end
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // lookup(request, low, high, port): every legal outcome of the request
    // when it is looked up (not parked) with its S2 in cycles low to high, in
    // choices[]. Returns the number of distinct outcomes. Grants whose CompAck
    // may or may not have been taken by then are tried both ways. Nothing is
    // applied. Lookups are given in the order of their S2, or with port set,
    // in that order for each port and in no order between the ports; floor
    // is then the earliest S2 of any lookup still to come from either port.
    // ------------------------------------------------------------------------
    function int lookup(bit [79:0] request, longint low, longint high, int port = -1, longint floor = 0);
      int ambiguous[$];
      int certain[$];
      int count;
      if (port < 0) begin
        if (low < last_low) low = last_low;
        last_low = low;
        prune(low);
      end else begin
        if (low < port_low[port]) low = port_low[port];
        port_low[port] = low;
        prune((floor < low) ? floor : low);
      end
      choices.delete();
      refusal = answerable(request, high);

      foreach (pendings[i]) begin
        if (pendings[i].back_inv || !pendings[i].closing) continue;
        if (pendings[i].line == request[45:6]) continue;
        if (low >= pendings[i].close_cycle + longint'(ack_window) || settled_for(pendings[i], port, low)) begin
          certain.push_back(pendings[i].id);
          continue;
        end
        if (high < pendings[i].close_cycle + 1) continue;
        if (!relevant(pendings[i].line, request[45:6])) continue;
        ambiguous.push_back(pendings[i].id);
      end
      if (ambiguous.size() > 10) begin
        ambiguous = ambiguous[0:9];
      end

      count = 1 << ambiguous.size();
      for (int mask = 0; mask < count; mask++) begin
        sf_ref_outcome outcome;
        eval_closed.delete();
        foreach (pendings[i]) begin
          if (pendings[i].closing && pendings[i].line == request[45:6]) begin
            eval_closed.push_back(pendings[i].id);
          end
        end
        foreach (certain[k]) eval_closed.push_back(certain[k]);
        foreach (ambiguous[k]) begin
          if (mask[k]) eval_closed.push_back(ambiguous[k]);
        end
        outcome = evaluate(request, 0);
        if (outcome == null) continue;
        outcome.closed_ids = eval_closed;
        if (!known(outcome)) choices.push_back(outcome);
      end
      return choices.size();
    endfunction

    // ------------------------------------------------------------------------
    // apply(outcome): commit one outcome returned by lookup(); returns 0 when
    // the state has moved since, so the outcome no longer holds
    // ------------------------------------------------------------------------
    function bit apply(sf_ref_outcome outcome);
      sf_ref_outcome done;
      eval_closed = outcome.closed_ids;
      done = evaluate(outcome.request, 1);
      return done != null && done.same_as(outcome);
    endfunction

    // ------------------------------------------------------------------------
    // Internals
    // ------------------------------------------------------------------------

    protected function bit known(sf_ref_outcome outcome);
      foreach (choices[i]) if (choices[i].same_as(outcome)) return 1;
      return 0;
    endfunction

    protected function bit relevant(bit [39:0] grant_line, bit [39:0] line);
      if (find_victim(grant_line) >= 0) return 1;
      return bank_of(grant_line) == bank_of(line) && set_of(grant_line) == set_of(line);
    endfunction

    // ------------------------------------------------------------------------
    // settle(id, port, high): the entry was taken as closed by an applied
    // lookup of the port whose S2 was no later than high
    // ------------------------------------------------------------------------
    function void settle(int id, int port, longint high);
      foreach (pendings[i]) begin
        if (pendings[i].id != id || !pendings[i].closing) continue;
        if (!pendings[i].settled || high < pendings[i].settled_high) pendings[i].settled_high = high;
        pendings[i].settled = 1'b1;
        pendings[i].settled_by[port] = 1'b1;
      end
    endfunction

    protected function bit settled_for(sf_ref_pending entry, int port, longint low);
      if (!entry.settled) return 0;
      if (port < 0) return 1;
      return entry.settled_by[port] || low >= entry.settled_high;
    endfunction

    protected function void prune(longint low);
      for (int i = pendings.size() - 1; i >= 0; i--) begin
        if (!pendings[i].closing) continue;
        if (low >= pendings[i].close_cycle + longint'(ack_window) ||
            (pendings[i].settled && low >= pendings[i].settled_high)) begin
          pendings.delete(i);
        end
      end
    endfunction

    protected function bit valid(sf_ref_entry_t entry);
      return entry.state != 2'(STATE_I) || entry.cached;
    endfunction

    // A line can hold a closed grant entry that is not pruned yet beside the
    // open one of its next grant, so every entry of the line is looked at
    protected function bit grant_open(bit [39:0] line);
      foreach (pendings[i]) begin
        bit closed;
        if (pendings[i].back_inv || pendings[i].line != line) continue;
        if (!pendings[i].closing) return 1;
        closed = 1'b0;
        foreach (eval_closed[k]) if (eval_closed[k] == pendings[i].id) closed = 1'b1;
        if (!closed) return 1;
      end
      return 0;
    endfunction

    protected function int older_way(bit bank, bit [7:0] set, int a, int b);
      bit [4:0] now;
      bit [4:0] span_a;
      bit [4:0] span_b;
      if (a < 0) return b;
      if (b < 0) return a;
      now    = epoch(bank);
      span_a = now - tags[bank][set][a].age;
      span_b = now - tags[bank][set][b].age;
      if (span_b > span_a) return b;
      return a;
    endfunction

    protected function bit [23:0] remove_pair(bit [1:0] state, bit [23:0] vector, int pair,
                                              output bit [1:0] new_state);
      bit [23:0] left;
      left = vector;
      left[pair] = 1'b0;
      new_state = (left == '0) ? 2'(STATE_I) : 2'(STATE_S);
      if (left == vector) new_state = state;
      return left;
    endfunction

    // One lookup. With write set, the state is changed; else only the outcome
    // is formed. Returns null when the request would be parked.
    protected function sf_ref_outcome evaluate(bit [79:0] request, bit write);
      sf_ref_outcome outcome;
      bit [39:0]     line;
      int            opcode;
      int            pair;
      int            txn;
      bit            bank;
      bit [7:0]      set;
      bit [4:0]      now;
      int            way;
      int            slot;
      bit [1:0]      state;
      bit [23:0]     vector;
      bit            cached;
      bit            in_way;
      bit [1:0]      new_state;
      bit [23:0]     new_vector;
      bit [23:0]     others;
      int            owner;
      bit            grant;

      outcome          = new();
      outcome.request  = request;
      line             = request[45:6];
      opcode           = int'(request[48:46]);
      pair             = int'(request[53:49]);
      txn              = int'(request[61:54]);
      bank             = bank_of(line);
      set              = set_of(line);
      now              = epoch(bank);

      // Reserved opcode or pair
      if (opcode > OP_WRITE_BACK || pair >= PAIRS) begin
        outcome.response = response_flit(line, pair, txn, RSP_COMP_ERROR, '0);
        if (write) begin
          bank_lookups[bank]++;
          lookups++;
          errors++;
        end
        return outcome;
      end

      // Own line still pending
      foreach (pendings[i]) begin
        if (pendings[i].line != line) continue;
        if (pendings[i].back_inv && !pendings[i].closing) return null;
        if (!pendings[i].back_inv && grant_open(line)) return null;
      end

      way    = find_way(line);
      slot   = (way >= 0) ? -1 : find_victim(line);
      in_way = way >= 0;
      state  = 2'(STATE_I);
      vector = '0;
      cached = 1'b0;
      if (in_way) begin
        state  = tags[bank][set][way].state;
        vector = tags[bank][set][way].presence;
        cached = tags[bank][set][way].cached;
      end else if (slot >= 0) begin
        state  = victims[slot].state;
        vector = victims[slot].presence;
      end
      others       = vector;
      others[pair] = 1'b0;
      owner        = lowest_one(vector);
      new_state    = state;
      new_vector   = vector;
      grant        = 1'b0;

      // CleanUnique that is not an upgrade is a ReadUnique
      if (opcode == OP_CLEAN_UNIQUE) begin
        if ((in_way || slot >= 0) && vector[pair] && state != 2'(STATE_I)) begin
          outcome.response = response_flit(line, pair, txn, RSP_UPGRADE,
                                           (state == 2'(STATE_S)) ? others : '0);
          if (state == 2'(STATE_S) && others != '0) begin
            outcome.snoops.push_back(snoop_flit(line, others, SNP_INVALIDATE, pair, txn, 0));
          end
          new_state  = 2'(STATE_U);
          new_vector = '0;
          new_vector[pair] = 1'b1;
          grant = 1'b1;
        end else begin
          opcode = OP_READ_UNIQUE;
        end
      end

      // Hit in a way or in the victim buffer
      if (!grant && (in_way || slot >= 0)) begin
        case (opcode)
          OP_READ_SHARED: begin
            grant = 1'b1;
            if (state == 2'(STATE_U) && owner != pair) begin
              outcome.response = response_flit(line, pair, txn, RSP_SHARED_FWD, vector);
              outcome.snoops.push_back(snoop_flit(line, vector, SNP_SHARED, pair, txn, 0));
              if (in_way) begin
                outcome.commands.push_back(command_flit(DAC_WRITE, way, owner, line));
                cached = 1'b1;
              end else begin
                outcome.commands.push_back(command_flit(DAC_WRITE_MEM, 0, owner, line));
              end
              new_state  = 2'(STATE_S);
              new_vector = vector;
              new_vector[pair] = 1'b1;
            end else begin
              if (vector[pair] && state == 2'(STATE_U)) begin
                outcome.response = response_flit(line, pair, txn, RSP_UNIQUE, '0);
              end else begin
                outcome.response = response_flit(line, pair, txn, RSP_SHARED, '0);
              end
              data_command(outcome, in_way, cached, way, pair, line);
              if (!vector[pair]) begin
                new_state  = 2'(STATE_S);
                new_vector = vector;
                new_vector[pair] = 1'b1;
              end
            end
          end
          OP_READ_UNIQUE: begin
            grant = 1'b1;
            if (state == 2'(STATE_U) && vector[pair]) begin
              outcome.response = response_flit(line, pair, txn, RSP_UNIQUE, '0);
              data_command(outcome, in_way, cached, way, pair, line);
            end else if (state == 2'(STATE_U)) begin
              outcome.response = response_flit(line, pair, txn, RSP_UNIQUE_FWD, vector);
              outcome.snoops.push_back(snoop_flit(line, vector, SNP_UNIQUE, pair, txn, 0));
            end else begin
              outcome.response = response_flit(line, pair, txn, RSP_UNIQUE, others);
              if (others != '0) begin
                outcome.snoops.push_back(snoop_flit(line, others, SNP_INVALIDATE, pair, txn, 0));
              end
              data_command(outcome, in_way, cached, way, pair, line);
            end
            new_state  = 2'(STATE_U);
            new_vector = '0;
            new_vector[pair] = 1'b1;
          end
          OP_EVICT: begin
            outcome.response = response_flit(line, pair, txn, RSP_COMP, '0);
            if (vector[pair]) new_vector = remove_pair(state, vector, pair, new_state);
          end
          default: begin
            if (vector[pair]) begin
              outcome.response = response_flit(line, pair, txn, RSP_COMP, '0);
              if (in_way) begin
                outcome.commands.push_back(command_flit(DAC_WRITE, way, pair, line));
                cached = 1'b1;
              end else begin
                outcome.commands.push_back(command_flit(DAC_WRITE_MEM, 0, pair, line));
              end
              new_vector = remove_pair(state, vector, pair, new_state);
            end else begin
              outcome.response = response_flit(line, pair, txn, RSP_COMP_STALE, '0);
            end
          end
        endcase

        if (write) begin
          if (in_way) begin
            tags[bank][set][way].state    = new_state;
            tags[bank][set][way].presence = new_vector;
            tags[bank][set][way].cached   = cached;
            tags[bank][set][way].age      = now;
          end else begin
            victims[slot].state    = new_state;
            victims[slot].presence = new_vector;
            if (new_vector == '0) victims.delete(slot);
          end
        end
      end

      // Miss
      else if (!grant) begin
        if (opcode == OP_EVICT) begin
          outcome.response = response_flit(line, pair, txn, RSP_COMP, '0);
        end else if (opcode == OP_WRITE_BACK) begin
          outcome.response = response_flit(line, pair, txn, RSP_COMP_STALE, '0);
        end else begin
          if (!allocate(outcome, line, pair, opcode, write)) return null;
          grant = 1'b1;
          outcome.response = response_flit(line, pair, txn,
                                           (opcode == OP_READ_SHARED) ? RSP_SHARED : RSP_UNIQUE,
                                           '0);
        end
      end

      // Completion of a CleanUnique upgrade
      else if (write) begin
        if (in_way) begin
          tags[bank][set][way].state    = new_state;
          tags[bank][set][way].presence = new_vector;
          tags[bank][set][way].age      = now;
        end else begin
          victims[slot].state    = new_state;
          victims[slot].presence = new_vector;
        end
      end

      if (write) begin
        if (grant) begin
          sf_ref_pending entry = new();
          entry.id       = next_id++;
          entry.back_inv = 1'b0;
          entry.line     = line;
          entry.waiting  = 24'd1 << pair;
          entry.closing  = 1'b0;
          for (int i = pendings.size() - 1; i >= 0; i--) begin
            if (pendings[i].line == line) pendings.delete(i);
          end
          pendings.push_back(entry);
        end
        bank_lookups[bank]++;
        lookups++;
      end
      return outcome;
    endfunction

    protected function void data_command(sf_ref_outcome outcome, bit in_way, ref bit cached,
                                         input int way, int pair, bit [39:0] line);
      if (!in_way) begin
        outcome.commands.push_back(command_flit(DAC_READ_MEM, 0, pair, line));
      end else if (cached) begin
        outcome.commands.push_back(command_flit(DAC_READ, way, pair, line));
      end else begin
        outcome.commands.push_back(command_flit(DAC_FILL, way, pair, line));
        cached = 1'b1;
      end
    endfunction

    // Allocation of a way for a miss; returns 0 when the request must park
    protected function bit allocate(sf_ref_outcome outcome, bit [39:0] line, int pair,
                                    int opcode, bit write);
      bit            bank;
      bit [7:0]      set;
      int            chosen;
      int            data_victim;
      int            tracking_victim;
      int            spill_slot;
      bit            tracking;
      sf_ref_entry_t old_entry;
      sf_ref_entry_t new_entry;
      bank   = bank_of(line);
      set    = set_of(line);
      chosen = -1;

      for (int w = 0; w < WAYS; w++) begin
        if (!valid(tags[bank][set][w])) begin
          chosen = w;
          break;
        end
      end

      tracking   = 1'b0;
      spill_slot = -1;
      if (chosen < 0) begin
        data_victim     = -1;
        tracking_victim = -1;
        for (int w = 0; w < WAYS; w++) begin
          sf_ref_entry_t entry = tags[bank][set][w];
          if (grant_open(line_from(entry.tag, set, bank))) continue;
          if (entry.cached && entry.state == 2'(STATE_I)) begin
            data_victim = older_way(bank, set, data_victim, w);
          end
          if (entry.presence != '0) begin
            tracking_victim = older_way(bank, set, tracking_victim, w);
          end
        end
        if (bias) begin
          chosen   = (tracking_victim >= 0) ? tracking_victim : data_victim;
          tracking = tracking_victim >= 0;
        end else begin
          chosen   = (data_victim >= 0) ? data_victim : tracking_victim;
          tracking = data_victim < 0 && tracking_victim >= 0;
        end
        if (chosen < 0) return 0;

        // Victim buffer room for the tracking victim
        if (tracking && victims.size() >= vb_depth) begin
          foreach (victims[i]) begin
            if (!grant_open(victims[i].line)) begin
              spill_slot = i;
              break;
            end
          end
          if (spill_slot < 0) return 0;
        end
      end

      old_entry = tags[bank][set][chosen];
      if (spill_slot >= 0) begin
        outcome.snoops.push_back(snoop_flit(victims[spill_slot].line,
                                            victims[spill_slot].presence,
                                            SNP_BACK_INV, 0, 0, 1));
        outcome.spills = 1'b1;
      end
      if (valid(old_entry) && old_entry.cached) begin
        outcome.commands.push_back(replace_flit(chosen, pair, line, old_entry.tag));
      end else begin
        outcome.commands.push_back(command_flit(DAC_FILL, chosen, pair, line));
      end
      outcome.allocates = 1'b1;

      if (write) begin
        if (spill_slot >= 0) begin
          sf_ref_pending entry = new();
          entry.id       = next_id++;
          entry.back_inv = 1'b1;
          entry.line     = victims[spill_slot].line;
          entry.waiting  = victims[spill_slot].presence;
          entry.closing  = 1'b0;
          for (int i = pendings.size() - 1; i >= 0; i--) begin
            if (pendings[i].line == entry.line) pendings.delete(i);
          end
          pendings.push_back(entry);
          victims.delete(spill_slot);
          spills++;
        end
        if (tracking) begin
          sf_ref_victim victim = new();
          victim.line     = line_from(old_entry.tag, set, bank);
          victim.state    = old_entry.state;
          victim.presence = old_entry.presence;
          victims.push_back(victim);
        end
        new_entry          = '0;
        new_entry.tag      = tag_of(line);
        new_entry.state    = (opcode == OP_READ_SHARED) ? 2'(STATE_S) : 2'(STATE_U);
        new_entry.cached   = 1'b1;
        new_entry.presence = '0;
        new_entry.presence[pair] = 1'b1;
        new_entry.age      = epoch(bank);
        new_entry.parity   = ^new_entry[62:0];
        tags[bank][set][chosen] = new_entry;
        allocations++;
      end
      return 1;
    endfunction

  endclass

endpackage
