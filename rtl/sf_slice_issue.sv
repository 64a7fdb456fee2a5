// ============================================================================
// sf_slice_issue.sv: S0 arbitration, bank slots and reservation
// ============================================================================

module sf_slice_issue
  import sf_pkg::*;
#(
  parameter int RSP_DEPTH = 8,
  parameter int SNP_DEPTH = 8,
  parameter int DAC_DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              ready,
  input  logic              alarm,
  output logic              slot,

  // ---------------------------------------------------------------- candidates
  input  logic              in0_valid,
  input  logic [LINE_W-1:0] in0_line,
  input  logic [2:0]        in0_opcode,
  input  logic [PAIR_W-1:0] in0_pair,
  input  logic [TXN_W-1:0]  in0_txn,
  output logic              in0_take,
  input  logic              in1_valid,
  input  logic [LINE_W-1:0] in1_line,
  input  logic [2:0]        in1_opcode,
  input  logic [PAIR_W-1:0] in1_pair,
  input  logic [TXN_W-1:0]  in1_txn,
  output logic              in1_take,
  input  logic              replay_valid,
  input  logic [2:0]        replay_index,
  input  logic [LINE_W-1:0] replay_line,
  input  logic [2:0]        replay_opcode,
  input  logic [PAIR_W-1:0] replay_pair,
  input  logic [TXN_W-1:0]  replay_txn,
  input  logic              replay_port,
  output logic              replay_take,
  input  logic              commit_valid,
  input  logic [LINE_W-1:0] commit_line,
  input  logic [PAIR_W-1:0] commit_pair,
  input  logic [PENDING_W-1:0] commit_entry,
  output logic              commit_take,

  // ---------------------------------------------------------------- reservation
  input  logic [3:0]        rsp_count,
  input  logic [3:0]        snp_count,
  input  logic [3:0]        dac_count,
  input  logic [PENDING_CW-1:0] pending_free,
  input  logic [3:0]        replay_free,
  input  logic              s2_valid,
  input  logic              s2_commit,
  input  logic              s2_replay,
  input  logic              s3_valid,
  input  logic              s3_commit,
  input  logic              s3_replay,
  input  logic              s4_valid,

  // ---------------------------------------------------------------- SRAM read
  output logic              read_enable,
  output logic [SET_W-1:0]  read_set,

  // ---------------------------------------------------------------- S1
  output logic              s1_valid,
  output logic              s1_commit,
  output logic              s1_replay,
  output logic [2:0]        s1_replay_index,
  output logic [PENDING_W-1:0] s1_entry,
  output logic [LINE_W-1:0] s1_line,
  output logic [2:0]        s1_opcode,
  output logic [PAIR_W-1:0] s1_pair,
  output logic [TXN_W-1:0]  s1_txn,
  output logic              s1_port
);

  logic              prefer_in1;
  logic              commit_ready;
  logic              in0_ready;
  logic              in1_ready;
  logic              pick_commit;
  logic              pick_replay;
  logic              pick_in0;
  logic              pick_in1;
  logic              s1_request;
  logic              s2_request;
  logic              s3_request;
  logic              s1_new;
  logic              s2_new;
  logic              s3_new;
  logic [2:0]        all_flight;
  logic [2:0]        request_flight;
  logic [2:0]        new_flight;
  logic              output_room;
  logic              pending_room;
  logic              replay_room;
  logic              issue;
  logic [LINE_W-1:0] issue_line;
  logic              s1_clk;

  // ---------------------------------------------------------------- bank slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  // ---------------------------------------------------------------- priority
  // Only requests of the slot's bank are considered. The alarm holds new requests.
  assign commit_ready = commit_valid & (commit_line[0] == slot);
  assign in0_ready    = in0_valid & (in0_line[0] == slot) & ~alarm;
  assign in1_ready    = in1_valid & (in1_line[0] == slot) & ~alarm;

  assign pick_commit = commit_ready;
  assign pick_replay = ~commit_ready & replay_valid;
  assign pick_in0    = ~commit_ready & ~replay_valid & in0_ready & (~in1_ready | ~prefer_in1);
  assign pick_in1    = ~commit_ready & ~replay_valid & in1_ready & (~in0_ready | prefer_in1);

  // ---------------------------------------------------------------- reservation
  // Lookups in S1 to S4 have not yet pushed their flits, those in S1 to S3 have
  // not yet written the pending table or the replay buffer.
  assign s1_request = s1_valid & ~s1_commit;
  assign s2_request = s2_valid & ~s2_commit;
  assign s3_request = s3_valid & ~s3_commit;
  assign s1_new     = s1_request & ~s1_replay;
  assign s2_new     = s2_request & ~s2_replay;
  assign s3_new     = s3_request & ~s3_replay;

  assign all_flight     = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid);
  assign request_flight = 3'(s1_request) + 3'(s2_request) + 3'(s3_request);
  assign new_flight     = 3'(s1_new) + 3'(s2_new) + 3'(s3_new);

  assign output_room  = (5'(rsp_count) + 5'(all_flight) < 5'(RSP_DEPTH))
                      & (5'(snp_count) + 5'(all_flight) < 5'(SNP_DEPTH))
                      & (5'(dac_count) + 5'(all_flight) < 5'(DAC_DEPTH));
  assign pending_room = pending_free >= PENDING_CW'({request_flight, 1'b0}) + PENDING_CW'(2);
  assign replay_room  = replay_free > 4'(new_flight);

  // A commit needs only output room, and a replay keeps its own buffer entry.
  assign issue = ready & output_room & (pick_commit | (pending_room & (pick_replay | (replay_room & (pick_in0 | pick_in1)))));

  assign commit_take = issue & pick_commit;
  assign replay_take = issue & pick_replay;
  assign in0_take    = issue & pick_in0;
  assign in1_take    = issue & pick_in1;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_in1 <= 1'b0;
    end else if (in0_take | in1_take) begin
      prefer_in1 <= in0_take;
    end
  end

  // ---------------------------------------------------------------- SRAM read
  assign issue_line  = ({LINE_W{pick_commit}} & commit_line) | ({LINE_W{pick_replay}} & replay_line)
                     | ({LINE_W{pick_in0}} & in0_line) | ({LINE_W{pick_in1}} & in1_line);
  assign read_enable = issue & ~pick_commit;
  assign read_set    = issue_line[8:1];

  // ---------------------------------------------------------------- S1 register
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  sf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_commit       <= pick_commit;
    s1_replay       <= pick_replay;
    s1_replay_index <= replay_index;
    s1_entry        <= commit_entry;
    s1_line         <= issue_line;
    s1_opcode       <= ({3{pick_replay}} & replay_opcode) | ({3{pick_in0}} & in0_opcode) | ({3{pick_in1}} & in1_opcode);
    s1_pair         <= ({PAIR_W{pick_commit}} & commit_pair) | ({PAIR_W{pick_replay}} & replay_pair)
                     | ({PAIR_W{pick_in0}} & in0_pair) | ({PAIR_W{pick_in1}} & in1_pair);
    s1_txn          <= ({TXN_W{pick_replay}} & replay_txn) | ({TXN_W{pick_in0}} & in0_txn) | ({TXN_W{pick_in1}} & in1_txn);
    s1_port         <= (pick_replay & replay_port) | pick_in1;
  end

endmodule
