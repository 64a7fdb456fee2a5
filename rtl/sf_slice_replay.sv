// ============================================================================
// sf_slice_replay.sv: replay buffer of parked requests and commit queue
// ============================================================================

module sf_slice_replay
  import sf_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int COMMITS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              slot,
  input  logic [PENDING-1:0]  pending_kept,
  input  logic              grant_closing,
  input  logic              grant_closed,
  output logic [3:0]        free_count,

  // ---------------------------------------------------------------- candidate, S0
  output logic              candidate_valid,
  output logic [2:0]        candidate_index,
  output logic [LINE_W-1:0] candidate_line,
  output logic [2:0]        candidate_opcode,
  output logic [PAIR_W-1:0] candidate_pair,
  output logic [TXN_W-1:0]  candidate_txn,
  output logic              candidate_port,
  input  logic              take,

  // ---------------------------------------------------------------- park and done, end of S3
  input  logic              park_valid,
  input  logic              park_replay,
  input  logic [2:0]        park_index,
  input  logic              park_resource,
  input  logic [PENDING_W-1:0] park_link,
  input  logic [LINE_W-1:0] park_line,
  input  logic [2:0]        park_opcode,
  input  logic [PAIR_W-1:0] park_pair,
  input  logic [TXN_W-1:0]  park_txn,
  input  logic              park_port,
  input  logic              done_valid,
  input  logic [2:0]        done_index,

  // ---------------------------------------------------------------- commit queue
  input  logic              commit_push,
  input  logic [LINE_W-1:0] commit_push_line,
  input  logic [PAIR_W-1:0] commit_push_pair,
  input  logic [PENDING_W-1:0] commit_push_entry,
  output logic              commit_room,
  output logic              commit_valid,
  output logic [LINE_W-1:0] commit_line,
  output logic [PAIR_W-1:0] commit_pair,
  output logic [PENDING_W-1:0] commit_entry,
  input  logic              commit_take
);

  localparam int FIELDS_W = LINE_W + 3 + PAIR_W + TXN_W + 1;

  logic [ENTRIES-1:0]         valid;
  logic [ENTRIES-1:0]         flight;
  logic [ENTRIES-1:0]         resource;
  logic [ENTRIES-1:0]         awake;
  logic [PENDING-1:0]         link [ENTRIES];
  logic [PENDING-1:0]         park_link_vector;
  logic [FIELDS_W-1:0]        fields [ENTRIES];
  logic [ENTRIES-1:0]         released;
  logic                       park_released;
  logic [ENTRIES-1:0]         eligible;
  logic [ENTRIES-1:0]         chosen;
  logic [ENTRIES*ENTRIES-1:0] older;
  logic [ENTRIES-1:0]         free_slot;
  logic [ENTRIES-1:0]         new_slot;
  logic [ENTRIES-1:0]         park_slot;
  logic [ENTRIES-1:0]         entry_clk;
  logic [FIELDS_W-1:0]        candidate_fields;
  logic [2:0]                 commit_count;

  // ---------------------------------------------------------------- eligibility
  // An entry parked on a pending entry may go in every cycle in which that entry
  // is free, so the close of the last ack is never missed. The awake bit is set
  // from the table's next state, a cycle ahead, and stays set if the entry is
  // taken again for another line.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      released[index] = resource[index] ? grant_closing : ~(|(pending_kept & link[index]));
      eligible[index] = valid[index] & ~flight[index] & awake[index] & (fields[index][0] == slot);
    end
  end

  // A request parked for want of a way is also woken by a grant that closed
  // during its S3, which its way mask still counted as open.
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      park_link_vector[entry] = park_link == PENDING_W'(entry);
    end
  end

  assign park_released = park_resource ? (grant_closed | grant_closing) : ~(|(pending_kept & park_link_vector));

  sf_slice_oldest #(.WIDTH (ENTRIES)) u_oldest (
    .candidate (eligible),
    .older     (older),
    .oldest    (chosen)
  );

  always_comb begin
    candidate_index  = '0;
    candidate_fields = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      candidate_index  = candidate_index | ({3{chosen[index]}} & 3'(index));
      candidate_fields = candidate_fields | ({FIELDS_W{chosen[index]}} & fields[index]);
    end
  end

  assign candidate_valid = |eligible;
  assign {candidate_port, candidate_txn, candidate_pair, candidate_opcode, candidate_line} = candidate_fields;

  // ---------------------------------------------------------------- entry state
  sf_slice_first #(.WIDTH (ENTRIES)) u_free (
    .request (~valid),
    .grant   (free_slot)
  );

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      new_slot[index]  = park_valid & ~park_replay & free_slot[index];
      park_slot[index] = new_slot[index] | (park_valid & park_replay & (park_index == 3'(index)));
    end
  end

  // Entries are taken and freed only by the lookup in S3, so the free count
  // is kept as a counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 4'(ENTRIES);
    end else if (park_valid && !park_replay && !done_valid) begin
      free_count <= free_count - 4'd1;
    end else if (done_valid && !(park_valid && !park_replay)) begin
      free_count <= free_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid  <= '0;
      flight <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (park_slot[index]) begin
          valid[index]  <= 1'b1;
          flight[index] <= 1'b0;
        end else if (done_valid && (done_index == 3'(index))) begin
          valid[index]  <= 1'b0;
          flight[index] <= 1'b0;
        end else if (take && chosen[index]) begin
          flight[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resource <= '0;
      awake    <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (park_slot[index]) begin
          resource[index] <= park_resource;
          awake[index]    <= park_released;
        end else begin
          awake[index] <= awake[index] | released[index];
        end
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_slot[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [FIELDS_W-1:0] entry_fields;
    logic [PENDING-1:0]  entry_link;

    // A replayed request parks again in its own entry with the same fields.
    always_ff @(posedge entry_clk[index]) begin
      entry_fields <= {park_port, park_txn, park_pair, park_opcode, park_line};
      entry_link   <= park_link_vector;
    end

    assign fields[index] = entry_fields;
    assign link[index]   = entry_link;
  end

  // ---------------------------------------------------------------- age order
  for (genvar first = 0; first < ENTRIES; first++) begin : g_row
    for (genvar second = 0; second < ENTRIES; second++) begin : g_column
      if (second > first) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (new_slot[second]) begin
            first_older <= 1'b1;
          end else if (new_slot[first]) begin
            first_older <= 1'b0;
          end
        end

        assign older[ENTRIES*first + second] = first_older;
        assign older[ENTRIES*second + first] = ~first_older;
      end else if (second == first) begin : g_self
        assign older[ENTRIES*first + first] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- commit queue
  sf_slice_fifo #(
    .WIDTH (LINE_W + PAIR_W + PENDING_W),
    .DEPTH (COMMITS)
  ) u_commit (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (commit_push),
    .push_data ({commit_push_entry, commit_push_pair, commit_push_line}),
    .pop       (commit_take),
    .not_empty (commit_valid),
    .head      ({commit_entry, commit_pair, commit_line}),
    .count     (commit_count)
  );

  assign commit_room = commit_count != 3'(COMMITS);

endmodule
