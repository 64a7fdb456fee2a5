// ============================================================================
// sf_alarm_mesh_stop.sv: mesh stop traffic for the alarm bench
// ============================================================================

module sf_alarm_mesh_stop #(
  parameter int PORT  = 0,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             traffic,

  output logic             req_valid,
  output logic [79:0]      req_flit,
  input  logic             req_credit,
  output logic [1:0]       ack_valid,
  output logic [1:0][79:0] ack_flit,
  input  logic [1:0]       ack_credit,
  input  logic             rsp_valid,
  input  logic [79:0]      rsp_flit,
  output logic             rsp_credit,
  input  logic [1:0]       snp_valid,
  input  logic [1:0][79:0] snp_flit,
  output logic [1:0]       snp_credit,
  input  logic [1:0]       dac_valid,
  input  logic [1:0][79:0] dac_flit,
  output logic [1:0]       dac_credit,
  input  logic             link_up,
  output logic             peer_up,

  output logic [31:0]      requests,
  output logic [31:0]      responses,
  output logic [31:0]      errors
);

  localparam int ACK_SLOTS = 256;
  localparam int PAIRS     = 24;
  localparam int REQ_DEPTH = 15;
  localparam int ACK_DEPTH = 8;

  int          req_credits;
  int          ack_credits [2];
  int          rsp_owed;
  int          snp_owed [2];
  int          dac_owed [2];
  bit          link_seen;
  logic [47:0] ack_queue [2][ACK_SLOTS];
  int          ack_head  [2];
  int          ack_count [2];
  logic [31:0] random_state;
  logic [45:0] address;
  logic [2:0]  opcode;
  logic [79:0] snoop;

  // ---------------------------------------------------------------- random source
  // xorshift32, so that both simulators draw the same traffic
  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Bit 2 of the slice hash, the row of the slice that owns the line
  function automatic int row_of_line(logic [39:0] line);
    logic north_south;
    north_south = 1'b0;
    for (int j = 2; j < 40; j += 3) north_south = north_south ^ line[j];
    return int'(north_south);
  endfunction

  function automatic void push_ack(logic [1:0] kind, logic [4:0] pair, logic [39:0] line);
    int channel;
    channel = row_of_line(line);
    if (ack_count[channel] == ACK_SLOTS) begin
      errors = errors + 1;
      $display("ERROR port %0d: ack queue %0d overflow", PORT, channel);
      return;
    end
    ack_queue[channel][(ack_head[channel] + ack_count[channel]) % ACK_SLOTS] = {1'b0, kind, pair, line};
    ack_count[channel] = ack_count[channel] + 1;
  endfunction

  // ---------------------------------------------------------------- channels
  // Each output channel gets its depth once the cluster's link is up, then one
  // credit back for every flit. Grants are answered with CompAck, and every
  // pair named by a back-invalidation with InvAck, by this port and on the
  // ack channel of the owning slice's row.
  always @(posedge clk) begin
    ack_valid <= '0;
    req_valid <= 1'b0;
    if (!enable) begin
      req_credits  = 0;
      ack_credits  = '{0, 0};
      rsp_owed     = 0;
      snp_owed     = '{0, 0};
      dac_owed     = '{0, 0};
      link_seen    = 1'b0;
      ack_head     = '{0, 0};
      ack_count    = '{0, 0};
      requests     = 0;
      responses    = 0;
      errors       = 0;
      random_state = 32'h9E37_79B9 ^ PORT;
      peer_up     <= 1'b0;
      rsp_credit  <= 1'b0;
      snp_credit  <= '0;
      dac_credit  <= '0;
    end else begin
      peer_up <= 1'b1;
      if (req_credit === 1'b1) req_credits = req_credits + 1;
      if (req_credits > REQ_DEPTH) begin
        errors = errors + 1;
        $display("ERROR port %0d: request credits above %0d", PORT, REQ_DEPTH);
        req_credits = REQ_DEPTH;
      end
      for (int row = 0; row < 2; row++) begin
        if (ack_credit[row] === 1'b1) ack_credits[row] = ack_credits[row] + 1;
        if (ack_credits[row] > ACK_DEPTH) begin
          errors = errors + 1;
          $display("ERROR port %0d: ack%0d credits above %0d", PORT, row, ACK_DEPTH);
          ack_credits[row] = ACK_DEPTH;
        end
      end

      // output credits
      if (link_up === 1'b1 && !link_seen) begin
        link_seen = 1'b1;
        rsp_owed  = DEPTH;
        snp_owed  = '{DEPTH, DEPTH};
        dac_owed  = '{DEPTH, DEPTH};
      end
      if (rsp_valid === 1'b1) rsp_owed = rsp_owed + 1;
      rsp_credit <= rsp_owed > 0;
      if (rsp_owed > 0) rsp_owed = rsp_owed - 1;
      for (int row = 0; row < 2; row++) begin
        if (snp_valid[row] === 1'b1) snp_owed[row] = snp_owed[row] + 1;
        if (dac_valid[row] === 1'b1) dac_owed[row] = dac_owed[row] + 1;
        snp_credit[row] <= snp_owed[row] > 0;
        dac_credit[row] <= dac_owed[row] > 0;
        if (snp_owed[row] > 0) snp_owed[row] = snp_owed[row] - 1;
        if (dac_owed[row] > 0) dac_owed[row] = dac_owed[row] - 1;
      end

      // answers
      if (rsp_valid === 1'b1) begin
        responses = responses + 1;
        if (rsp_flit[55:53] <= 3'd4) push_ack(2'd0, rsp_flit[44:40], rsp_flit[39:0]);
      end
      for (int row = 0; row < 2; row++) begin
        snoop = row ? snp_flit[1] : snp_flit[0];
        if (snp_valid[row] === 1'b1 && snoop[79]) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            if (snoop[40 + pair]) push_ack(2'd1, 5'(pair), snoop[39:0]);
          end
        end
      end
      for (int row = 0; row < 2; row++) begin
        if (ack_count[row] > 0 && ack_credits[row] > 0) begin
          ack_valid[row]   <= 1'b1;
          ack_flit[row]    <= {32'd0, ack_queue[row][ack_head[row]]};
          ack_head[row]     = (ack_head[row] + 1) % ACK_SLOTS;
          ack_count[row]    = ack_count[row] - 1;
          ack_credits[row]  = ack_credits[row] - 1;
        end
      end

      // requests: fresh random lines, ReadShared or Evict, in nine cycles of ten
      if (traffic && req_credits > 0 && draw() % 10 != 0) begin
        address = 46'({draw(), draw()});
        opcode  = (draw() % 10 < 7) ? 3'd0 : 3'd3;
        req_valid   <= 1'b1;
        req_flit    <= {18'd0, 8'(requests), 5'(draw() % PAIRS), opcode, address[45:6], 6'd0};
        req_credits  = req_credits - 1;
        requests     = requests + 1;
      end
    end
  end

endmodule
