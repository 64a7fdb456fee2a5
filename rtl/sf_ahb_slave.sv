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
  logic pending;
  logic pending_write;
  logic pending_legal;
  logic running;
  logic second_cycle;
  logic ready;
  logic read_wait;
  logic read_clk;

  // ---------------------------------------------------------------- address phase
  // ahb_transfer is htrans[1], high for NONSEQ and SEQ.
  assign decode_offset = ahb_haddr[11:2];
  assign accept        = ahb_hsel && ahb_transfer && ahb_hready;
  assign decode_load   = accept;
  assign legal         = decode_hit && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

  // The data-phase registers have no reset, so that an address phase ending
  // while the synchronized reset is still low is kept. They load at every
  // edge with ahb_hready high, and in reset that is every edge of an IDLE bus.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      pending       <= ahb_hsel && ahb_transfer;
      pending_write <= ahb_hwrite;
      pending_legal <= legal;
    end
  end

  // The offset needs no reset: it is used only under write or read_wait.
  always_ff @(posedge clk) begin
    if (accept) begin
      offset <= decode_offset;
    end
  end

  // ---------------------------------------------------------------- data phase
  // A pending transfer waits until the logic has left reset. A read and an
  // ERROR then take a second cycle, and the ERROR flag holds across both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      second_cycle <= 1'b0;
    end else begin
      running      <= 1'b1;
      second_cycle <= running && pending && !(pending_write && pending_legal) && !second_cycle;
    end
  end

  assign ready     = running && (!pending || (pending_write && pending_legal) || second_cycle);
  assign write     = running && pending && pending_write && pending_legal;
  assign read_wait = running && pending && pending_legal && !pending_write && !second_cycle;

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
  assign ahb_hreadyout = !rst_port_n || ready;
  assign ahb_hresp     = rst_port_n && running && pending && !pending_legal;

endmodule
