// ============================================================================
// fakeram_256x128.sv: model of the 256 x 128 single-port SRAM
// ============================================================================

package fakeram_256x128_upset;

  // ---------------------------------------------------------------- set by the bench
  // An armed upset inverts bit position of the word at address, at the next
  // rising clock, in every instance whose stored word equals value under
  // mask. A bench arms it for one edge only, while the SRAMs are idle.
  bit         armed    = 1'b0;
  bit [7:0]   address  = 8'd0;
  bit [127:0] mask     = '0;
  bit [127:0] value    = '0;
  int         position = 0;

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import fakeram_256x128_upset::*;

  logic [127:0] memory [256];

  // A read returns the word as it was before a write in the same cycle, and
  // rd_out holds its value in every cycle in which ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end

    // Upset
    if (armed && (memory[address] & mask) == value) begin
      memory[address][position] <= ~memory[address][position];
    end
  end

endmodule
