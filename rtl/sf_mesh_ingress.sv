// ============================================================================
// sf_mesh_ingress.sv: mesh-stop requests and acks steered to slices
// ============================================================================

module sf_mesh_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // mesh-stop port (request flit bits 61:6, ack flit bits 46:0)
  input  logic        req_valid,
  input  logic [55:0] req_flit,
  output logic        req_credit,
  input  logic        ack_valid,
  input  logic [46:0] ack_flit,
  output logic        ack_credit,
  input  logic        peer_up,
  output logic        peer_up_seen,

  // slices, far half already through the spine registers
  input  logic [7:0]  slice_ready,
  input  logic [7:0]  slice_req_credit,
  input  logic [7:0]  slice_ack_credit,
  output logic [7:0]  bus_valid,
  output logic [55:0] bus_flit,
  output logic [7:0]  ack_bus_valid,
  output logic [46:0] ack_bus_flit
);

  // ---------------------------------------------------------------- reset
  // Second distribution level, placed with this unit. The logically equal
  // registers of the other groups are kept apart from it in synthesis.
  logic rst_dist_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_dist_q <= rst_n;
  end

  // ---------------------------------------------------------------- input registers
  logic        req_valid_q;
  logic [55:0] req_q;
  logic        ack_valid_q;
  logic [46:0] ack_q;
  logic        req_in_clk;
  logic        ack_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      req_valid_q  <= 1'b0;
      ack_valid_q  <= 1'b0;
      peer_up_seen <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      ack_valid_q  <= ack_valid;
      peer_up_seen <= peer_up;
    end
  end

  sf_clock_gate u_req_in_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_in_clk)
  );

  always_ff @(posedge req_in_clk) begin
    req_q <= req_flit;
  end

  sf_clock_gate u_ack_in_gate (
    .clk         (clk),
    .enable      (ack_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_in_clk)
  );

  always_ff @(posedge ack_in_clk) begin
    ack_q <= ack_flit;
  end

  // ---------------------------------------------------------------- buffers
  // The owning slice is hashed and decoded on the way in, so selection only
  // matches it against the credit flags.
  logic [7:0]  req_has_credit;
  logic [7:0]  req_send_slice;
  logic [55:0] req_selected;
  logic        req_send;
  logic        ack_head_valid;
  logic [2:0]  ack_head_slice;
  logic [46:0] ack_head;
  logic        ack_move;

  sf_request_buffer #(
    .DEPTH (8),
    .WIDTH (56)
  ) u_req_buffer (
    .clk              (clk),
    .rst_n            (rst_dist_q),
    .scan_en          (scan_en),
    .push             (req_valid_q),
    .push_data        (req_q),
    .push_slice       (8'd1 << sf_pkg::slice_of(req_q[39:0])),
    .slice_has_credit (req_has_credit),
    .send             (req_send),
    .send_slice       (req_send_slice),
    .send_data        (req_selected)
  );

  sf_fifo #(
    .DEPTH (8),
    .WIDTH (50)
  ) u_ack_buffer (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .push       (ack_valid_q),
    .push_data  ({sf_pkg::slice_of(ack_q[39:0]), ack_q}),
    .pop        (ack_move),
    .head_valid (ack_head_valid),
    .head_data  ({ack_head_slice, ack_head}),
    .full       ()
  );

  // ---------------------------------------------------------------- ack queues
  // The buffer head moves into its slice's queue whenever that queue has room,
  // so acks for a slice without credits hold back the others only once its
  // queue is full.
  logic [7:0]       queue_push;
  logic [7:0]       queue_full;
  logic [7:0]       queue_valid;
  logic [7:0][46:0] queue_head;
  logic [7:0]       ack_take;

  // Decoded only when moving, so that an unwritten head never reaches the
  // queues as an unknown in four-state simulation.
  assign ack_move   = ack_head_valid && !queue_full[ack_head_slice];
  assign queue_push = ack_move ? 8'd1 << ack_head_slice : 8'd0;

  for (genvar slice = 0; slice < 8; slice++) begin : g_ack_queue
    sf_fifo #(
      .DEPTH (4),
      .WIDTH (47)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_dist_q),
      .scan_en    (scan_en),
      .push       (queue_push[slice]),
      .push_data  (ack_head),
      .pop        (ack_take[slice]),
      .head_valid (queue_valid[slice]),
      .head_data  (queue_head[slice]),
      .full       (queue_full[slice])
    );
  end

  // ---------------------------------------------------------------- slice credits
  // The slices' credit pulses are registered here before the counters, so
  // that the wire from a slice across the half has a cycle of its own.
  logic [7:0]      slice_req_credit_q;
  logic [7:0]      slice_ack_credit_q;
  logic [7:0][3:0] req_credits;
  logic [7:0][2:0] ack_credits;
  logic [7:0]      req_take;
  logic [7:0]      ack_request;
  logic            ack_send;

  for (genvar slice = 0; slice < 8; slice++) begin : g_req_credit
    assign req_has_credit[slice] = req_credits[slice] != 4'd0;
  end

  assign req_take = req_send_slice;

  // The queues holding a credit of their slice take turns on the ack bus.
  for (genvar slice = 0; slice < 8; slice++) begin : g_ack_request
    assign ack_request[slice] = queue_valid[slice] && (ack_credits[slice] != 3'd0);
  end

  sf_round_robin #(
    .N (8)
  ) u_ack_arbiter (
    .clk     (clk),
    .rst_n   (rst_dist_q),
    .request (ack_request),
    .grant   (ack_take)
  );

  assign ack_send = ack_take != '0;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      slice_req_credit_q <= '0;
      slice_ack_credit_q <= '0;
    end else begin
      slice_req_credit_q <= slice_req_credit;
      slice_ack_credit_q <= slice_ack_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      req_credits <= '0;
      ack_credits <= '0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        req_credits[slice] <= req_credits[slice] + 4'(slice_req_credit_q[slice]) - 4'(req_take[slice]);
        ack_credits[slice] <= ack_credits[slice] + 3'(slice_ack_credit_q[slice]) - 3'(ack_take[slice]);
      end
    end
  end

  // ---------------------------------------------------------------- buses to the slices
  logic        req_bus_clk;
  logic        ack_bus_clk;
  logic [46:0] ack_part [8];
  logic [46:0] ack_selected;

  for (genvar slice = 0; slice < 8; slice++) begin : g_ack_select
    assign ack_part[slice] = queue_head[slice] & {47{ack_take[slice]}};
  end

  always_comb begin
    ack_selected = '0;
    for (int slice = 0; slice < 8; slice++) begin
      ack_selected = ack_selected | ack_part[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      bus_valid     <= '0;
      ack_bus_valid <= '0;
    end else begin
      bus_valid     <= req_take;
      ack_bus_valid <= ack_take;
    end
  end

  sf_clock_gate u_req_bus_gate (
    .clk         (clk),
    .enable      (req_send),
    .test_enable (scan_en),
    .gated_clk   (req_bus_clk)
  );

  always_ff @(posedge req_bus_clk) begin
    bus_flit <= req_selected;
  end

  sf_clock_gate u_ack_bus_gate (
    .clk         (clk),
    .enable      (ack_send),
    .test_enable (scan_en),
    .gated_clk   (ack_bus_clk)
  );

  always_ff @(posedge ack_bus_clk) begin
    ack_bus_flit <= ack_selected;
  end

  // ---------------------------------------------------------------- mesh credits
  // Every slice's ready is registered here, at this end of the spine, so that
  // the wire from a far slice has a cycle of its own before the link decision.
  logic [7:0] slice_ready_q;
  logic       link;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      slice_ready_q <= '0;
    end else begin
      slice_ready_q <= slice_ready;
    end
  end

  assign link = (&slice_ready_q) && peer_up_seen;

  sf_credit_return #(
    .DEPTH (8)
  ) u_req_credit (
    .clk    (clk),
    .rst_n  (rst_dist_q),
    .link   (link),
    .free   (req_send),
    .credit (req_credit)
  );

  sf_credit_return #(
    .DEPTH (8)
  ) u_ack_credit (
    .clk    (clk),
    .rst_n  (rst_dist_q),
    .link   (link),
    .free   (ack_move),
    .credit (ack_credit)
  );

endmodule
