// ============================================================================
// sf_slice_fifo.sv: first-in first-out buffer with gated entries
// ============================================================================

module sf_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               not_empty,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // ---------------------------------------------------------------- pointers
  // One-hot pointers give the entry enables and the head select directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end
      if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign not_empty = count != '0;

  // ---------------------------------------------------------------- storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  // ---------------------------------------------------------------- head
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | ({WIDTH{read_pointer[index]}} & entry[index]);
    end
  end

endmodule
