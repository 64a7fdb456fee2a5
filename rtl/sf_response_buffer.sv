// ============================================================================
// sf_response_buffer.sv: slice response buffer, one head per port
// ============================================================================

module sf_response_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_far,
  input  logic             near_pop,
  output logic             near_valid,
  output logic [WIDTH-1:0] near_data,
  input  logic             far_pop,
  output logic             far_valid,
  output logic [WIDTH-1:0] far_data
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            far;
  logic [DEPTH-1:0]            near_entries;
  logic [DEPTH-1:0]            far_entries;
  logic [DEPTH-1:0]            near_head;
  logic [DEPTH-1:0]            far_head;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [WIDTH-1:0]            word [DEPTH];

  // ---------------------------------------------------------------- allocation
  // Lowest free entry. Overflow is never checked: the slice holds a credit
  // for every entry.
  assign write_select = ~valid & (valid + 1'b1);

  // ---------------------------------------------------------------- heads
  // older[i][j] is set while entry j arrived before entry i. Each port's head
  // is its oldest entry, so one port's entries keep their order.
  assign near_entries = valid & ~far;
  assign far_entries  = valid & far;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_head
    assign near_head[entry] = near_entries[entry] && ((near_entries & older[entry]) == '0);
    assign far_head[entry]  = far_entries[entry] && ((far_entries & older[entry]) == '0);
  end

  assign near_valid = near_entries != '0;
  assign far_valid  = far_entries != '0;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(near_head & {DEPTH{near_pop}}) & ~(far_head & {DEPTH{far_pop}}))
             | (write_select & {DEPTH{push}});
    end
  end

  // A new entry is younger than every entry held, those leaving included.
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
    logic             entry_far;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_data;
      entry_far  <= push_far;
    end

    assign word[entry] = entry_word;
    assign far[entry]  = entry_far;
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    near_data = '0;
    far_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      near_data = near_data | (word[entry] & {WIDTH{near_head[entry]}});
      far_data  = far_data | (word[entry] & {WIDTH{far_head[entry]}});
    end
  end

endmodule
