// ============================================================================
// sf_request_buffer.sv: request buffer, oldest entry with credit leaves
// ============================================================================

module sf_request_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [7:0]       push_slice,
  input  logic [7:0]       slice_has_credit,
  output logic             send,
  output logic [7:0]       send_slice,
  output logic [WIDTH-1:0] send_data
);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             eligible;
  logic [DEPTH-1:0]             grant;
  logic [DEPTH-1:0]             write_select;
  logic [DEPTH-1:0][DEPTH-1:0]  older;
  logic [DEPTH-1:0][7:0]        slice;
  logic [WIDTH-1:0]             word [DEPTH];

  // ---------------------------------------------------------------- allocation
  // Lowest free entry. Overflow is never checked: the sender holds a credit
  // for every entry.
  assign write_select = ~valid & (valid + 1'b1);

  // ---------------------------------------------------------------- selection
  // older[i][j] is set while entry j arrived before entry i. Entries of one
  // slice share their eligibility, so the oldest of them always goes first.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_pick
    assign eligible[entry] = valid[entry] && ((slice[entry] & slice_has_credit) != '0);
    assign grant[entry]    = eligible[entry] && ((eligible & older[entry]) == '0);
  end

  assign send = eligible != '0;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~grant) | (write_select & {DEPTH{push}});
    end
  end

  // A new entry is younger than every entry held, the one leaving included.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (push) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write_select[entry]) begin
          older[entry] <= valid & ~write_select;
        end else begin
          older[entry] <= older[entry] & ~write_select;
        end
      end
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;
    logic [7:0]       entry_slice;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word  <= push_data;
      entry_slice <= push_slice;
    end

    assign word[entry]  = entry_word;
    assign slice[entry] = entry_slice;
  end

  // ---------------------------------------------------------------- output
  always_comb begin
    send_data  = '0;
    send_slice = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      send_data  = send_data | (word[entry] & {WIDTH{grant[entry]}});
      send_slice = send_slice | (slice[entry] & {8{grant[entry]}});
    end
  end

endmodule
