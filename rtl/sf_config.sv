// ============================================================================
// sf_config.sv: configuration, status and event counter registers
// ============================================================================

module sf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access from the AHB slave
  input  logic [9:0]  decode_offset,
  input  logic        decode_load,
  output logic        decode_hit,
  input  logic [9:0]  offset,
  input  logic        write,
  input  logic [2:0]  write_bits,
  output logic [31:0] read_data,

  // status sources
  input  logic [7:0]  slice_ready,
  input  logic        alarm,
  input  logic [1:0]  peer_up,
  input  logic [1:0]  ack_wrong_row,
  input  logic [9:0]  temperature,
  input  logic [7:0]  thr_droop,
  input  logic [9:0]  thr_temp,

  // slice events, bit 4s+e for slice s and event e
  input  logic [31:0] events,

  // configuration out
  output logic        thresh_write,
  output logic        cfg_bias
);

  // ---------------------------------------------------------------- word offsets
  localparam logic [9:0] OFFSET_ID     = 10'd0;
  localparam logic [9:0] OFFSET_CTRL   = 10'd1;
  localparam logic [9:0] OFFSET_STATUS = 10'd2;
  localparam logic [9:0] OFFSET_ALARMS = 10'd3;
  localparam logic [9:0] OFFSET_THRESH = 10'd4;
  localparam logic [9:0] OFFSET_TEMP   = 10'd5;
  localparam logic [9:0] OFFSET_CLEAR  = 10'd6;
  localparam logic [4:0] OFFSET_COUNT  = 5'b00010;

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;

  // ---------------------------------------------------------------- decode
  assign decode_hit = (decode_offset <= OFFSET_CLEAR) || (decode_offset[9:5] == OFFSET_COUNT);

  logic ctrl_write;
  logic alarms_write;
  logic clear_write;

  assign ctrl_write   = write && (offset == OFFSET_CTRL);
  assign alarms_write = write && (offset == OFFSET_ALARMS);
  assign thresh_write = write && (offset == OFFSET_THRESH);
  assign clear_write  = write && (offset == OFFSET_CLEAR) && write_bits[0];

  // ---------------------------------------------------------------- control and alarms
  // An alarm or a wrong-row ack in the cycle of the W1C write keeps its bit
  // set.
  logic [2:0] alarms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bias <= 1'b0;
      alarms   <= '0;
    end else begin
      if (ctrl_write) begin
        cfg_bias <= write_bits[0];
      end
      alarms <= {ack_wrong_row, alarm} | (alarms & ~({3{alarms_write}} & write_bits));
    end
  end

  // ---------------------------------------------------------------- event counters
  // CLEAR is registered before it fans out to all 1,024 counter bits, since
  // write data arrives late from the AHB port. The counters clear one cycle
  // after the write, and a read in that cycle returns the cleared value.
  logic [31:0]       events_q;
  logic [31:0][31:0] counts;
  logic              clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      clear    <= 1'b0;
    end else begin
      events_q <= events;
      clear    <= clear_write;
    end
  end

  for (genvar counter = 0; counter < 32; counter++) begin : g_counter
    sf_event_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .event_pulse (events_q[counter]),
      .clear       (clear),
      .count       (counts[counter])
    );
  end

  // ---------------------------------------------------------------- read data
  // The counter select is decoded one-hot in the address phase, so the read
  // multiplexer in the wait cycle is a single AND-OR level per bit. It is
  // zero for every other offset.
  logic [31:0]       count_select;
  logic              select_clk;
  logic [31:0]       count_part [32];
  logic [31:0]       count_word;

  sf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    count_select <= {31'd0, decode_offset[9:5] == OFFSET_COUNT} << decode_offset[4:0];
  end

  for (genvar counter = 0; counter < 32; counter++) begin : g_read
    assign count_part[counter] = counts[counter] & {32{count_select[counter] && !clear}};
  end

  always_comb begin
    count_word = {31'd0, |(events_q & count_select) && clear};
    for (int counter = 0; counter < 32; counter++) begin
      count_word = count_word | count_part[counter];
    end
  end

  always_comb begin
    read_data = '0;
    case (offset)
      OFFSET_ID:     read_data = ID_VALUE;
      OFFSET_CTRL:   read_data = {31'd0, cfg_bias};
      OFFSET_STATUS: read_data = {21'd0, peer_up, alarm, slice_ready};
      OFFSET_ALARMS: read_data = {29'd0, alarms};
      OFFSET_THRESH: read_data = {6'd0, thr_temp, 8'd0, thr_droop};
      OFFSET_TEMP:   read_data = {22'd0, temperature};
      default:       read_data = count_word;
    endcase
  end

endmodule
