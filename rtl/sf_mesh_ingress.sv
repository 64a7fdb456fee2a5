// ============================================================================
// sf_mesh_ingress.sv: mesh-stop requests and acks steered to slices
// ============================================================================

module sf_mesh_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // mesh-stop port (request flit bits 61:6, ack flit bits 46:0, ack channel 0
  // for the north row and 1 for the south row)
  input  logic             req_valid,
  input  logic [55:0]      req_flit,
  output logic             req_credit,
  input  logic [1:0]       ack_valid,
  input  logic [1:0][46:0] ack_flit,
  output logic [1:0]       ack_credit,
  input  logic             peer_up,
  output logic             peer_up_seen,
  output logic             ack_wrong_row,

  // slices, far half already through the spine registers
  input  logic [7:0]       slice_ready,
  input  logic [7:0]       slice_req_credit,
  input  logic [7:0]       slice_ack_credit,
  output logic [7:0]       bus_valid,
  output logic [55:0]      bus_flit,
  output logic [7:0]       ack_bus_valid,
  output logic [1:0][46:0] ack_bus_flit
);

  // ---------------------------------------------------------------- reset
  // Second distribution level, placed with this unit. The logically equal
  // registers of the other groups are kept apart from it in synthesis.
  logic rst_dist_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_dist_q <= rst_n;
  end

  // ---------------------------------------------------------------- request input register
  logic        req_valid_q;
  logic [55:0] req_q;
  logic        req_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      req_valid_q  <= 1'b0;
      peer_up_seen <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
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

  // ---------------------------------------------------------------- request buffer
  // The owning slice is hashed and decoded on the way in, so selection only
  // matches it against the credit flags.
  logic [7:0]  req_has_credit;
  logic [7:0]  req_send_slice;
  logic [55:0] req_selected;
  logic        req_send;

  sf_request_buffer #(
    .DEPTH (15),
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

  // ---------------------------------------------------------------- request credits
  // The slices' credit pulses are registered here before the counters, so
  // that the wire from a slice across the half has a cycle of its own.
  // Each slice's credit flag is a register of its own, loaded with whether
  // the counter's next value is nonzero, so that the buffer's selection
  // starts from a flop. Both next values of a counter and their flags are
  // formed from registers alone; the selection's take only picks between
  // them. The flag equals (count != 0) in every cycle.
  logic [7:0]      slice_req_credit_q;
  logic [7:0]      req_take;

  assign req_take = req_send_slice;

  for (genvar slice = 0; slice < 8; slice++) begin : g_req_credit
    logic [3:0] count;          // credits held for the slice
    logic       has_credit;     // count != 0, as a register
    logic [3:0] kept;           // next count without a take
    logic [3:0] spent;          // next count with a take
    logic       kept_nonzero;
    logic       spent_nonzero;

    assign kept          = count + 4'(slice_req_credit_q[slice]);
    assign spent         = kept - 4'd1;
    assign kept_nonzero  = kept != 4'd0;
    assign spent_nonzero = spent != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        count      <= '0;
        has_credit <= 1'b0;
      end else if (req_take[slice]) begin
        count      <= spent;
        has_credit <= spent_nonzero;
      end else begin
        count      <= kept;
        has_credit <= kept_nonzero;
      end
    end

    assign req_has_credit[slice] = has_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      slice_req_credit_q <= '0;
    end else begin
      slice_req_credit_q <= slice_req_credit;
    end
  end

  // ---------------------------------------------------------------- request bus
  logic req_bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= req_take;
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

  // ---------------------------------------------------------------- link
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
    .DEPTH (15)
  ) u_req_credit (
    .clk    (clk),
    .rst_n  (rst_dist_q),
    .link   (link),
    .free   (req_send),
    .credit (req_credit)
  );

  // ---------------------------------------------------------------- ack channels
  // Row r's channel serves slices 4r to 4r+3 through its own buffer, queues
  // and bus.
  logic [1:0] ack_drop;

  for (genvar row = 0; row < 2; row++) begin : g_ack_row
    logic             valid_q;
    logic [46:0]      flit_q;
    logic             in_clk;
    logic [2:0]       owner;
    logic             keep;
    logic             head_valid;
    logic [1:0]       head_column;
    logic [46:0]      head;
    logic             move;
    logic [3:0]       queue_push;
    logic [3:0]       queue_full;
    logic [3:0]       queue_valid;
    logic [3:0][46:0] queue_head;
    logic [3:0]       slice_credit_q;
    logic [3:0][3:0]  credits;
    logic [3:0]       request;
    logic [3:0]       take;
    logic             send;
    logic [46:0]      part [4];
    logic [46:0]      selected;
    logic [3:0]       bus_take_q;
    logic [46:0]      bus_flit_q;
    logic             bus_clk;

    // input register
    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= ack_valid[row];
      end
    end

    sf_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (ack_valid[row]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      flit_q <= ack_flit[row];
    end

    // buffer
    // An ack whose owner lies in the other row is dropped before the buffer
    // and credited at once, since no slice of this row owns its line.
    assign owner         = sf_pkg::slice_of(flit_q[39:0]);
    assign keep          = valid_q && (owner[2] == 1'(row));
    assign ack_drop[row] = valid_q && (owner[2] != 1'(row));

    sf_fifo #(
      .DEPTH (8),
      .WIDTH (49)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_dist_q),
      .scan_en    (scan_en),
      .push       (keep),
      .push_data  ({owner[1:0], flit_q}),
      .pop        (move),
      .head_valid (head_valid),
      .head_data  ({head_column, head}),
      .full       ()
    );

    // queues
    // The buffer head moves into its slice's queue whenever that queue has
    // room, so acks for a slice without credits hold back the others only
    // once its queue is full. The column is decoded only when moving, so that
    // an unwritten head never reaches the queues as an unknown in four-state
    // simulation.
    assign move       = head_valid && !queue_full[head_column];
    assign queue_push = move ? 4'd1 << head_column : 4'd0;

    for (genvar column = 0; column < 4; column++) begin : g_queue
      sf_fifo #(
        .DEPTH (4),
        .WIDTH (47)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_dist_q),
        .scan_en    (scan_en),
        .push       (queue_push[column]),
        .push_data  (head),
        .pop        (take[column]),
        .head_valid (queue_valid[column]),
        .head_data  (queue_head[column]),
        .full       (queue_full[column])
      );
    end

    // slice credits
    // The queues holding a credit of their slice take turns on the bus.
    for (genvar column = 0; column < 4; column++) begin : g_request
      assign request[column] = queue_valid[column] && (credits[column] != 4'd0);
    end

    sf_round_robin #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_dist_q),
      .request (request),
      .grant   (take)
    );

    assign send = take != '0;

    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        slice_credit_q <= '0;
        credits        <= '0;
      end else begin
        slice_credit_q <= slice_ack_credit[4 * row +: 4];
        for (int column = 0; column < 4; column++) begin
          credits[column] <= credits[column] + 4'(slice_credit_q[column]) - 4'(take[column]);
        end
      end
    end

    // bus to the row
    for (genvar column = 0; column < 4; column++) begin : g_select
      assign part[column] = queue_head[column] & {47{take[column]}};
    end

    assign selected = part[0] | part[1] | part[2] | part[3];

    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        bus_take_q <= '0;
      end else begin
        bus_take_q <= take;
      end
    end

    sf_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_flit_q <= selected;
    end

    assign ack_bus_valid[4 * row +: 4] = bus_take_q;
    assign ack_bus_flit[row]           = bus_flit_q;

    // mesh credits
    sf_credit_return #(
      .DEPTH (8),
      .FREES (2)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_dist_q),
      .link   (link),
      .free   ({ack_drop[row], move}),
      .credit (ack_credit[row])
    );
  end

  // ---------------------------------------------------------------- wrong-row flag
  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      ack_wrong_row <= 1'b0;
    end else begin
      ack_wrong_row <= ack_drop != '0;
    end
  end

endmodule
