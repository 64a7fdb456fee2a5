// ============================================================================
// sf_slice_tags.sv: tag SRAMs, initialization and write port
// ============================================================================

module sf_slice_tags
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               slot,
  output logic               ready,

  // ---------------------------------------------------------------- read, S0 and S1
  input  logic               read_enable,
  input  logic [SET_W-1:0]   read_set,
  input  logic               s1_read,
  output logic [511:0]       read_data,
  output logic [WAYS-1:0]    read_bad,

  // ---------------------------------------------------------------- write, S4
  input  logic               write_valid,
  input  logic [SET_W-1:0]   write_set,
  input  logic [1:0]         write_sram,
  input  logic [127:0]       write_word,

  // ---------------------------------------------------------------- bypass sources
  output logic               pending_valid,
  output logic [SET_W-1:0]   pending_set,
  output logic [1:0]         pending_sram,
  output logic [127:0]       held_word
);

  logic [SET_W-1:0]   init_count;
  logic               initializing;
  logic [127:0]       pending_word;
  logic               pending_clk;
  logic               held_clk;
  logic [127:0]       bank_data [2][4];
  logic [511:0]       read_mux;
  logic               read_clk;

  // ---------------------------------------------------------------- initialization
  // Address n of every SRAM is written with zeros in cycle n after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
      ready      <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + SET_W'(1);
      if (init_count == '1) begin
        ready <= 1'b1;
      end
    end
  end

  assign initializing = ~ready;

  // ---------------------------------------------------------------- write register
  // S4 of one bank loads it at the edge that ends the bank's read slot, and the
  // next edge writes it, in the bank's write slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  sf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // The word resets to zero, which is what initialization writes.
  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_word <= '0;
    end else begin
      pending_word <= write_word;
    end
    pending_set  <= write_set;
    pending_sram <= write_sram;
  end

  // ---------------------------------------------------------------- held word
  // The word written at the last edge, for the bypass of S2 on the same bank.
  // Its match is decided in S1 from the write register.
  sf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (pending_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= pending_word;
  end

  // ---------------------------------------------------------------- SRAMs
  // A bank reads in its own slot and writes in the other one.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_slot;

    assign bank_slot = slot == 1'(bank);

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
      logic             enable;
      logic             write;
      logic [SET_W-1:0] address;

      assign enable  = initializing | (bank_slot ? read_enable : (pending_valid & (pending_sram == 2'(sram))));
      assign write   = initializing | ~bank_slot;
      assign address = initializing ? init_count : (bank_slot ? read_set : pending_set);

      sf_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (pending_word),
        .read_data  (bank_data[bank][sram])
      );
    end
  end

  // ---------------------------------------------------------------- read register
  // S1 is on the bank that does not own the current slot.
  assign read_mux = slot ? {bank_data[0][3], bank_data[0][2], bank_data[0][1], bank_data[0][0]}
                         : {bank_data[1][3], bank_data[1][2], bank_data[1][1], bank_data[1][0]};

  sf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s1_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_mux;
    for (int way = 0; way < WAYS; way++) begin
      read_bad[way] <= ^read_mux[ENTRY_W*way +: ENTRY_W];
    end
  end

endmodule
