// ============================================================================
// sf_slice_oldest.sv: oldest candidate from an older-than matrix
// ============================================================================

module sf_slice_oldest #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]       candidate,
  input  logic [WIDTH*WIDTH-1:0] older,
  output logic [WIDTH-1:0]       oldest
);

  // older[WIDTH*i + j] is set when entry i is older than entry j
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      oldest[index] = candidate[index];
      for (int other = 0; other < WIDTH; other++) begin
        if (other != index) begin
          oldest[index] = oldest[index] & (~candidate[other] | older[WIDTH*index + other]);
        end
      end
    end
  end

endmodule
