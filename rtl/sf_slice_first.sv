// ============================================================================
// sf_slice_first.sv: lowest set bit of a request vector
// ============================================================================

module sf_slice_first #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // Each bit looks at its own prefix, so the tree stays balanced.
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      grant[index] = request[index];
      for (int lower = 0; lower < index; lower++) begin
        grant[index] = grant[index] & ~request[lower];
      end
    end
  end

endmodule
