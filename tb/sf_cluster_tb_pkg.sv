// ============================================================================
// sf_cluster_tb_pkg.sv: cluster bench records, slice checker, random source
// ============================================================================

package sf_cluster_tb_pkg;

  import sf_ref_pkg::*;

  // ==========================================================================
  // Run state shared by the bench
  // ==========================================================================

  longint now;
  int     error_count;
  int     error_printed;

  function automatic void fail(string message);
    error_count++;
    if (error_printed < 40) begin
      $display("ERROR cycle %0d: %s", now, message);
      error_printed++;
    end
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", now, message);
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own xorshift generator, so that a run repeats from its seed whatever the
  // simulator does with $urandom.
  longint unsigned random_state;

  function automatic void random_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random64());
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================

  function automatic bit half_port(int slice);
    return slice[1];
  endfunction

  // North row 0, south row 1
  function automatic int row_of(int slice);
    return slice / 4;
  endfunction

  // Line of the given slice, bank and set; tag bits 9 to 11 of the line fix the hash
  function automatic bit [39:0] make_line(int slice, bit bank, bit [7:0] set, bit [30:0] tag);
    bit [39:0] line;
    bit [2:0]  error;
    line      = {tag, set, bank};
    error     = slice_of_line(line) ^ 3'(slice);
    line[11:9] = line[11:9] ^ error;
    return line;
  endfunction

  function automatic bit [30:0] random_tag();
    return 31'(random64());
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  class tb_request;
    bit [79:0] flit;
    bit [79:0] request;
    bit [39:0] line;
    int        opcode;
    int        pair;
    int        txn;
    int        port;
    int        slice;
    int        order;
    bit        race;
    bit        may_park;
    bit        hold_comp_ack;
    longint    accept_cycle;
    longint    response_cycle;
    bit [79:0] response;
  endclass

  class tb_item;
    bit [79:0] flit;
    int        channel;
    int        port;
    int        order;
    int        serial;
    longint    cycle;
  endclass

  class tb_ack;
    bit [47:0] flit;
    longint    cycle;
  endclass

  class tb_candidate;
    sf_ref_slice model;
    tb_ack       acks[$];
    tb_item      snoops[$];
    tb_item      commands[$];
    string       text;
  endclass

  // ==========================================================================
  // Model copy
  // ==========================================================================

  function automatic sf_ref_slice copy_model(sf_ref_slice original);
    sf_ref_slice copy;
    copy = new original;
    copy.victims.delete();
    copy.pendings.delete();
    copy.commits.delete();
    foreach (original.victims[i]) begin
      sf_ref_victim victim = new original.victims[i];
      copy.victims.push_back(victim);
    end
    foreach (original.pendings[i]) begin
      sf_ref_pending entry = new original.pendings[i];
      copy.pendings.push_back(entry);
    end
    foreach (original.commits[i]) begin
      sf_ref_commit commit = new original.commits[i];
      copy.commits.push_back(commit);
    end
    return copy;
  endfunction

  // ==========================================================================
  // Slice checker
  // ==========================================================================

  // Lookups are taken in the order in which their responses appear. The bench
  // keeps that order exact wherever it decides an outcome: a bank with a hot
  // set gets requests from one port only, the two ports never allocate in one
  // set at nearly the same time, and they meet on one line only on the race
  // lines, which are tried in both orders. Snoops and commands are matched by
  // content and held to the order of their lookups on each port.
  class tb_slice_checker;

    int          index;
    sf_ref_slice model;

    tb_request   work[$];
    tb_request   waiting[$];
    tb_item      seen_snoops[$];
    tb_item      seen_commands[$];
    tb_item      due_snoops[$];
    tb_item      due_commands[$];
    tb_ack       acks[$];
    tb_item      matched[$];

    tb_candidate candidates[$];
    tb_request   held[$];
    longint      held_since;

    int          serial;
    int          answered[2];
    int          race_pairs;
    int          doubts;
    int          narrowed;

    // Race lines: open request of each port, keyed {port, line}
    tb_request   race_open[bit [40:0]];

    // Requests sent to the slice whose lookups are not applied yet
    tb_request   unapplied[2][$];

    function new(int number);
      index = number;
      model = new();
      model.ack_window = 16;
      clear();
    endfunction

    function void clear();
      model.reset();
      work.delete();
      waiting.delete();
      seen_snoops.delete();
      seen_commands.delete();
      due_snoops.delete();
      due_commands.delete();
      acks.delete();
      matched.delete();
      candidates.delete();
      held.delete();
      race_open.delete();
      unapplied[0].delete();
      unapplied[1].delete();
      serial        = 0;
      answered[0]   = 0;
      answered[1]   = 0;
      race_pairs    = 0;
      doubts        = 0;
      narrowed      = 0;
    endfunction

    // ------------------------------------------------------------------ inputs
    function void take_request(tb_request request);
      unapplied[request.port].push_back(request);
    endfunction

    function void take_response(tb_request request);
      request.order = answered[request.port]++;
      work.push_back(request);
    endfunction

    function void take_snoop(bit [79:0] flit, longint cycle);
      tb_item item = new();
      item.flit   = flit;
      item.cycle  = cycle;
      item.serial = serial++;
      if (!match_seen(item, due_snoops)) seen_snoops.push_back(item);
    endfunction

    function void take_command(bit [79:0] flit, longint cycle);
      tb_item item = new();
      item.flit   = flit;
      item.cycle  = cycle;
      item.serial = serial++;
      item.channel = 1;
      if (candidates.size() == 0 && model.take_commit(flit)) return;
      if (!match_seen(item, due_commands)) seen_commands.push_back(item);
    endfunction

    function void take_ack(bit [47:0] flit, longint cycle);
      tb_ack ack = new();
      ack.flit  = flit;
      ack.cycle = cycle;
      acks.push_back(ack);
      if (candidates.size() > 0) begin
        foreach (candidates[i]) candidates[i].acks.push_back(ack);
        return;
      end
      give_acks(model, acks);
      take_commits();
    endfunction

    // ------------------------------------------------------------------ work
    function void step(longint cycle);
      if (candidates.size() > 0) resolve(cycle);
      while (candidates.size() == 0 && work.size() > 0) begin
        tb_request request = work.pop_front();
        if (request.race) begin
          race_lookup(request);
        end else begin
          lookup_one(request);
        end
      end
    endfunction

    function bit idle();
      return work.size() == 0 && waiting.size() == 0 && candidates.size() == 0;
    endfunction

    // ------------------------------------------------------------------ acks
    // An ack reaches the model only once the lookup that opened its entry has
    // been applied, because lookups are applied when their responses appear.
    static function bit ack_ready(sf_ref_slice target, bit [47:0] flit);
      bit [39:0] line;
      int        pair;
      bit        back_inv;
      line     = flit[39:0];
      pair     = int'(flit[44:40]);
      back_inv = flit[46:45] != 2'(ACK_COMP);
      foreach (target.pendings[i]) begin
        if (target.pendings[i].line != line || target.pendings[i].closing) continue;
        if (target.pendings[i].back_inv != back_inv) continue;
        if (target.pendings[i].waiting[pair]) return 1;
      end
      return 0;
    endfunction

    static function void give_acks(sf_ref_slice target, ref tb_ack list[$]);
      bit progress;
      do begin
        progress = 0;
        for (int i = 0; i < list.size(); i++) begin
          if (ack_ready(target, list[i].flit)) begin
            void'(target.ack(list[i].flit, list[i].cycle));
            list.delete(i);
            progress = 1;
            break;
          end
        end
      end while (progress);
    endfunction

    function void take_commits();
      for (int i = seen_commands.size() - 1; i >= 0; i--) begin
        if (model.take_commit(seen_commands[i].flit)) seen_commands.delete(i);
      end
    endfunction

    // ------------------------------------------------------------------ matching
    function bit match_seen(tb_item item, ref tb_item due[$]);
      foreach (due[i]) begin
        if (due[i].flit == item.flit) begin
          due[i].serial = item.serial;
          due[i].cycle  = item.cycle;
          check_order(due[i]);
          due.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit match_due(tb_item item, ref tb_item seen[$]);
      foreach (seen[i]) begin
        if (seen[i].flit == item.flit) begin
          item.serial = seen[i].serial;
          item.cycle  = seen[i].cycle;
          check_order(item);
          seen.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // Snoops, and commands, of lookups from one port leave in lookup order
    function void check_order(tb_item item);
      foreach (matched[i]) begin
        if (matched[i].port != item.port || matched[i].channel != item.channel) continue;
        if (matched[i].order == item.order) continue;
        if ((matched[i].serial < item.serial) != (matched[i].order < item.order)) begin
          fail($sformatf("slice %0d: %s of response %0d on port %0d (cycle %0d) and %s of response %0d (cycle %0d) leave in the other order: %s / %s",
                         index, item.channel ? "command" : "snoop", item.order, item.port,
                         item.cycle, item.channel ? "command" : "snoop", matched[i].order,
                         matched[i].cycle,
                         item.channel ? command_text(item.flit) : snoop_text(item.flit),
                         item.channel ? command_text(matched[i].flit) : snoop_text(matched[i].flit)));
          break;
        end
      end
      matched.push_back(item);
      if (matched.size() > 48) void'(matched.pop_front());
    endfunction

    // ------------------------------------------------------------------ lookups
    function void lookup_one(tb_request request);
      tb_request   list[$];
      tb_candidate found[$];
      list.push_back(request);
      explore(model, acks, list, found);
      decide(list, found);
    endfunction

    // A race line is one that both ports may request. A response is held while
    // a request of the other port, old enough to have been looked up first, is
    // still open; the two are then tried in both orders.
    function void race_lookup(tb_request request);
      bit [40:0] key;
      tb_request list[$];
      tb_request other_list[$];
      tb_candidate found[$];
      key = {1'(1 - request.port), request.line};
      for (int i = 0; i < waiting.size(); i++) begin
        if (waiting[i].line == request.line) begin
          list.push_back(waiting[i]);
          waiting.delete(i);
          break;
        end
      end
      if (list.size() == 0 && race_open.exists(key) &&
          race_open[key].accept_cycle + 3 <= request.response_cycle - 3) begin
        waiting.push_back(request);
        return;
      end
      if (list.size() == 0) begin
        list.push_back(request);
        explore(model, acks, list, found);
        decide(list, found);
        return;
      end
      race_pairs++;
      other_list.push_back(request);
      other_list.push_back(list[0]);
      list.push_back(request);
      explore(model, acks, list, found);
      explore(model, acks, other_list, found);
      decide(list, found);
    endfunction

    // Latest S2 of a lookup: its response, and any snoop or data-array command
    // of it that is already seen, leaves the port 3 or more cycles after S2.
    // A snoop names the requester's pair and transaction. A command of the
    // requester's pair on the line, other than WriteMem, is the lookup's own,
    // because earlier lookups of the line had their commands matched when
    // they were checked. When the response channel backs up, the command
    // often leaves long before the response, and the narrower window keeps
    // the grants that may have closed by S2 within the model's ten doubts.
    function longint latest_s2(tb_request request);
      longint high;
      high = request.response_cycle - 3;
      foreach (seen_snoops[i]) begin
        bit [79:0] flit = seen_snoops[i].flit;
        if (flit[79] || flit[39:0] != request.line) continue;
        if (int'(flit[70:66]) != request.pair || int'(flit[78:71]) != request.txn) continue;
        if (seen_snoops[i].cycle - 3 < high) high = seen_snoops[i].cycle - 3;
      end
      foreach (seen_commands[i]) begin
        bit [79:0] flit = seen_commands[i].flit;
        if (flit[70:31] != request.line || int'(flit[75:71]) != request.pair) continue;
        if (!flit[79] && flit[30:28] == 3'(DAC_WRITE_MEM)) continue;
        if (seen_commands[i].cycle < request.accept_cycle) continue;
        if (seen_commands[i].cycle - 3 < high) high = seen_commands[i].cycle - 3;
      end
      if (high < request.accept_cycle + 3) high = request.response_cycle - 3;
      return high;
    endfunction

    // Earliest S2 of a lookup still to come, other than the listed ones. The
    // two ports' responses come in no order between them, so one port's
    // lookups may be checked well after the other's later ones, and the model
    // keeps every entry that such a lookup may still find open.
    function longint floor_s2(tb_request list[$]);
      longint floor;
      floor = now + 3;
      for (int p = 0; p < 2; p++) begin
        foreach (unapplied[p][i]) begin
          bit listed = 1'b0;
          foreach (list[k]) if (list[k] == unapplied[p][i]) listed = 1'b1;
          if (!listed && unapplied[p][i].accept_cycle + 3 < floor) floor = unapplied[p][i].accept_cycle + 3;
        end
      end
      return floor;
    endfunction

    function void take_applied(tb_request list[$]);
      foreach (list[k]) begin
        for (int i = 0; i < unapplied[list[k].port].size(); i++) begin
          if (unapplied[list[k].port][i] == list[k]) begin
            unapplied[list[k].port].delete(i);
            break;
          end
        end
      end
    endfunction

    // Every path of legal outcomes through the listed lookups, in that order,
    // whose responses are the ones seen
    function void explore(sf_ref_slice start, tb_ack start_acks[$], tb_request list[$],
                          ref tb_candidate found[$]);
      tb_candidate paths[$];
      tb_candidate first = new();
      longint      floor = floor_s2(list);
      first.model = start;
      first.acks  = start_acks;
      first.text  = "";
      paths.push_back(first);
      foreach (list[k]) begin
        tb_candidate next[$];
        foreach (paths[n]) begin
          sf_ref_slice base = paths[n].model;
          int count;
          bit seen;
          longint high;
          high  = (list.size() == 1) ? latest_s2(list[k]) : list[k].response_cycle - 3;
          count = base.lookup(list[k].request, list[k].accept_cycle + 3, high, list[k].port, floor);
          seen  = 0;
          for (int c = 0; c < count; c++) if (base.choices[c].response == list[k].response) seen = 1;
          // The model weighs at most ten doubtful ack times; a narrower part of
          // the same window leaves fewer of them
          for (int narrow = 8; !seen && narrow >= 0; narrow -= 4) begin
            sf_ref_slice trial = copy_model(paths[n].model);
            count = trial.lookup(list[k].request, high - narrow, high, list[k].port, floor);
            for (int c = 0; c < count; c++) if (trial.choices[c].response == list[k].response) seen = 1;
            if (seen) begin
              base = trial;
              narrowed++;
            end
          end
          for (int c = 0; c < count; c++) begin
            tb_candidate path;
            sf_ref_outcome outcome = base.choices[c];
            if (outcome.response != list[k].response) continue;
            path = new();
            path.model    = copy_model(base);
            path.acks     = paths[n].acks;
            path.snoops   = paths[n].snoops;
            path.commands = paths[n].commands;
            path.text     = {paths[n].text, " | ", outcome.text()};
            path.model.apply(outcome);
            settle_closed(path.model, outcome.closed_ids, list[k].port, high);
            foreach (outcome.snoops[s]) begin
              tb_item item = new();
              item.flit  = outcome.snoops[s];
              item.port  = list[k].port;
              item.order = list[k].order;
              item.cycle = -1;
              path.snoops.push_back(item);
            end
            foreach (outcome.commands[s]) begin
              tb_item item = new();
              item.flit  = outcome.commands[s];
              item.port    = list[k].port;
              item.order   = list[k].order;
              item.channel = 1;
              item.cycle   = -1;
              path.commands.push_back(item);
            end
            if (outcome.commands.size() > 1) begin
              fail($sformatf("slice %0d: model gives %0d data-array commands for one lookup",
                             index, outcome.commands.size()));
            end
            give_acks(path.model, path.acks);
            next.push_back(path);
          end
        end
        paths = next;
      end
      foreach (paths[n]) found.push_back(paths[n]);
    endfunction

    // An entry that an applied outcome took as closed is closed for every later
    // lookup of that port too, and for the other port's once their S2 is past
    // this one's. The model would keep it open to doubt until it ages out,
    // and it keeps only ten such doubts, so newer grants of a busy set would
    // be wrongly held open.
    static function void settle_closed(sf_ref_slice target, int closed[$], int port, longint high);
      foreach (closed[k]) target.settle(closed[k], port, high);
    endfunction

    static function bit same_items(tb_candidate a, tb_candidate b);
      if (a.snoops.size() != b.snoops.size()) return 0;
      if (a.commands.size() != b.commands.size()) return 0;
      foreach (a.snoops[i]) if (a.snoops[i].flit != b.snoops[i].flit) return 0;
      foreach (a.commands[i]) if (a.commands[i].flit != b.commands[i].flit) return 0;
      return 1;
    endfunction

    function void decide(tb_request list[$], tb_candidate found[$]);
      tb_candidate distinct[$];
      take_applied(list);
      foreach (found[i]) begin
        bit known = 0;
        foreach (distinct[j]) if (same_items(found[i], distinct[j])) known = 1;
        if (!known) distinct.push_back(found[i]);
      end
      if (distinct.size() == 0) begin
        string text;
        text = "";
        foreach (list[k]) begin
          text = {text, $sformatf(" [port %0d accepted %0d answered %0d: %s -> %s]",
                                  list[k].port, list[k].accept_cycle, list[k].response_cycle,
                                  request_text(list[k].request), response_text(list[k].response))};
        end
        void'(model.lookup(list[0].request, list[0].accept_cycle + 3,
                           list[0].response_cycle - 3, list[0].port, floor_s2(list)));
        if (model.refusal != "") text = {text, " model: ", model.refusal};
        else if (model.choices.size() > 0) text = {text, " model: ", model.choices[0].text()};
        else text = {text, " model: parked", set_text(list[0].line)};
        fail($sformatf("slice %0d: no legal outcome gives the responses seen:%s", index, text));
        return;
      end
      if (distinct.size() == 1) begin
        commit(distinct[0]);
        return;
      end
      doubts++;
      candidates = distinct;
      held       = list;
      held_since = now;
    endfunction

    // Several outcomes give the responses seen; the snoops and commands that
    // appear decide between them. The flits of the oldest unchecked lookup come
    // first in each channel of the slice, so the outcome whose flits were seen
    // earliest is taken.
    function void resolve(longint cycle);
      int best;
      int best_last;
      int best_sum;
      best      = -1;
      best_last = 0;
      best_sum  = 0;
      foreach (candidates[i]) begin
        int last_snoop;
        int last_command;
        int sum_snoop;
        int sum_command;
        int last;
        last_snoop   = latest_match(candidates[i].snoops, seen_snoops, sum_snoop);
        last_command = latest_match(candidates[i].commands, seen_commands, sum_command);
        if (last_snoop == -2 || last_command == -2) continue;
        last = (last_snoop > last_command) ? last_snoop : last_command;
        if (best < 0 || last < best_last ||
            (last == best_last && sum_snoop + sum_command < best_sum)) begin
          best      = i;
          best_last = last;
          best_sum  = sum_snoop + sum_command;
        end
      end
      if (best >= 0) begin
        commit(candidates[best]);
        candidates.delete();
        held.delete();
        return;
      end
      if (cycle - held_since > 4000) begin
        string text;
        text = "";
        foreach (candidates[i]) text = {text, "\n    outcome", candidates[i].text};
        foreach (seen_snoops[i]) text = {text, "\n    seen ", snoop_text(seen_snoops[i].flit)};
        foreach (seen_commands[i]) text = {text, "\n    seen ", command_text(seen_commands[i].flit)};
        fail($sformatf("slice %0d: snoops and commands match none of the outcomes of %s (answered %0d):%s",
                       index, request_text(held[0].request), held[0].response_cycle, text));
        candidates.delete();
        held.delete();
      end
    endfunction

    // Serial of the latest seen flit that the items need, taking the earliest
    // match of each; -1 for no items, -2 when one is not seen yet
    static function int latest_match(tb_item due[$], tb_item seen[$], output int sum);
      bit used[$];
      int last;
      last = -1;
      sum  = 0;
      foreach (seen[i]) used.push_back(0);
      foreach (due[i]) begin
        bit hit = 0;
        foreach (seen[j]) begin
          if (!used[j] && seen[j].flit == due[i].flit) begin
            used[j] = 1;
            hit = 1;
            if (seen[j].serial > last) last = seen[j].serial;
            sum += seen[j].serial;
            break;
          end
        end
        if (!hit) return -2;
      end
      return last;
    endfunction

    function void commit(tb_candidate chosen);
      model = chosen.model;
      acks  = chosen.acks;
      foreach (chosen.snoops[i]) begin
        if (!match_due(chosen.snoops[i], seen_snoops)) due_snoops.push_back(chosen.snoops[i]);
      end
      foreach (chosen.commands[i]) begin
        if (!match_due(chosen.commands[i], seen_commands)) begin
          due_commands.push_back(chosen.commands[i]);
        end
      end
      give_acks(model, acks);
      take_commits();
    endfunction

    // Ways of the line's set and the entries that lock them, for failure reports
    function string set_text(bit [39:0] line);
      string text;
      bit    bank;
      bit [7:0] set;
      bank = bank_of(line);
      set  = set_of(line);
      text = $sformatf("\n    bank %0d set %0d epoch %0d victims %0d bias %0d", bank, set,
                       model.epoch(bank), model.victims.size(), model.bias);
      for (int w = 0; w < WAYS; w++) begin
        sf_ref_entry_t entry = model.tags[bank][set][w];
        text = {text, $sformatf("\n    way %0d tag %08h state %0d cached %0d presence %06h age %0d",
                                w, entry.tag, entry.state, entry.cached, entry.presence, entry.age)};
      end
      foreach (model.pendings[i]) begin
        if (bank_of(model.pendings[i].line) != bank || set_of(model.pendings[i].line) != set) continue;
        text = {text, $sformatf("\n    entry line %010h back_inv %0d waiting %06h closing %0d at %0d",
                                model.pendings[i].line, model.pendings[i].back_inv,
                                model.pendings[i].waiting, model.pendings[i].closing,
                                model.pendings[i].close_cycle)};
      end
      foreach (acks[i]) text = {text, $sformatf("\n    ack held back %s at %0d", ack_text(acks[i].flit), acks[i].cycle)};
      return text;
    endfunction

    // ------------------------------------------------------------------ end of run
    function void audit();
      foreach (due_snoops[i]) begin
        fail($sformatf("slice %0d: snoop never seen: %s", index, snoop_text(due_snoops[i].flit)));
      end
      foreach (due_commands[i]) begin
        fail($sformatf("slice %0d: data-array command never seen: %s", index,
                       command_text(due_commands[i].flit)));
      end
      foreach (seen_snoops[i]) begin
        fail($sformatf("slice %0d: snoop of no lookup (cycle %0d): %s", index,
                       seen_snoops[i].cycle, snoop_text(seen_snoops[i].flit)));
      end
      foreach (seen_commands[i]) begin
        fail($sformatf("slice %0d: data-array command of no lookup or commit, so more than one per lookup (cycle %0d): %s",
                       index, seen_commands[i].cycle, command_text(seen_commands[i].flit)));
      end
      foreach (model.commits[i]) begin
        fail($sformatf("slice %0d: WriteMem of the InvAckDirty from pair %0d on line %010h never seen",
                       index, model.commits[i].pair, model.commits[i].line));
      end
      foreach (acks[i]) begin
        fail($sformatf("slice %0d: ack matches no entry of the model: %s", index,
                       ack_text(acks[i].flit)));
      end
      if (!idle()) begin
        fail($sformatf("slice %0d: %0d responses still unchecked", index,
                       work.size() + waiting.size() + held.size()));
      end
      if (model.open_entries() != 0) begin
        fail($sformatf("slice %0d: %0d entries of the model still wait for acks", index,
                       model.open_entries()));
      end
    endfunction

  endclass

endpackage
