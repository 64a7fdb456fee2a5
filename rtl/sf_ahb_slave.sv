// ============================================================================
// sf_ahb_slave.sv: AHB-Lite slave for the configuration registers
// ============================================================================

module sf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // register access
  output logic [9:0]  decode_offset,
  output logic        decode_load,
  input  logic        decode_hit,
  output logic [9:0]  offset,
  output logic        write,
  input  logic [31:0] read_data
);

  logic accept;
  logic legal;
  logic ready_q;
  logic error_q;
  logic read_wait;
  logic read_clk;

  // ---------------------------------------------------------------- address phase
  // ahb_transfer is htrans[1], high for NONSEQ and SEQ.
  assign decode_offset = ahb_haddr[11:2];
  assign accept        = ahb_hsel && ahb_transfer && ahb_hready;
  assign decode_load   = accept;
  assign legal         = decode_hit && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

  // ---------------------------------------------------------------- data phase
  // A wait cycle (reset release, read, first ERROR cycle) always ends in a
  // ready cycle, and only a ready cycle takes a new address phase. The ERROR
  // flag holds across its two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
      read_wait <= 1'b0;
      write     <= 1'b0;
    end else if (!ready_q) begin
      ready_q   <= 1'b1;
      read_wait <= 1'b0;
    end else begin
      ready_q   <= !accept || (legal && ahb_hwrite);
      error_q   <= accept && !legal;
      read_wait <= accept && legal && !ahb_hwrite;
      write     <= accept && legal && ahb_hwrite;
    end
  end

  // The offset needs no reset: it is used only under write or read_wait.
  always_ff @(posedge clk) begin
    if (accept) begin
      offset <= decode_offset;
    end
  end

  // ---------------------------------------------------------------- read data
  sf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_data;
  end

  // ---------------------------------------------------------------- outputs
  // The raw reset drives both outputs while it is low: AMBA asks for a ready,
  // OKAY slave in reset, before the synchronized reset has reached the flops.
  assign ahb_hreadyout = !rst_port_n || ready_q;
  assign ahb_hresp     = rst_port_n && error_q;

endmodule
