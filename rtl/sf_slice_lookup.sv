// ============================================================================
// sf_slice_lookup.sv: S2 to S4 of the lookup pipeline
// ============================================================================

module sf_slice_lookup
  import sf_pkg::*;
#(
  parameter int VB_DEPTH = 12,
  parameter int VB_INDEX_W = $clog2(VB_DEPTH),
  parameter int PLACE_W = (VB_INDEX_W > 3) ? VB_INDEX_W : 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  cfg_bias,

  // ---------------------------------------------------------------- S1
  input  logic                  s1_valid,
  input  logic                  s1_commit,
  input  logic                  s1_replay,
  input  logic [2:0]            s1_replay_index,
  input  logic [PENDING_W-1:0]  s1_entry,
  input  logic [LINE_W-1:0]     s1_line,
  input  logic [2:0]            s1_opcode,
  input  logic [PAIR_W-1:0]     s1_pair,
  input  logic [TXN_W-1:0]      s1_txn,
  input  logic                  s1_port,

  // ---------------------------------------------------------------- stages in flight
  output logic                  s2_valid,
  output logic                  s2_commit,
  output logic                  s2_replay,
  output logic                  s3_valid,
  output logic                  s3_commit,
  output logic                  s3_replay,
  output logic                  s4_valid,

  // ---------------------------------------------------------------- tag SRAMs
  input  logic [511:0]          read_data,
  input  logic [WAYS-1:0]       read_bad,
  input  logic                  pending_valid,
  input  logic [SET_W-1:0]      pending_set,
  input  logic [1:0]            pending_sram,
  input  logic [127:0]          held_word,
  output logic                  write_valid,
  output logic [SET_W-1:0]      write_set,
  output logic [1:0]            write_sram,
  output logic [127:0]          write_word,

  // ---------------------------------------------------------------- victim buffer
  output logic [LINE_W-1:0]     search_line,
  input  logic                  victim_hit,
  input  logic [VB_DEPTH-1:0]   victim_match,
  input  logic [VB_INDEX_W-1:0] victim_index,
  input  logic                  victim_owned,
  input  logic [PAIRS-1:0]      victim_presence,
  input  logic                  victim_full,
  input  logic                  victim_blocked,
  input  logic [VB_INDEX_W-1:0] victim_spill_index,
  input  logic [LINE_W-1:0]     victim_spill_line,
  input  logic [PAIRS-1:0]      victim_spill_presence,
  output logic                  victim_insert,
  output logic                  victim_update,
  output logic [VB_DEPTH-1:0]   victim_write_target,
  output logic [LINE_W-1:0]     victim_write_line,
  output logic                  victim_write_owned,
  output logic [PAIRS-1:0]      victim_write_presence,
  output logic                  victim_write_free,
  output logic                  victim_write_lock,

  // ---------------------------------------------------------------- pending table
  input  logic                  pending_hit,
  input  logic [PENDING_W-1:0]  pending_index,
  input  logic [WAYS-1:0]       pending_way_mask,
  output logic                  grant_valid,
  output logic [PAIRS-1:0]      grant_vector,
  output logic                  grant_in_victim,
  output logic [PLACE_W-1:0]    grant_place,
  output logic                  spill_valid,
  input  logic [PENDING_W-1:0]  spill_entry,
  output logic [PENDING-1:0]    commit_slot,
  output logic [PAIRS-1:0]      commit_vector,
  output logic [LINE_W-1:0]     s3_line_out,

  // ---------------------------------------------------------------- replay buffer
  output logic                  park_valid,
  output logic                  park_replay,
  output logic [2:0]            park_index,
  output logic                  park_resource,
  output logic [PENDING_W-1:0]  park_link,
  output logic [2:0]            park_opcode,
  output logic [PAIR_W-1:0]     park_pair,
  output logic [TXN_W-1:0]      park_txn,
  output logic                  park_port,
  output logic                  done_valid,

  // ---------------------------------------------------------------- outputs, S4
  output logic                  rsp_push,
  output logic [FLIT_W:0]       rsp_data,
  output logic                  snp_push,
  output logic [FLIT_W-1:0]     snp_data,
  output logic                  dac_push,
  output logic [FLIT_W-1:0]     dac_data,
  output logic                  event_lookup,
  output logic                  event_miss,
  output logic                  event_backinv,
  output logic                  event_parity
);

  // ---------------------------------------------------------------- S2 register
  logic                  s2_clk;
  logic [2:0]            s2_replay_index;
  logic [PENDING_W-1:0]  s2_entry;
  logic [LINE_W-1:0]     s2_line;
  logic [2:0]            s2_opcode;
  logic [PAIR_W-1:0]     s2_pair;
  logic [TXN_W-1:0]      s2_txn;
  logic                  s2_port;
  logic [PAIRS-1:0]      s2_vector;
  logic                  s2_error;
  logic [3:0]            s2_from_s4;
  logic [3:0]            s2_from_held;
  logic [3:0]            s1_from_s4;
  logic [3:0]            s1_from_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  sf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_commit       <= s1_commit;
    s2_replay       <= s1_replay;
    s2_replay_index <= s1_replay_index;
    s2_entry        <= s1_entry;
    s2_line         <= s1_line;
    s2_opcode       <= s1_opcode;
    s2_pair         <= s1_pair;
    s2_txn          <= s1_txn;
    s2_port         <= s1_port;
    s2_error        <= (s1_opcode > OP_WRITE_BACK) | (s1_pair >= PAIR_W'(PAIRS));
    s2_from_s4      <= s1_from_s4;
    s2_from_held    <= s1_from_held;
    for (int pair = 0; pair < PAIRS; pair++) begin
      s2_vector[pair] <= s1_pair == PAIR_W'(pair);
    end
  end

  // ---------------------------------------------------------------- epochs
  // Each bank counts its answered lookups, and the epoch is the count over 16.
  logic [8:0]            lookup_count [2];
  logic [AGE_W-1:0]      s2_epoch;

  assign s2_epoch = lookup_count[s2_line[0]][8:4];

  // ---------------------------------------------------------------- S2 bypass
  // S4 writes at the next edge and the held word was written at the last one,
  // so both are newer than the word read. The sources are matched one cycle
  // early, in S1, against the lookup then in S3 and the write register (below).
  // The bank matches by slot parity.
  logic [LINE_W-1:0]     s4_line;
  logic [2:0]            s4_way;
  logic [127:0]          s4_word;
  logic                  s3_write;
  logic [2:0]            s3_target_way;
  logic [3:0]            bypassed;
  logic [511:0]          s2_words;

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      if (s2_from_s4[sram]) begin
        s2_words[128*sram +: 128] = s4_word;
      end else if (s2_from_held[sram]) begin
        s2_words[128*sram +: 128] = held_word;
      end else begin
        s2_words[128*sram +: 128] = read_data[128*sram +: 128];
      end
      bypassed[sram] = s2_from_s4[sram] | s2_from_held[sram];
    end
  end

  // ---------------------------------------------------------------- S2 ways
  logic [TAG_W-1:0]      s2_tag [WAYS];
  logic [1:0]            s2_state_way [WAYS];
  logic [WAYS-1:0]       s2_cached_way;
  logic [PAIRS-1:0]      s2_presence_way [WAYS];
  logic [AGE_W-1:0]      s2_age [WAYS];
  logic [WAYS-1:0]       s2_free;
  logic [WAYS-1:0]       s2_bad;
  logic [WAYS-1:0]       s2_match;
  logic [WAYS-1:0]       s2_present;
  logic [WAYS-1:0]       s2_others;
  logic [WAYS-1:0]       s2_data_candidate;
  logic [WAYS-1:0]       s2_track_candidate;
  logic [WAYS-1:0]       s2_first_free;
  logic [AGE_W-1:0]      s2_distance [WAYS];
  logic [27:0]           s2_beats;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      s2_tag[way]             = s2_words[64*way +: TAG_W];
      s2_state_way[way]       = s2_words[64*way+31 +: 2];
      s2_cached_way[way]      = s2_words[64*way+33];
      s2_presence_way[way]    = s2_words[64*way+34 +: PAIRS];
      s2_age[way]             = s2_words[64*way+58 +: AGE_W];
      s2_bad[way]             = read_bad[way] & ~bypassed[way/2];
      s2_free[way]            = s2_bad[way] | ((s2_state_way[way] == ST_I) & ~s2_cached_way[way]);
      s2_match[way]           = ~s2_free[way] & (s2_tag[way] == s2_line[39:9]);
      s2_present[way]         = |(s2_presence_way[way] & s2_vector);
      s2_others[way]          = |(s2_presence_way[way] & ~s2_vector);
      s2_distance[way]        = s2_epoch - s2_age[way];
      s2_data_candidate[way]  = ~s2_free[way] & ~pending_way_mask[way] & s2_cached_way[way]
                              & (s2_state_way[way] == ST_I);
      s2_track_candidate[way] = ~s2_free[way] & ~pending_way_mask[way] & (|s2_presence_way[way]);
    end
  end

  // The larger distance is older, and the lower way wins a tie.
  always_comb begin
    int pair_index;
    pair_index = 0;
    s2_beats   = '0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        s2_beats[pair_index] = s2_distance[first] >= s2_distance[second];
        pair_index           = pair_index + 1;
      end
    end
  end

  sf_slice_first #(.WIDTH (WAYS)) u_first_free (
    .request (s2_free),
    .grant   (s2_first_free)
  );

  // ---------------------------------------------------------------- S2 found entry
  // A line is in at most one place, so the way and the victim buffer are merged.
  logic                  s2_in_way;
  logic                  s2_in_victim;
  logic [2:0]            s2_way;
  logic [1:0]            s2_way_state;
  logic                  s2_way_cached;
  logic [PAIRS-1:0]      s2_way_presence;
  logic                  s2_way_present;
  logic                  s2_way_others;
  logic [1:0]            s2_state;
  logic [PAIRS-1:0]      s2_presence;
  logic                  s2_present_any;
  logic                  s2_others_any;

  assign search_line = s2_line;

  always_comb begin
    s2_way          = '0;
    s2_way_state    = '0;
    s2_way_cached   = 1'b0;
    s2_way_presence = '0;
    s2_way_present  = 1'b0;
    s2_way_others   = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      s2_way          = s2_way | ({3{s2_match[way]}} & 3'(way));
      s2_way_state    = s2_way_state | ({2{s2_match[way]}} & s2_state_way[way]);
      s2_way_cached   = s2_way_cached | (s2_match[way] & s2_cached_way[way]);
      s2_way_presence = s2_way_presence | ({PAIRS{s2_match[way]}} & s2_presence_way[way]);
      s2_way_present  = s2_way_present | (s2_match[way] & s2_present[way]);
      s2_way_others   = s2_way_others | (s2_match[way] & s2_others[way]);
    end
  end

  assign s2_in_way      = |s2_match;
  assign s2_in_victim   = ~s2_in_way & victim_hit;
  assign s2_state       = s2_in_way ? s2_way_state : (victim_hit ? (victim_owned ? ST_U : ST_S) : ST_I);
  assign s2_presence    = s2_in_way ? s2_way_presence : victim_presence;
  assign s2_present_any = s2_in_way ? s2_way_present : |(victim_presence & s2_vector);
  assign s2_others_any  = s2_in_way ? s2_way_others : |(victim_presence & ~s2_vector);

  // ---------------------------------------------------------------- S3 register
  logic                  s3_clk;
  logic [2:0]            s3_replay_index;
  logic [PENDING-1:0]    s3_commit_slot;
  logic [LINE_W-1:0]     s3_line;
  logic [2:0]            s3_opcode;
  logic [PAIR_W-1:0]     s3_pair;
  logic [TXN_W-1:0]      s3_txn;
  logic                  s3_port;
  logic [PAIRS-1:0]      s3_vector;
  logic                  s3_error;
  logic [AGE_W-1:0]      s3_epoch;
  logic [511:0]          s3_words;
  logic                  s3_in_way;
  logic                  s3_in_victim;
  logic [2:0]            s3_way;
  logic [1:0]            s3_state;
  logic                  s3_cached;
  logic [PAIRS-1:0]      s3_presence;
  logic                  s3_present;
  logic                  s3_others;
  logic [VB_DEPTH-1:0]   s3_victim_match;
  logic [VB_INDEX_W-1:0] s3_victim_index;
  logic                  s3_pending_hit;
  logic [PENDING_W-1:0]  s3_pending_index;
  logic                  s3_free_any;
  logic [WAYS-1:0]       s3_first_free;
  logic [WAYS-1:0]       s3_data_candidate;
  logic [WAYS-1:0]       s3_track_candidate;
  logic [27:0]           s3_beats;
  logic                  s3_bad;

  // The commit's pending entry is decoded here, off the ack path of S3.
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid       <= 1'b0;
      s3_commit_slot <= '0;
    end else begin
      s3_valid <= s2_valid;
      for (int entry = 0; entry < PENDING; entry++) begin
        s3_commit_slot[entry] <= s2_valid & s2_commit & (s2_entry == PENDING_W'(entry));
      end
    end
  end

  sf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_commit          <= s2_commit;
    s3_replay          <= s2_replay;
    s3_replay_index    <= s2_replay_index;
    s3_line            <= s2_line;
    s3_opcode          <= s2_opcode;
    s3_pair            <= s2_pair;
    s3_txn             <= s2_txn;
    s3_port            <= s2_port;
    s3_vector          <= s2_vector;
    s3_error           <= s2_error;
    s3_epoch           <= s2_epoch;
    s3_words           <= s2_words;
    s3_in_way          <= s2_in_way & ~s2_commit;
    s3_in_victim       <= s2_in_victim & ~s2_commit;
    s3_way             <= s2_way;
    s3_state           <= s2_state;
    s3_cached          <= s2_in_way & s2_way_cached;
    s3_presence        <= s2_presence;
    s3_present         <= s2_present_any;
    s3_others          <= s2_others_any;
    s3_victim_match    <= victim_match;
    s3_victim_index    <= victim_index;
    s3_pending_hit     <= pending_hit;
    s3_pending_index   <= pending_index;
    s3_free_any        <= |s2_free;
    s3_first_free      <= s2_first_free;
    s3_data_candidate  <= s2_data_candidate;
    s3_track_candidate <= s2_track_candidate;
    s3_beats           <= s2_beats;
    s3_bad             <= |s2_bad;
  end

  // ---------------------------------------------------------------- S3 victim choice
  logic [WAYS*WAYS-1:0]  s3_older;
  logic [WAYS-1:0]       s3_data_pick;
  logic [WAYS-1:0]       s3_track_pick;
  logic                  s3_data_any;
  logic                  s3_track_any;
  logic                  s3_use_data;
  logic                  s3_use_track;
  logic [WAYS-1:0]       s3_alloc_pick;
  logic [2:0]            s3_alloc_way;
  entry_t                s3_victim;

  always_comb begin
    int pair_index;
    pair_index = 0;
    s3_older   = '0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        s3_older[WAYS*first + second] = s3_beats[pair_index];
        s3_older[WAYS*second + first] = ~s3_beats[pair_index];
        pair_index                    = pair_index + 1;
      end
    end
  end

  sf_slice_oldest #(.WIDTH (WAYS)) u_data_oldest (
    .candidate (s3_data_candidate),
    .older     (s3_older),
    .oldest    (s3_data_pick)
  );

  sf_slice_oldest #(.WIDTH (WAYS)) u_track_oldest (
    .candidate (s3_track_candidate),
    .older     (s3_older),
    .oldest    (s3_track_pick)
  );

  assign s3_data_any  = |s3_data_candidate;
  assign s3_track_any = |s3_track_candidate;
  assign s3_use_track = ~s3_free_any & s3_track_any & (cfg_bias | ~s3_data_any);
  assign s3_use_data  = ~s3_free_any & s3_data_any & (~cfg_bias | ~s3_track_any);

  always_comb begin
    s3_alloc_pick = s3_free_any ? s3_first_free : (s3_use_track ? s3_track_pick : s3_data_pick);
    s3_alloc_way  = '0;
    s3_victim     = '0;
    for (int way = 0; way < WAYS; way++) begin
      s3_alloc_way = s3_alloc_way | ({3{s3_alloc_pick[way]}} & 3'(way));
      s3_victim    = s3_victim | ({ENTRY_W{s3_alloc_pick[way]}} & s3_words[64*way +: 64]);
    end
  end

  // ---------------------------------------------------------------- S3 decision
  logic                  s3_request;
  logic                  s3_found;
  logic                  s3_owned;
  logic                  s3_read_shared;
  logic                  s3_read_unique;
  logic                  s3_clean_unique;
  logic                  s3_evict;
  logic                  s3_write_back;
  logic                  s3_upgrade;
  logic                  s3_unique_like;
  logic                  s3_grant;
  logic                  s3_alloc;
  logic                  s3_forward;
  logic                  s3_spilled_ahead;
  logic                  s3_park_pending;
  logic                  s3_park_resource;
  logic                  s3_park;
  logic                  s3_answered;
  logic                  s3_act;
  logic                  s3_base;
  logic                  s3_spill;
  logic                  s3_insert;
  logic                  s4_spill;
  logic [VB_INDEX_W-1:0] s4_spill_index;
  logic [PENDING_W-1:0]  s4_spill_entry;

  assign s3_request      = ~s3_commit;
  assign s3_found        = s3_in_way | s3_in_victim;
  assign s3_owned        = s3_state == ST_U;
  assign s3_read_shared  = s3_request & (s3_opcode == OP_READ_SHARED);
  assign s3_read_unique  = s3_request & (s3_opcode == OP_READ_UNIQUE);
  assign s3_clean_unique = s3_request & (s3_opcode == OP_CLEAN_UNIQUE);
  assign s3_evict        = s3_request & (s3_opcode == OP_EVICT);
  assign s3_write_back   = s3_request & (s3_opcode == OP_WRITE_BACK);
  assign s3_upgrade      = s3_clean_unique & s3_found & s3_present;
  assign s3_unique_like  = s3_read_unique | (s3_clean_unique & ~s3_upgrade);
  assign s3_grant        = s3_read_shared | s3_read_unique | s3_clean_unique;
  assign s3_alloc        = s3_grant & ~s3_found;
  assign s3_forward      = s3_found & ~s3_present & s3_owned;

  // The lookup one cycle ahead can only have spilled this lookup's line.
  assign s3_spilled_ahead = s4_spill & s3_in_victim & (s4_spill_index == s3_victim_index);

  assign s3_park_pending  = s3_pending_hit | s3_spilled_ahead;
  assign s3_park_resource = s3_alloc & ~s3_free_any & ((~s3_data_any & ~s3_track_any) | (s3_use_track & victim_blocked));
  assign s3_park          = s3_request & ~s3_error & (s3_park_pending | s3_park_resource);
  assign s3_answered      = s3_valid & s3_request & ~s3_park;
  assign s3_act           = s3_answered & ~s3_error;

  // The victim buffer's write enables are formed directly, since a tracking
  // eviction is parked only by the pending table or a blocked buffer.
  assign s3_base          = s3_valid & s3_request & ~s3_error & ~s3_park_pending;
  assign s3_insert        = s3_base & s3_alloc & s3_use_track & ~victim_blocked;
  assign s3_spill         = s3_insert & victim_full;

  // ---------------------------------------------------------------- S3 response
  logic [2:0]            s3_rsp_kind;

  always_comb begin
    if (s3_error) begin
      s3_rsp_kind = RSP_COMP_ERROR;
    end else if (s3_read_shared) begin
      if (s3_forward) begin
        s3_rsp_kind = RSP_GRANT_SHARED_FWD;
      end else if (s3_found && s3_present && s3_owned) begin
        s3_rsp_kind = RSP_GRANT_UNIQUE;
      end else begin
        s3_rsp_kind = RSP_GRANT_SHARED;
      end
    end else if (s3_upgrade) begin
      s3_rsp_kind = RSP_GRANT_UPGRADE;
    end else if (s3_unique_like) begin
      s3_rsp_kind = s3_forward ? RSP_GRANT_UNIQUE_FWD : RSP_GRANT_UNIQUE;
    end else if (s3_write_back && !(s3_found && s3_present)) begin
      s3_rsp_kind = RSP_COMP_STALE;
    end else begin
      s3_rsp_kind = RSP_COMP;
    end
  end

  // ---------------------------------------------------------------- S3 snoop
  logic                  s3_snoop;
  logic [1:0]            s3_snoop_kind;
  logic [PAIRS-1:0]      s3_snoop_target;
  logic                  s3_invalidate;

  assign s3_invalidate = ~s3_owned & s3_others & ((s3_unique_like & s3_found) | s3_upgrade);

  always_comb begin
    s3_snoop        = 1'b1;
    s3_snoop_kind   = SNP_INVALIDATE;
    s3_snoop_target = s3_presence & ~s3_vector;
    if (s3_spill) begin
      s3_snoop_kind   = SNP_BACK_INV;
      s3_snoop_target = victim_spill_presence;
    end else if (s3_forward && s3_read_shared) begin
      s3_snoop_kind   = SNP_SHARED;
      s3_snoop_target = s3_presence;
    end else if (s3_forward && s3_unique_like) begin
      s3_snoop_kind   = SNP_UNIQUE;
      s3_snoop_target = s3_presence;
    end else if (!s3_invalidate) begin
      s3_snoop = 1'b0;
    end
  end

  // ---------------------------------------------------------------- S3 data-array command
  logic                  s3_data_read;
  logic                  s3_dac;
  logic                  s3_replace;
  logic [2:0]            s3_dac_op;
  logic                  s3_dac_owner;

  assign s3_data_read  = (s3_read_shared | s3_unique_like) & s3_found & ~s3_forward;
  assign s3_dac_owner  = s3_read_shared & s3_forward;
  assign s3_replace    = s3_alloc & (s3_use_data | (s3_use_track & s3_victim.cached));
  assign s3_target_way = s3_in_way ? s3_way : s3_alloc_way;
  assign s3_write      = s3_act & (s3_in_way | s3_alloc);

  always_comb begin
    s3_dac    = 1'b1;
    s3_dac_op = DAC_FILL;
    if (s3_commit) begin
      s3_dac_op = DAC_WRITE_MEM;
    end else if (s3_data_read) begin
      s3_dac_op = s3_in_victim ? DAC_READ_MEM : (s3_cached ? DAC_READ : DAC_FILL);
    end else if (s3_dac_owner || (s3_write_back && s3_found && s3_present)) begin
      s3_dac_op = s3_in_victim ? DAC_WRITE_MEM : DAC_WRITE;
    end else if (!s3_alloc) begin
      s3_dac = 1'b0;
    end
  end

  // ---------------------------------------------------------------- S3 new entry
  logic                  s3_add;
  logic                  s3_set;
  logic                  s3_remove;
  logic [1:0]            s3_new_state;
  logic [PAIRS-1:0]      s3_new_presence;
  logic                  s3_new_cached;

  assign s3_add    = s3_read_shared & s3_found & ~s3_present;
  assign s3_set    = s3_alloc | (s3_unique_like & s3_found & ~(s3_present & s3_owned)) | (s3_upgrade & ~s3_owned);
  assign s3_remove = (s3_evict | s3_write_back) & s3_found & s3_present;

  always_comb begin
    s3_new_state    = s3_state;
    s3_new_presence = s3_presence;
    if (s3_add) begin
      s3_new_state    = ST_S;
      s3_new_presence = s3_presence | s3_vector;
    end else if (s3_set) begin
      s3_new_state    = (s3_alloc & s3_read_shared) ? ST_S : ST_U;
      s3_new_presence = s3_vector;
    end else if (s3_remove) begin
      s3_new_state    = s3_others ? ST_S : ST_I;
      s3_new_presence = s3_presence & ~s3_vector;
    end
  end

  // Fill and Write put the line into the data array.
  assign s3_new_cached = s3_alloc | s3_cached | (s3_dac & ((s3_dac_op == DAC_FILL) | (s3_dac_op == DAC_WRITE)));

  // ---------------------------------------------------------------- S3 table writes
  assign s3_line_out = s3_line;

  assign grant_valid     = s3_act & s3_grant;
  assign grant_vector    = s3_vector;
  assign grant_in_victim = s3_in_victim;
  assign grant_place     = s3_in_victim ? PLACE_W'(s3_victim_index) : PLACE_W'(s3_target_way);
  assign spill_valid     = s3_spill;

  assign commit_slot   = s3_commit_slot;
  assign commit_vector = s3_vector;

  assign victim_insert         = s3_insert;
  assign victim_update         = s3_base & s3_in_victim;
  assign victim_write_target   = s3_victim_match;
  assign victim_write_line     = s3_in_victim ? s3_line : {s3_victim.tag, s3_line[8:0]};
  assign victim_write_owned    = s3_in_victim ? (s3_new_state == ST_U) : (s3_victim.state == ST_U);
  assign victim_write_presence = s3_in_victim ? s3_new_presence : s3_victim.presence;
  assign victim_write_free     = s3_in_victim & (s3_new_presence == '0);
  assign victim_write_lock     = s3_in_victim & s3_grant;

  assign park_valid    = s3_valid & s3_park;
  assign park_replay   = s3_replay;
  assign park_index    = s3_replay_index;
  assign park_resource = ~s3_park_pending;
  assign park_link     = s3_spilled_ahead ? s4_spill_entry : s3_pending_index;
  assign park_opcode   = s3_opcode;
  assign park_pair     = s3_pair;
  assign park_txn      = s3_txn;
  assign park_port     = s3_port;
  assign done_valid    = s3_answered & s3_replay;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_count[0] <= '0;
      lookup_count[1] <= '0;
    end else if (s3_answered) begin
      lookup_count[s3_line[0]] <= lookup_count[s3_line[0]] + 9'd1;
    end
  end

  // ---------------------------------------------------------------- S1 bypass match
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      s1_from_s4[sram]   = s3_valid & s3_write & (s3_line[8:1] == s1_line[8:1]) & (s3_target_way[2:1] == 2'(sram));
      s1_from_held[sram] = pending_valid & (pending_set == s1_line[8:1]) & (pending_sram == 2'(sram));
    end
  end

  // ---------------------------------------------------------------- S4 register
  logic                  s4_clk;
  logic                  s4_rsp;
  logic                  s4_snp;
  logic                  s4_dac;
  logic [PAIR_W-1:0]     s4_pair;
  logic [TXN_W-1:0]      s4_txn;
  logic                  s4_port;
  logic [2:0]            s4_rsp_kind;
  logic [1:0]            s4_snoop_kind;
  logic [PAIRS-1:0]      s4_snoop_target;
  logic [LINE_W-1:0]     s4_snoop_line;
  logic                  s4_replace;
  logic [2:0]            s4_dac_op;
  logic [2:0]            s4_dac_way;
  logic                  s4_dac_owner;
  logic [TAG_W-1:0]      s4_victim_tag;
  logic [1:0]            s4_state;
  logic                  s4_cached;
  logic [PAIRS-1:0]      s4_presence;
  logic [AGE_W-1:0]      s4_age;
  logic [127:0]          s4_old;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid      <= 1'b0;
      write_valid   <= 1'b0;
      s4_rsp        <= 1'b0;
      s4_snp        <= 1'b0;
      s4_dac        <= 1'b0;
      s4_spill      <= 1'b0;
      event_lookup  <= 1'b0;
      event_miss    <= 1'b0;
      event_backinv <= 1'b0;
      event_parity  <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      write_valid   <= s3_write;
      s4_rsp        <= s3_answered;
      s4_snp        <= s3_act & s3_snoop;
      s4_dac        <= (s3_act | (s3_valid & s3_commit)) & s3_dac;
      s4_spill      <= s3_spill;
      event_lookup  <= s3_answered;
      event_miss    <= s3_act & s3_alloc;
      event_backinv <= s3_spill;
      event_parity  <= s3_answered & s3_bad;
    end
  end

  sf_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_line         <= s3_line;
    s4_pair         <= s3_pair;
    s4_txn          <= s3_txn;
    s4_port         <= s3_port;
    s4_rsp_kind     <= s3_rsp_kind;
    s4_snoop_kind   <= s3_snoop_kind;
    s4_snoop_target <= s3_snoop_target;
    s4_snoop_line   <= s3_spill ? victim_spill_line : s3_line;
    s4_replace      <= s3_replace;
    s4_dac_op       <= s3_dac_op;
    s4_dac_way      <= (s3_in_way | s3_alloc) ? s3_target_way : 3'd0;
    s4_dac_owner    <= s3_dac_owner;
    s4_victim_tag   <= s3_victim.tag;
    s4_way          <= s3_target_way;
    s4_state        <= s3_new_state;
    s4_cached       <= s3_new_cached;
    s4_presence     <= s3_new_presence;
    s4_age          <= s3_epoch;
    s4_old          <= s3_words[128*s3_target_way[2:1] +: 128];
    s4_spill_index  <= victim_spill_index;
    s4_spill_entry  <= spill_entry;
  end

  // ---------------------------------------------------------------- S4 new word
  entry_t                s4_entry;

  always_comb begin
    s4_entry.tag      = s4_line[39:9];
    s4_entry.state    = s4_state;
    s4_entry.cached   = s4_cached;
    s4_entry.presence = s4_presence;
    s4_entry.age      = s4_age;
    s4_entry.parity   = ^{s4_age, s4_presence, s4_cached, s4_state, s4_line[39:9]};
  end

  assign s4_word = s4_way[0] ? {s4_entry, s4_old[63:0]} : {s4_old[127:64], s4_entry};

  assign write_set   = s4_line[8:1];
  assign write_sram  = s4_way[2:1];
  assign write_word  = s4_word;

  // ---------------------------------------------------------------- S4 flits
  rsp_flit_t             s4_rsp_flit;
  snp_flit_t             s4_snp_flit;
  dac_flit_t             s4_dac_flit;
  logic                  s4_home;
  logic [PAIR_W-1:0]     s4_owner;

  assign s4_home = s4_snoop_kind == SNP_BACK_INV;

  always_comb begin
    s4_owner = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      s4_owner = s4_owner | ({PAIR_W{s4_snoop_target[pair]}} & PAIR_W'(pair));
    end
  end

  always_comb begin
    s4_rsp_flit.snooped = (s4_snp & ~s4_home) ? s4_snoop_target : '0;
    s4_rsp_flit.kind    = s4_rsp_kind;
    s4_rsp_flit.txn     = s4_txn;
    s4_rsp_flit.pair    = s4_pair;
    s4_rsp_flit.line    = s4_line;

    s4_snp_flit.home    = s4_home;
    s4_snp_flit.txn     = s4_home ? '0 : s4_txn;
    s4_snp_flit.pair    = s4_home ? '0 : s4_pair;
    s4_snp_flit.kind    = s4_snoop_kind;
    s4_snp_flit.target  = s4_snoop_target;
    s4_snp_flit.line    = s4_snoop_line;

    s4_dac_flit.replace = s4_replace;
    s4_dac_flit.way     = s4_dac_way;
    s4_dac_flit.pair    = s4_dac_owner ? s4_owner : s4_pair;
    s4_dac_flit.line    = s4_line;
    s4_dac_flit.low     = s4_replace ? s4_victim_tag : {s4_dac_op, 28'd0};
  end

  assign rsp_push = s4_rsp;
  assign rsp_data = {s4_port, s4_rsp_flit};
  assign snp_push = s4_snp;
  assign snp_data = s4_snp_flit;
  assign dac_push = s4_dac;
  assign dac_data = s4_dac_flit;

endmodule
