// ============================================================================
// sf_slice_victim.sv: victim buffer with age order and locks
// ============================================================================

module sf_slice_victim
  import sf_pkg::*;
#(
  parameter int VB_DEPTH = 12,
  parameter int INDEX_W = $clog2(VB_DEPTH)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ---------------------------------------------------------------- search, S2
  input  logic [LINE_W-1:0]   search_line,
  output logic                search_hit,
  output logic [VB_DEPTH-1:0] search_match,
  output logic [INDEX_W-1:0]  search_index,
  output logic                search_owned,
  output logic [PAIRS-1:0]    search_presence,

  // ---------------------------------------------------------------- state, S3
  output logic                full,
  output logic                blocked,
  output logic [INDEX_W-1:0]  spill_index,
  output logic [LINE_W-1:0]   spill_line,
  output logic [PAIRS-1:0]    spill_presence,

  // ---------------------------------------------------------------- write, end of S3
  input  logic                insert,
  input  logic                update,
  input  logic [VB_DEPTH-1:0] write_target,
  input  logic [LINE_W-1:0]   write_line,
  input  logic                write_owned,
  input  logic [PAIRS-1:0]    write_presence,
  input  logic                write_free,
  input  logic                write_lock,

  // ---------------------------------------------------------------- grant closes
  input  logic [VB_DEPTH-1:0] lock_clear
);

  logic [VB_DEPTH-1:0]          valid;
  logic [VB_DEPTH-1:0]          lock;
  logic [LINE_W-1:0]            line [VB_DEPTH];
  logic [VB_DEPTH-1:0]          owned;
  logic [PAIRS-1:0]             presence [VB_DEPTH];
  logic [VB_DEPTH*VB_DEPTH-1:0] older;
  logic [VB_DEPTH-1:0]          spillable;
  logic [VB_DEPTH-1:0]          spill_slot;
  logic [VB_DEPTH-1:0]          free_slot;
  logic [VB_DEPTH-1:0]          insert_target;
  logic [VB_DEPTH-1:0]          insert_slot;
  logic [VB_DEPTH-1:0]          update_slot;
  logic [VB_DEPTH-1:0]          entry_write;
  logic [VB_DEPTH-1:0]          entry_clk;

  // ---------------------------------------------------------------- search
  always_comb begin
    search_index    = '0;
    search_owned   = 1'b0;
    search_presence = '0;
    for (int index = 0; index < VB_DEPTH; index++) begin
      search_match[index] = valid[index] & (line[index] == search_line);
      search_index        = search_index | ({INDEX_W{search_match[index]}} & INDEX_W'(index));
      search_owned       = search_owned | (search_match[index] & owned[index]);
      search_presence     = search_presence | ({PAIRS{search_match[index]}} & presence[index]);
    end
  end

  assign search_hit = |search_match;

  // ---------------------------------------------------------------- spill candidate
  // The spill candidate is the oldest entry whose line has no open grant. A full
  // buffer whose entries all have open grants cannot take an entry.
  assign spillable = valid & ~lock;
  assign full      = &valid;
  assign blocked   = &(valid & lock);

  sf_slice_oldest #(.WIDTH (VB_DEPTH)) u_oldest (
    .candidate (spillable),
    .older     (older),
    .oldest    (spill_slot)
  );

  always_comb begin
    spill_index    = '0;
    spill_line     = '0;
    spill_presence = '0;
    for (int index = 0; index < VB_DEPTH; index++) begin
      spill_index    = spill_index | ({INDEX_W{spill_slot[index]}} & INDEX_W'(index));
      spill_line     = spill_line | ({LINE_W{spill_slot[index]}} & line[index]);
      spill_presence = spill_presence | ({PAIRS{spill_slot[index]}} & presence[index]);
    end
  end

  sf_slice_first #(.WIDTH (VB_DEPTH)) u_free (
    .request (~valid),
    .grant   (free_slot)
  );

  // ---------------------------------------------------------------- write
  // A full buffer puts the new entry in the place of the one it spills. The
  // place is known before the lookup decides whether it inserts.
  assign insert_target = full ? spill_slot : free_slot;
  assign insert_slot   = {VB_DEPTH{insert}} & insert_target;
  assign update_slot   = {VB_DEPTH{update}} & write_target;
  assign entry_write   = insert_slot | update_slot;

  // An inserted entry is valid and unlocked, and a locked entry is never updated.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      lock  <= '0;
    end else begin
      valid <= insert_slot | (valid & ~(update_slot & {VB_DEPTH{write_free}}));
      lock  <= (lock & ~lock_clear & ~insert_slot) | (update_slot & {VB_DEPTH{write_lock}});
    end
  end

  for (genvar index = 0; index < VB_DEPTH; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [LINE_W-1:0] entry_line;
    logic              entry_owned;
    logic [PAIRS-1:0]  entry_presence;

    always_ff @(posedge entry_clk[index]) begin
      entry_line     <= write_line;
      entry_owned    <= write_owned;
      entry_presence <= write_presence;
    end

    assign line[index]     = entry_line;
    assign owned[index]    = entry_owned;
    assign presence[index] = entry_presence;
  end

  // ---------------------------------------------------------------- age order
  // One bit for each pair of entries, set when the lower-numbered one is older.
  for (genvar first = 0; first < VB_DEPTH; first++) begin : g_row
    for (genvar second = 0; second < VB_DEPTH; second++) begin : g_column
      if (second > first) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (insert_slot[second]) begin
            first_older <= 1'b1;
          end else if (insert_slot[first]) begin
            first_older <= 1'b0;
          end
        end

        assign older[VB_DEPTH*first + second] = first_older;
        assign older[VB_DEPTH*second + first] = ~first_older;
      end else if (second == first) begin : g_self
        assign older[VB_DEPTH*first + first] = 1'b0;
      end
    end
  end

endmodule
