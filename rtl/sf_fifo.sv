// ============================================================================
// sf_fifo.sv: flit buffer with clock-gated entries
// ============================================================================

module sf_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // One-hot pointers select entries straight from flops, which maps the head
  // multiplexer to AND-OR cells with no decoder in front.
  logic [DEPTH-1:0] write_select;
  logic             write_lap;
  logic [DEPTH-1:0] read_select;
  logic             read_lap;
  logic [WIDTH-1:0] selected [DEPTH];

  // ---------------------------------------------------------------- pointers
  // Overflow is never checked: the sender holds a credit for every entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      write_lap    <= 1'b0;
    end else if (push) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_lap    <= write_lap ^ write_select[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      read_lap    <= 1'b0;
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_lap    <= read_lap ^ read_select[DEPTH-1];
    end
  end

  assign head_valid = ((write_select & read_select) == '0) || (write_lap != read_lap);
  assign full       = ((write_select & read_select) != '0) && (write_lap != read_lap);

  // ---------------------------------------------------------------- entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign selected[entry] = word & {WIDTH{read_select[entry]}};
  end

  // ---------------------------------------------------------------- head
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | selected[entry];
    end
  end

endmodule
