// ============================================================================
// sf_slice_pending.sv: pending table of open grants and back-invalidations
// ============================================================================

module sf_slice_pending
  import sf_pkg::*;
#(
  parameter int VB_DEPTH = 12,
  parameter int PLACE_W = 5,
  parameter int ENTRIES = PENDING
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  output logic [ENTRIES-1:0]  kept,
  output logic [PENDING_CW-1:0] free_count,
  output logic                grant_closing,
  output logic                grant_closed,
  output logic [VB_DEPTH-1:0] lock_clear,

  // ---------------------------------------------------------------- search, S2
  input  logic [LINE_W-1:0]   search_line,
  output logic                search_hit,
  output logic [PENDING_W-1:0] search_index,
  output logic [WAYS-1:0]     way_mask,

  // ---------------------------------------------------------------- allocation, end of S3
  input  logic                grant_valid,
  input  logic [LINE_W-1:0]   grant_line,
  input  logic [PAIRS-1:0]    grant_vector,
  input  logic                grant_in_victim,
  input  logic [PLACE_W-1:0]  grant_place,
  input  logic                spill_valid,
  input  logic [LINE_W-1:0]   spill_line,
  input  logic [PAIRS-1:0]    spill_vector,
  output logic [PENDING_W-1:0] spill_index,

  // ---------------------------------------------------------------- commit, end of S3
  input  logic [ENTRIES-1:0]  commit_slot,
  input  logic [PAIRS-1:0]    commit_vector,

  // ---------------------------------------------------------------- acks
  input  logic                ack0_valid,
  input  logic [LINE_W-1:0]   ack0_line,
  input  logic [PAIR_W-1:0]   ack0_pair,
  input  logic [1:0]          ack0_kind,
  output logic                ack0_take,
  input  logic                ack1_valid,
  input  logic [LINE_W-1:0]   ack1_line,
  input  logic [PAIR_W-1:0]   ack1_pair,
  input  logic [1:0]          ack1_kind,
  output logic                ack1_take,

  // ---------------------------------------------------------------- commit queue
  input  logic                commit_room,
  output logic                commit_push,
  output logic [LINE_W-1:0]   commit_push_line,
  output logic [PAIR_W-1:0]   commit_push_pair,
  output logic [PENDING_W-1:0] commit_push_entry
);

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  grant;
  logic [ENTRIES-1:0]  in_victim;
  logic [PLACE_W-1:0]  place [ENTRIES];
  logic [LINE_W-1:0]   line [ENTRIES];
  logic [PAIRS-1:0]    vector [ENTRIES];
  logic [ENTRIES-1:0]  first_free;
  logic [ENTRIES-1:0]  second_free;
  logic [ENTRIES-1:0]  grant_slot;
  logic [ENTRIES-1:0]  spill_slot;
  logic [1:0]          head_valid;
  logic [LINE_W-1:0]   head_line [2];
  logic [PAIR_W-1:0]   head_pair [2];
  logic [1:0]          head_kind [2];
  logic [1:0]          head_take;
  logic [1:0]          ack_stall;
  logic [PAIRS-1:0]    ack_vector [2];
  logic [ENTRIES-1:0]  ack_match [2];
  logic [1:0]          ack_valid;
  logic [LINE_W-1:0]   ack_line [2];
  logic [PAIR_W-1:0]   ack_pair [2];
  logic [1:0]          ack_kind [2];
  logic [1:0]          ack_hit;
  logic [1:0]          ack_apply;
  logic [1:0]          ack_clear;
  logic [1:0]          ack_dirty;
  logic [1:0]          ack_release;
  logic [PLACE_W-1:0]  ack_place [2];
  logic [PENDING_W-1:0] ack_entry [2];
  logic [ENTRIES-1:0]  entry_clear;
  logic [PAIRS-1:0]    cleared [ENTRIES];
  logic [ENTRIES-1:0]  line_clk;
  logic [ENTRIES-1:0]  vector_clk;

  // ---------------------------------------------------------------- search
  always_comb begin
    search_index = '0;
    way_mask     = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && (line[entry] == search_line)) begin
        search_index = search_index | PENDING_W'(entry);
      end
      if (valid[entry] && grant[entry] && !in_victim[entry] && (line[entry][8:0] == search_line[8:0])) begin
        way_mask[place[entry][2:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    search_hit = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      search_hit = search_hit | (valid[entry] & (line[entry] == search_line));
    end
  end

  // ---------------------------------------------------------------- free entries
  // A grant takes the first free entry and the spill of the same lookup the second.
  sf_slice_first #(.WIDTH (ENTRIES)) u_first (
    .request (~valid),
    .grant   (first_free)
  );

  sf_slice_first #(.WIDTH (ENTRIES)) u_second (
    .request (~valid & ~first_free),
    .grant   (second_free)
  );

  always_comb begin
    spill_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      spill_index = spill_index | ({PENDING_W{second_free[entry]}} & PENDING_W'(entry));
    end
  end

  assign grant_slot = {ENTRIES{grant_valid}} & first_free;
  assign spill_slot = {ENTRIES{spill_valid}} & second_free;

  // ---------------------------------------------------------------- ack search
  // A CompAck matches only a grant, and an InvAck or InvAckDirty only a spill.
  // The match is registered and applied in the next cycle. A matched entry
  // keeps the ack's bit until then, so it cannot close or be reused meanwhile.
  assign head_valid = {ack1_valid, ack0_valid};
  assign head_line  = '{ack0_line, ack1_line};
  assign head_pair  = '{ack0_pair, ack1_pair};
  assign head_kind  = '{ack0_kind, ack1_kind};

  for (genvar port = 0; port < 2; port++) begin : g_ack
    logic [PAIRS-1:0]   head_vector;
    logic [ENTRIES-1:0] head_match;
    logic               stage_clk;

    always_comb begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        head_vector[pair] = head_pair[port] == PAIR_W'(pair);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_match[entry] = valid[entry] & (line[entry] == head_line[port])
                          & (|(vector[entry] & head_vector))
                          & (grant[entry] ? (head_kind[port] == ACK_COMP) : ((head_kind[port] == ACK_INV) | (head_kind[port] == ACK_INV_DIRTY)));
      end
    end

    assign head_take[port] = head_valid[port] & (~ack_valid[port] | ~ack_stall[port]);

    always_ff @(posedge clk) begin
      if (reset) begin
        ack_valid[port] <= 1'b0;
      end else begin
        ack_valid[port] <= head_take[port] | (ack_valid[port] & ack_stall[port]);
      end
    end

    sf_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (head_take[port]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [ENTRIES-1:0] stage_match;
    logic [PAIRS-1:0]   stage_vector;
    logic [LINE_W-1:0]  stage_line;
    logic [PAIR_W-1:0]  stage_pair;
    logic [1:0]         stage_kind;

    always_ff @(posedge stage_clk) begin
      stage_match  <= head_match;
      stage_vector <= head_vector;
      stage_line   <= head_line[port];
      stage_pair   <= head_pair[port];
      stage_kind   <= head_kind[port];
    end

    assign ack_match[port]  = stage_match;
    assign ack_vector[port] = stage_vector;
    assign ack_line[port]   = stage_line;
    assign ack_pair[port]   = stage_pair;
    assign ack_kind[port]   = stage_kind;

    // ---------------------------------------------------------------- ack apply
    always_comb begin
      ack_place[port] = '0;
      ack_entry[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        ack_place[port] = ack_place[port] | ({PLACE_W{ack_match[port][entry]}} & place[entry]);
        ack_entry[port] = ack_entry[port] | ({PENDING_W{ack_match[port][entry]}} & PENDING_W'(entry));
      end
    end

    assign ack_hit[port]     = ack_valid[port] & (|ack_match[port]);
    assign ack_apply[port]   = ack_valid[port] & (ack_kind[port] != ACK_INV_DIRTY);
    assign ack_clear[port]   = ack_hit[port] & (ack_kind[port] != ACK_INV_DIRTY);
    assign ack_dirty[port]   = ack_hit[port] & (ack_kind[port] == ACK_INV_DIRTY);
    assign ack_release[port] = ack_clear[port] & (|(ack_match[port] & grant & in_victim));
  end

  assign ack0_take = head_take[0];
  assign ack1_take = head_take[1];

  // ---------------------------------------------------------------- commits
  // An InvAckDirty waits in its stage register while the commit queue is full.
  assign ack_stall[0] = ack_dirty[0] & ~commit_room;
  assign ack_stall[1] = ack_dirty[1] & ~(commit_room & ~ack_dirty[0]);

  assign commit_push       = (ack_dirty[0] | ack_dirty[1]) & commit_room;
  assign commit_push_line  = ack_dirty[0] ? ack_line[0] : ack_line[1];
  assign commit_push_pair  = ack_dirty[0] ? ack_pair[0] : ack_pair[1];
  assign commit_push_entry = ack_dirty[0] ? ack_entry[0] : ack_entry[1];

  // ---------------------------------------------------------------- clears and closes
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      cleared[entry]     = vector[entry]
                         & ~({PAIRS{ack_match[0][entry] & ack_apply[0]}} & ack_vector[0])
                         & ~({PAIRS{ack_match[1][entry] & ack_apply[1]}} & ack_vector[1])
                         & ~({PAIRS{commit_slot[entry]}} & commit_vector);
      entry_clear[entry] = (ack_match[0][entry] & ack_apply[0]) | (ack_match[1][entry] & ack_apply[1]) | commit_slot[entry];
    end
  end

  // Entries that stay open at the next edge, allocations aside, and grants that
  // close at it, for the replay buffer's eligibility a cycle ahead.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      kept[entry] = valid[entry] & (|cleared[entry]);
    end
  end

  assign grant_closing = (ack_clear[0] & (|(ack_match[0] & grant))) | (ack_clear[1] & (|(ack_match[1] & grant)));

  // ---------------------------------------------------------------- free count
  // S0 counts the free entries of the last cycle and takes off those that the
  // last edge allocated, so an entry closed by the last edge counts a cycle late.
  logic [PENDING_CW-1:0] free_now;
  logic [PENDING_CW-1:0] free_last;
  logic [1:0]            allocated;

  always_comb begin
    free_now = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!valid[entry]) begin
        free_now = free_now + PENDING_CW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_last <= PENDING_CW'(ENTRIES);
      allocated <= '0;
    end else begin
      free_last <= free_now;
      allocated <= {1'b0, grant_valid} + {1'b0, spill_valid};
    end
  end

  assign free_count = free_last - PENDING_CW'(allocated);


  always_ff @(posedge clk) begin
    if (reset) begin
      valid        <= '0;
      grant_closed <= 1'b0;
    end else begin
      valid        <= grant_slot | spill_slot | kept;
      grant_closed <= grant_closing;
    end
  end

  // ---------------------------------------------------------------- lock release
  // A grant entry holds one pair, so its CompAck closes it.
  always_comb begin
    for (int index = 0; index < VB_DEPTH; index++) begin
      lock_clear[index] = (ack_release[0] & (ack_place[0] == PLACE_W'(index)))
                        | (ack_release[1] & (ack_place[1] == PLACE_W'(index)));
    end
  end

  // ---------------------------------------------------------------- storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    sf_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (grant_slot[entry] | spill_slot[entry]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[entry])
    );

    logic                entry_grant;
    logic                entry_in_victim;
    logic [PLACE_W-1:0]  entry_place;
    logic [LINE_W-1:0]   entry_line;
    logic [PAIRS-1:0]    entry_vector;

    // The grant always takes the first free entry, so the data is chosen by
    // place and not by the late allocation decision.
    always_ff @(posedge line_clk[entry]) begin
      entry_grant     <= first_free[entry];
      entry_in_victim <= first_free[entry] & grant_in_victim;
      entry_place     <= grant_place;
      entry_line      <= first_free[entry] ? grant_line : spill_line;
    end

    assign grant[entry]     = entry_grant;
    assign in_victim[entry] = entry_in_victim;
    assign place[entry]     = entry_place;
    assign line[entry]      = entry_line;
    assign vector[entry]    = entry_vector;

    sf_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (grant_slot[entry] | spill_slot[entry] | entry_clear[entry]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk[entry])
    );

    // A free entry is never cleared, and an open one is never allocated.
    always_ff @(posedge vector_clk[entry]) begin
      if (first_free[entry]) begin
        entry_vector <= grant_vector;
      end else if (second_free[entry]) begin
        entry_vector <= spill_vector;
      end else begin
        entry_vector <= cleared[entry];
      end
    end
  end

endmodule
