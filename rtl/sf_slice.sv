// ============================================================================
// sf_slice.sv: snoop filter slice, the hardened partition
// ============================================================================

module sf_slice
  import sf_pkg::*;
#(
  parameter int VB_DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ---------------------------------------------------------------- requests and acks
  input  logic                    in0_valid,
  input  logic [FLIT_W-1:0]       in0_flit,
  output logic                    in0_credit,
  input  logic                    in1_valid,
  input  logic [FLIT_W-1:0]       in1_flit,
  output logic                    in1_credit,
  input  logic                    ack0_valid,
  input  logic [ACK_W-1:0]        ack0_flit,
  output logic                    ack0_credit,
  input  logic                    ack1_valid,
  input  logic [ACK_W-1:0]        ack1_flit,
  output logic                    ack1_credit,

  // ---------------------------------------------------------------- outputs
  output logic                    rsp_valid,
  output logic [FLIT_W-1:0]       rsp_flit,
  output logic                    rsp_port,
  input  logic                    rsp_credit,
  output logic                    snp_valid,
  output logic [FLIT_W-1:0]       snp_flit,
  input  logic                    snp_credit,
  output logic                    dac_valid,
  output logic [FLIT_W-1:0]       dac_flit,
  input  logic                    dac_credit,

  // ---------------------------------------------------------------- control and events
  input  logic                    alarm,
  output logic                    ready,
  input  logic                    cfg_bias,
  output logic                    evt_lookup,
  output logic                    evt_miss,
  output logic                    evt_backinv,
  output logic                    evt_parity,

  // ---------------------------------------------------------------- scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int VB_INDEX_W = $clog2(VB_DEPTH);
  localparam int PLACE_W = (VB_INDEX_W > 3) ? VB_INDEX_W : 3;

  // ---------------------------------------------------------------- reset, alarm and bias registers
  logic rst_q;
  logic reset;
  logic alarm_q;
  logic cfg_bias_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_q    <= 1'b0;
      cfg_bias_q <= 1'b0;
    end else begin
      alarm_q    <= alarm;
      cfg_bias_q <= cfg_bias;
    end
  end

  // The flow stitches the chains after placement.
  assign scan_out = '0;

  // Ignored flit bits and test inputs used only by the flow.
  logic unused_inputs;
  assign unused_inputs = ^{in0_flit[79:62], in0_flit[5:0], in1_flit[79:62], in1_flit[5:0],
                           ack0_flit[47], ack1_flit[47], test_mode, scan_in};

  // ---------------------------------------------------------------- nets
  logic                  slot;
  logic                  ready_q;
  logic                  in0_head_valid;
  logic [LINE_W-1:0]     in0_head_line;
  logic [2:0]            in0_head_opcode;
  logic [PAIR_W-1:0]     in0_head_pair;
  logic [TXN_W-1:0]      in0_head_txn;
  logic                  in0_take;
  logic                  in1_head_valid;
  logic [LINE_W-1:0]     in1_head_line;
  logic [2:0]            in1_head_opcode;
  logic [PAIR_W-1:0]     in1_head_pair;
  logic [TXN_W-1:0]      in1_head_txn;
  logic                  in1_take;
  logic                  ack0_head_valid;
  logic [LINE_W-1:0]     ack0_head_line;
  logic [PAIR_W-1:0]     ack0_head_pair;
  logic [1:0]            ack0_head_kind;
  logic                  ack0_take;
  logic                  ack1_head_valid;
  logic [LINE_W-1:0]     ack1_head_line;
  logic [PAIR_W-1:0]     ack1_head_pair;
  logic [1:0]            ack1_head_kind;
  logic                  ack1_take;
  logic                  replay_valid;
  logic [2:0]            replay_index;
  logic [LINE_W-1:0]     replay_line;
  logic [2:0]            replay_opcode;
  logic [PAIR_W-1:0]     replay_pair;
  logic [TXN_W-1:0]      replay_txn;
  logic                  replay_port;
  logic                  replay_take;
  logic [3:0]            replay_free;
  logic                  commit_valid;
  logic [LINE_W-1:0]     commit_line;
  logic [PAIR_W-1:0]     commit_pair;
  logic [PENDING_W-1:0]  commit_entry;
  logic                  commit_take;
  logic                  commit_room;
  logic                  commit_push;
  logic [LINE_W-1:0]     commit_push_line;
  logic [PAIR_W-1:0]     commit_push_pair;
  logic [PENDING_W-1:0]  commit_push_entry;
  logic [3:0]            rsp_count;
  logic [3:0]            snp_count;
  logic [3:0]            dac_count;
  logic [PENDING-1:0]    pending_kept;
  logic                  grant_closing;
  logic [PENDING_CW-1:0] pending_free;
  logic                  grant_closed;
  logic [VB_DEPTH-1:0]   lock_clear;
  logic                  read_enable;
  logic [SET_W-1:0]      read_set;
  logic [511:0]          read_data;
  logic [WAYS-1:0]       read_bad;
  logic                  pending_write;
  logic [SET_W-1:0]      pending_set;
  logic [1:0]            pending_sram;
  logic [127:0]          held_word;
  logic                  write_valid;
  logic [SET_W-1:0]      write_set;
  logic [1:0]            write_sram;
  logic [127:0]          write_word;
  logic                  s1_valid;
  logic                  s1_commit;
  logic                  s1_replay;
  logic [2:0]            s1_replay_index;
  logic [PENDING_W-1:0]  s1_entry;
  logic [LINE_W-1:0]     s1_line;
  logic [2:0]            s1_opcode;
  logic [PAIR_W-1:0]     s1_pair;
  logic [TXN_W-1:0]      s1_txn;
  logic                  s1_port;
  logic                  s2_valid;
  logic                  s2_commit;
  logic                  s2_replay;
  logic                  s3_valid;
  logic                  s3_commit;
  logic                  s3_replay;
  logic                  s4_valid;
  logic [LINE_W-1:0]     search_line;
  logic                  victim_hit;
  logic [VB_DEPTH-1:0]   victim_match;
  logic [VB_INDEX_W-1:0] victim_index;
  logic                  victim_owned;
  logic [PAIRS-1:0]      victim_presence;
  logic                  victim_full;
  logic                  victim_blocked;
  logic [VB_INDEX_W-1:0] victim_spill_index;
  logic [LINE_W-1:0]     victim_spill_line;
  logic [PAIRS-1:0]      victim_spill_presence;
  logic                  victim_insert;
  logic                  victim_update;
  logic [VB_DEPTH-1:0]   victim_write_target;
  logic [LINE_W-1:0]     victim_write_line;
  logic                  victim_write_owned;
  logic [PAIRS-1:0]      victim_write_presence;
  logic                  victim_write_free;
  logic                  victim_write_lock;
  logic                  pending_hit;
  logic [PENDING_W-1:0]  pending_index;
  logic [WAYS-1:0]       pending_way_mask;
  logic                  grant_valid;
  logic [PAIRS-1:0]      grant_vector;
  logic                  grant_in_victim;
  logic [PLACE_W-1:0]    grant_place;
  logic                  spill_valid;
  logic [PENDING_W-1:0]  spill_entry;
  logic [PENDING-1:0]    commit_clear;
  logic [PAIRS-1:0]      commit_clear_vector;
  logic [LINE_W-1:0]     s3_line;
  logic                  park_valid;
  logic                  park_replay;
  logic [2:0]            park_index;
  logic                  park_resource;
  logic [PENDING_W-1:0]  park_link;
  logic [2:0]            park_opcode;
  logic [PAIR_W-1:0]     park_pair;
  logic [TXN_W-1:0]      park_txn;
  logic                  park_port;
  logic                  done_valid;
  logic                  rsp_push;
  logic [FLIT_W:0]       rsp_data;
  logic                  snp_push;
  logic [FLIT_W-1:0]     snp_data;
  logic                  dac_push;
  logic [FLIT_W-1:0]     dac_data;
  logic                  event_lookup;
  logic                  event_miss;
  logic                  event_backinv;
  logic                  event_parity;

  assign ready = ready_q;

  // ---------------------------------------------------------------- input buffers
  sf_slice_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ready           (ready_q),
    .in0_valid       (in0_valid),
    .in0_line        (in0_flit[45:6]),
    .in0_opcode      (in0_flit[48:46]),
    .in0_pair        (in0_flit[53:49]),
    .in0_txn         (in0_flit[61:54]),
    .in0_credit      (in0_credit),
    .in1_valid       (in1_valid),
    .in1_line        (in1_flit[45:6]),
    .in1_opcode      (in1_flit[48:46]),
    .in1_pair        (in1_flit[53:49]),
    .in1_txn         (in1_flit[61:54]),
    .in1_credit      (in1_credit),
    .ack0_valid      (ack0_valid),
    .ack0_line       (ack0_flit[39:0]),
    .ack0_pair       (ack0_flit[44:40]),
    .ack0_kind       (ack0_flit[46:45]),
    .ack0_credit     (ack0_credit),
    .ack1_valid      (ack1_valid),
    .ack1_line       (ack1_flit[39:0]),
    .ack1_pair       (ack1_flit[44:40]),
    .ack1_kind       (ack1_flit[46:45]),
    .ack1_credit     (ack1_credit),
    .in0_head_valid  (in0_head_valid),
    .in0_head_line   (in0_head_line),
    .in0_head_opcode (in0_head_opcode),
    .in0_head_pair   (in0_head_pair),
    .in0_head_txn    (in0_head_txn),
    .in0_take        (in0_take),
    .in1_head_valid  (in1_head_valid),
    .in1_head_line   (in1_head_line),
    .in1_head_opcode (in1_head_opcode),
    .in1_head_pair   (in1_head_pair),
    .in1_head_txn    (in1_head_txn),
    .in1_take        (in1_take),
    .ack0_head_valid (ack0_head_valid),
    .ack0_head_line  (ack0_head_line),
    .ack0_head_pair  (ack0_head_pair),
    .ack0_head_kind  (ack0_head_kind),
    .ack0_take       (ack0_take),
    .ack1_head_valid (ack1_head_valid),
    .ack1_head_line  (ack1_head_line),
    .ack1_head_pair  (ack1_head_pair),
    .ack1_head_kind  (ack1_head_kind),
    .ack1_take       (ack1_take)
  );

  // ---------------------------------------------------------------- S0
  sf_slice_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ready           (ready_q),
    .alarm           (alarm_q),
    .slot            (slot),
    .in0_valid       (in0_head_valid),
    .in0_line        (in0_head_line),
    .in0_opcode      (in0_head_opcode),
    .in0_pair        (in0_head_pair),
    .in0_txn         (in0_head_txn),
    .in0_take        (in0_take),
    .in1_valid       (in1_head_valid),
    .in1_line        (in1_head_line),
    .in1_opcode      (in1_head_opcode),
    .in1_pair        (in1_head_pair),
    .in1_txn         (in1_head_txn),
    .in1_take        (in1_take),
    .replay_valid    (replay_valid),
    .replay_index    (replay_index),
    .replay_line     (replay_line),
    .replay_opcode   (replay_opcode),
    .replay_pair     (replay_pair),
    .replay_txn      (replay_txn),
    .replay_port     (replay_port),
    .replay_take     (replay_take),
    .commit_valid    (commit_valid),
    .commit_line     (commit_line),
    .commit_pair     (commit_pair),
    .commit_entry    (commit_entry),
    .commit_take     (commit_take),
    .rsp_count       (rsp_count),
    .snp_count       (snp_count),
    .dac_count       (dac_count),
    .pending_free    (pending_free),
    .replay_free     (replay_free),
    .s2_valid        (s2_valid),
    .s2_commit       (s2_commit),
    .s2_replay       (s2_replay),
    .s3_valid        (s3_valid),
    .s3_commit       (s3_commit),
    .s3_replay       (s3_replay),
    .s4_valid        (s4_valid),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .s1_valid        (s1_valid),
    .s1_commit       (s1_commit),
    .s1_replay       (s1_replay),
    .s1_replay_index (s1_replay_index),
    .s1_entry        (s1_entry),
    .s1_line         (s1_line),
    .s1_opcode       (s1_opcode),
    .s1_pair         (s1_pair),
    .s1_txn          (s1_txn),
    .s1_port         (s1_port)
  );

  // ---------------------------------------------------------------- tag SRAMs
  sf_slice_tags u_tags (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .slot        (slot),
    .ready       (ready_q),
    .read_enable (read_enable),
    .read_set    (read_set),
    .s1_read     (s1_valid & ~s1_commit),
    .read_data   (read_data),
    .read_bad    (read_bad),
    .write_valid (write_valid),
    .write_set   (write_set),
    .write_sram  (write_sram),
    .write_word  (write_word),
    .pending_valid (pending_write),
    .pending_set   (pending_set),
    .pending_sram  (pending_sram),
    .held_word     (held_word)
  );

  // ---------------------------------------------------------------- S2 to S4
  sf_slice_lookup #(
    .VB_DEPTH (VB_DEPTH)
  ) u_lookup (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .cfg_bias              (cfg_bias_q),
    .s1_valid              (s1_valid),
    .s1_commit             (s1_commit),
    .s1_replay             (s1_replay),
    .s1_replay_index       (s1_replay_index),
    .s1_entry              (s1_entry),
    .s1_line               (s1_line),
    .s1_opcode             (s1_opcode),
    .s1_pair               (s1_pair),
    .s1_txn                (s1_txn),
    .s1_port               (s1_port),
    .s2_valid              (s2_valid),
    .s2_commit             (s2_commit),
    .s2_replay             (s2_replay),
    .s3_valid              (s3_valid),
    .s3_commit             (s3_commit),
    .s3_replay             (s3_replay),
    .s4_valid              (s4_valid),
    .read_data             (read_data),
    .read_bad              (read_bad),
    .pending_valid         (pending_write),
    .pending_set           (pending_set),
    .pending_sram          (pending_sram),
    .held_word             (held_word),
    .write_valid           (write_valid),
    .write_set             (write_set),
    .write_sram            (write_sram),
    .write_word            (write_word),
    .search_line           (search_line),
    .victim_hit            (victim_hit),
    .victim_match          (victim_match),
    .victim_index          (victim_index),
    .victim_owned          (victim_owned),
    .victim_presence       (victim_presence),
    .victim_full           (victim_full),
    .victim_blocked        (victim_blocked),
    .victim_spill_index    (victim_spill_index),
    .victim_spill_line     (victim_spill_line),
    .victim_spill_presence (victim_spill_presence),
    .victim_insert         (victim_insert),
    .victim_update         (victim_update),
    .victim_write_target   (victim_write_target),
    .victim_write_line     (victim_write_line),
    .victim_write_owned    (victim_write_owned),
    .victim_write_presence (victim_write_presence),
    .victim_write_free     (victim_write_free),
    .victim_write_lock     (victim_write_lock),
    .pending_hit           (pending_hit),
    .pending_index         (pending_index),
    .pending_way_mask      (pending_way_mask),
    .grant_valid           (grant_valid),
    .grant_vector          (grant_vector),
    .grant_in_victim       (grant_in_victim),
    .grant_place           (grant_place),
    .spill_valid           (spill_valid),
    .spill_entry           (spill_entry),
    .commit_slot           (commit_clear),
    .commit_vector         (commit_clear_vector),
    .s3_line_out           (s3_line),
    .park_valid            (park_valid),
    .park_replay           (park_replay),
    .park_index            (park_index),
    .park_resource         (park_resource),
    .park_link             (park_link),
    .park_opcode           (park_opcode),
    .park_pair             (park_pair),
    .park_txn              (park_txn),
    .park_port             (park_port),
    .done_valid            (done_valid),
    .rsp_push              (rsp_push),
    .rsp_data              (rsp_data),
    .snp_push              (snp_push),
    .snp_data              (snp_data),
    .dac_push              (dac_push),
    .dac_data              (dac_data),
    .event_lookup          (event_lookup),
    .event_miss            (event_miss),
    .event_backinv         (event_backinv),
    .event_parity          (event_parity)
  );

  // ---------------------------------------------------------------- victim buffer
  sf_slice_victim #(
    .VB_DEPTH (VB_DEPTH)
  ) u_victim (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .search_line     (search_line),
    .search_hit      (victim_hit),
    .search_match    (victim_match),
    .search_index    (victim_index),
    .search_owned    (victim_owned),
    .search_presence (victim_presence),
    .full            (victim_full),
    .blocked         (victim_blocked),
    .spill_index     (victim_spill_index),
    .spill_line      (victim_spill_line),
    .spill_presence  (victim_spill_presence),
    .insert          (victim_insert),
    .update          (victim_update),
    .write_target    (victim_write_target),
    .write_line      (victim_write_line),
    .write_owned     (victim_write_owned),
    .write_presence  (victim_write_presence),
    .write_free      (victim_write_free),
    .write_lock      (victim_write_lock),
    .lock_clear      (lock_clear)
  );

  // ---------------------------------------------------------------- pending table
  sf_slice_pending #(
    .VB_DEPTH (VB_DEPTH),
    .PLACE_W  (PLACE_W)
  ) u_pending (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .kept              (pending_kept),
    .free_count        (pending_free),
    .grant_closing     (grant_closing),
    .grant_closed      (grant_closed),
    .lock_clear        (lock_clear),
    .search_line       (search_line),
    .search_hit        (pending_hit),
    .search_index      (pending_index),
    .way_mask          (pending_way_mask),
    .grant_valid       (grant_valid),
    .grant_line        (s3_line),
    .grant_vector      (grant_vector),
    .grant_in_victim   (grant_in_victim),
    .grant_place       (grant_place),
    .spill_valid       (spill_valid),
    .spill_line        (victim_spill_line),
    .spill_vector      (victim_spill_presence),
    .spill_index       (spill_entry),
    .commit_slot       (commit_clear),
    .commit_vector     (commit_clear_vector),
    .ack0_valid        (ack0_head_valid),
    .ack0_line         (ack0_head_line),
    .ack0_pair         (ack0_head_pair),
    .ack0_kind         (ack0_head_kind),
    .ack0_take         (ack0_take),
    .ack1_valid        (ack1_head_valid),
    .ack1_line         (ack1_head_line),
    .ack1_pair         (ack1_head_pair),
    .ack1_kind         (ack1_head_kind),
    .ack1_take         (ack1_take),
    .commit_room       (commit_room),
    .commit_push       (commit_push),
    .commit_push_line  (commit_push_line),
    .commit_push_pair  (commit_push_pair),
    .commit_push_entry (commit_push_entry)
  );

  // ---------------------------------------------------------------- replay buffer
  sf_slice_replay u_replay (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot              (slot),
    .pending_kept      (pending_kept),
    .grant_closing     (grant_closing),
    .grant_closed      (grant_closed),
    .free_count        (replay_free),
    .candidate_valid   (replay_valid),
    .candidate_index   (replay_index),
    .candidate_line    (replay_line),
    .candidate_opcode  (replay_opcode),
    .candidate_pair    (replay_pair),
    .candidate_txn     (replay_txn),
    .candidate_port    (replay_port),
    .take              (replay_take),
    .park_valid        (park_valid),
    .park_replay       (park_replay),
    .park_index        (park_index),
    .park_resource     (park_resource),
    .park_link         (park_link),
    .park_line         (s3_line),
    .park_opcode       (park_opcode),
    .park_pair         (park_pair),
    .park_txn          (park_txn),
    .park_port         (park_port),
    .done_valid        (done_valid),
    .done_index        (park_index),
    .commit_push       (commit_push),
    .commit_push_line  (commit_push_line),
    .commit_push_pair  (commit_push_pair),
    .commit_push_entry (commit_push_entry),
    .commit_room       (commit_room),
    .commit_valid      (commit_valid),
    .commit_line       (commit_line),
    .commit_pair       (commit_pair),
    .commit_entry      (commit_entry),
    .commit_take       (commit_take)
  );

  // ---------------------------------------------------------------- output queues
  sf_slice_egress u_egress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .rsp_push   (rsp_push),
    .rsp_data   (rsp_data),
    .snp_push   (snp_push),
    .snp_data   (snp_data),
    .dac_push   (dac_push),
    .dac_data   (dac_data),
    .rsp_count  (rsp_count),
    .snp_count  (snp_count),
    .dac_count  (dac_count),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit),
    .rsp_port   (rsp_port),
    .rsp_credit (rsp_credit),
    .snp_valid  (snp_valid),
    .snp_flit   (snp_flit),
    .snp_credit (snp_credit),
    .dac_valid  (dac_valid),
    .dac_flit   (dac_flit),
    .dac_credit (dac_credit)
  );

  // ---------------------------------------------------------------- event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_lookup  <= 1'b0;
      evt_miss    <= 1'b0;
      evt_backinv <= 1'b0;
      evt_parity  <= 1'b0;
    end else begin
      evt_lookup  <= event_lookup;
      evt_miss    <= event_miss;
      evt_backinv <= event_backinv;
      evt_parity  <= event_parity;
    end
  end

endmodule
