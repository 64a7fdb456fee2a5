// ============================================================================
// sf_mesh_egress.sv: merge of one half's slice outputs to the mesh
// ============================================================================

module sf_mesh_egress #(
  parameter logic PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // the four slices of this half, north row first, west slice first
  input  logic [3:0]       slice_ready,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][79:0] rsp_flit,
  input  logic [3:0]       rsp_port,
  output logic [3:0]       rsp_credit,
  input  logic [3:0]       snp_valid,
  input  logic [3:0][79:0] snp_flit,
  output logic [3:0]       snp_credit,
  input  logic [3:0]       dac_valid,
  input  logic [3:0][79:0] dac_flit,
  output logic [3:0]       dac_credit,

  // mesh-stop port
  output logic             mesh_rsp_valid,
  output logic [79:0]      mesh_rsp_flit,
  input  logic             mesh_rsp_credit,
  output logic [1:0]       mesh_snp_valid,
  output logic [1:0][79:0] mesh_snp_flit,
  input  logic [1:0]       mesh_snp_credit,
  output logic [1:0]       mesh_dac_valid,
  output logic [1:0][79:0] mesh_dac_flit,
  input  logic [1:0]       mesh_dac_credit,
  output logic             mesh_up,

  // responses that cross the spine, out to the far port and in from it
  output logic             cross_out_valid,
  output logic [79:0]      cross_out_flit,
  input  logic             cross_out_credit,
  input  logic             cross_in_valid,
  input  logic [79:0]      cross_in_flit,
  output logic             cross_in_credit
);

  // ---------------------------------------------------------------- reset
  // Second distribution level, placed with this unit. The logically equal
  // registers of the other groups are kept apart from it in synthesis.
  logic rst_dist_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_dist_q <= rst_n;
  end

  // ---------------------------------------------------------------- link and mesh credits
  // The counters take credits from the first cycle out of reset, so the
  // link signal rises one cycle later. Each snoop and data-array channel
  // counts its own credits in its row's merge below.
  logic       rsp_credit_q;
  logic [3:0] rsp_count;
  logic [2:0] cross_count;
  logic       rsp_send;
  logic       cross_send;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      mesh_up      <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      mesh_up      <= 1'b1;
      rsp_credit_q <= mesh_rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      rsp_count   <= '0;
      cross_count <= '0;
    end else begin
      rsp_count   <= rsp_count + 4'(rsp_credit_q) - 4'(rsp_send);
      cross_count <= cross_count + 3'(cross_out_credit) - 3'(cross_send);
    end
  end

  // ---------------------------------------------------------------- slice ready
  // Each slice's ready is registered here before the credit logic, so that
  // the wire from a slice across the half has a cycle of its own.
  logic [3:0] slice_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      slice_ready_q <= '0;
    end else begin
      slice_ready_q <= slice_ready;
    end
  end

  // ---------------------------------------------------------------- slice buffers
  logic [3:0]       rsp_near_valid;
  logic [3:0][79:0] rsp_near;
  logic [3:0]       rsp_far_valid;
  logic [3:0][79:0] rsp_far;
  logic [4:0]       near_grant;
  logic [3:0]       far_grant;
  logic [3:0]       snp_head_valid;
  logic [3:0][79:0] snp_head;
  logic [3:0]       snp_pop;
  logic [3:0]       dac_head_valid;
  logic [3:0][79:0] dac_head;
  logic [3:0]       dac_pop;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    sf_response_buffer #(
      .DEPTH (4),
      .WIDTH (80)
    ) u_rsp_buffer (
      .clk        (clk),
      .rst_n      (rst_dist_q),
      .scan_en    (scan_en),
      .push       (rsp_valid[slice]),
      .push_data  (rsp_flit[slice]),
      .push_far   (rsp_port[slice] != PORT),
      .near_pop   (near_grant[slice]),
      .near_valid (rsp_near_valid[slice]),
      .near_data  (rsp_near[slice]),
      .far_pop    (far_grant[slice]),
      .far_valid  (rsp_far_valid[slice]),
      .far_data   (rsp_far[slice])
    );

    sf_fifo #(
      .DEPTH (4),
      .WIDTH (80)
    ) u_snp_buffer (
      .clk        (clk),
      .rst_n      (rst_dist_q),
      .scan_en    (scan_en),
      .push       (snp_valid[slice]),
      .push_data  (snp_flit[slice]),
      .pop        (snp_pop[slice]),
      .head_valid (snp_head_valid[slice]),
      .head_data  (snp_head[slice]),
      .full       ()
    );

    sf_fifo #(
      .DEPTH (4),
      .WIDTH (80)
    ) u_dac_buffer (
      .clk        (clk),
      .rst_n      (rst_dist_q),
      .scan_en    (scan_en),
      .push       (dac_valid[slice]),
      .push_data  (dac_flit[slice]),
      .pop        (dac_pop[slice]),
      .head_valid (dac_head_valid[slice]),
      .head_data  (dac_head[slice]),
      .full       ()
    );

    // A slice's near and far heads can both leave in one cycle
    sf_credit_return #(
      .DEPTH (4),
      .FREES (2)
    ) u_rsp_credit (
      .clk    (clk),
      .rst_n  (rst_dist_q),
      .link   (slice_ready_q[slice]),
      .free   ({near_grant[slice], far_grant[slice]}),
      .credit (rsp_credit[slice])
    );

    sf_credit_return #(
      .DEPTH (4)
    ) u_snp_credit (
      .clk    (clk),
      .rst_n  (rst_dist_q),
      .link   (slice_ready_q[slice]),
      .free   (snp_pop[slice]),
      .credit (snp_credit[slice])
    );

    sf_credit_return #(
      .DEPTH (4)
    ) u_dac_credit (
      .clk    (clk),
      .rst_n  (rst_dist_q),
      .link   (slice_ready_q[slice]),
      .free   (dac_pop[slice]),
      .credit (dac_credit[slice])
    );
  end

  // ---------------------------------------------------------------- crossing buffer
  // The far egress counts six credits for it. Both halves leave reset at the
  // same edge, so the credits go out from the first cycle after reset.
  logic        cross_head_valid;
  logic [79:0] cross_head;
  logic        cross_pop;

  sf_fifo #(
    .DEPTH (6),
    .WIDTH (80)
  ) u_cross_buffer (
    .clk        (clk),
    .rst_n      (rst_dist_q),
    .scan_en    (scan_en),
    .push       (cross_in_valid),
    .push_data  (cross_in_flit),
    .pop        (cross_pop),
    .head_valid (cross_head_valid),
    .head_data  (cross_head),
    .full       ()
  );

  sf_credit_return #(
    .DEPTH (6)
  ) u_cross_credit (
    .clk    (clk),
    .rst_n  (rst_dist_q),
    .link   (1'b1),
    .free   (cross_pop),
    .credit (cross_in_credit)
  );

  // ---------------------------------------------------------------- response merge
  // Own-port responses and the crossing stream share the port's output,
  // far-port responses share the crossing stream.
  logic [3:0]  near_request;
  logic [3:0]  far_request;
  logic [79:0] near_part [4];
  logic [79:0] far_part [4];
  logic [79:0] near_flit;
  logic [79:0] far_flit;

  for (genvar slice = 0; slice < 4; slice++) begin : g_route
    assign near_request[slice] = rsp_near_valid[slice];
    assign far_request[slice]  = rsp_far_valid[slice];
    assign near_part[slice]    = rsp_near[slice] & {80{near_grant[slice]}};
    assign far_part[slice]     = rsp_far[slice] & {80{far_grant[slice]}};
  end

  sf_round_robin #(
    .N (5)
  ) u_near_arbiter (
    .clk     (clk),
    .rst_n   (rst_dist_q),
    .request ({cross_head_valid, near_request} & {5{rsp_count != 4'd0}}),
    .grant   (near_grant)
  );

  sf_round_robin #(
    .N (4)
  ) u_far_arbiter (
    .clk     (clk),
    .rst_n   (rst_dist_q),
    .request (far_request & {4{cross_count != 3'd0}}),
    .grant   (far_grant)
  );

  assign near_flit = (cross_head & {80{near_grant[4]}}) | near_part[0] | near_part[1] | near_part[2] | near_part[3];
  assign far_flit  = far_part[0] | far_part[1] | far_part[2] | far_part[3];

  assign rsp_send   = near_grant != '0;
  assign cross_send = far_grant != '0;
  assign cross_pop  = near_grant[4];

  // ---------------------------------------------------------------- snoop and data-array merge
  // Row r's channel merges slices 2r and 2r+1 of this half. A channel's
  // counter holds up to 15 credits.
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic        snp_credit_q;
    logic        dac_credit_q;
    logic [3:0]  snp_count;
    logic [3:0]  dac_count;
    logic [1:0]  snp_grant;
    logic [1:0]  dac_grant;
    logic        snp_send;
    logic        dac_send;
    logic [79:0] snp_selected;
    logic [79:0] dac_selected;
    logic        snp_out_clk;
    logic        dac_out_clk;
    logic        snp_valid_q;
    logic        dac_valid_q;
    logic [79:0] snp_flit_q;
    logic [79:0] dac_flit_q;

    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        snp_credit_q <= 1'b0;
        dac_credit_q <= 1'b0;
        snp_count    <= '0;
        dac_count    <= '0;
      end else begin
        snp_credit_q <= mesh_snp_credit[row];
        dac_credit_q <= mesh_dac_credit[row];
        snp_count    <= snp_count + 4'(snp_credit_q) - 4'(snp_send);
        dac_count    <= dac_count + 4'(dac_credit_q) - 4'(dac_send);
      end
    end

    sf_round_robin #(
      .N (2)
    ) u_snp_arbiter (
      .clk     (clk),
      .rst_n   (rst_dist_q),
      .request (snp_head_valid[2 * row +: 2] & {2{snp_count != 4'd0}}),
      .grant   (snp_grant)
    );

    sf_round_robin #(
      .N (2)
    ) u_dac_arbiter (
      .clk     (clk),
      .rst_n   (rst_dist_q),
      .request (dac_head_valid[2 * row +: 2] & {2{dac_count != 4'd0}}),
      .grant   (dac_grant)
    );

    assign snp_selected = (snp_head[2 * row] & {80{snp_grant[0]}}) | (snp_head[2 * row + 1] & {80{snp_grant[1]}});
    assign dac_selected = (dac_head[2 * row] & {80{dac_grant[0]}}) | (dac_head[2 * row + 1] & {80{dac_grant[1]}});

    assign snp_send = snp_grant != '0;
    assign dac_send = dac_grant != '0;
    assign snp_pop[2 * row +: 2] = snp_grant;
    assign dac_pop[2 * row +: 2] = dac_grant;

    // output registers
    always_ff @(posedge clk) begin
      if (!rst_dist_q) begin
        snp_valid_q <= 1'b0;
        dac_valid_q <= 1'b0;
      end else begin
        snp_valid_q <= snp_send;
        dac_valid_q <= dac_send;
      end
    end

    sf_clock_gate u_snp_out_gate (
      .clk         (clk),
      .enable      (snp_send),
      .test_enable (scan_en),
      .gated_clk   (snp_out_clk)
    );

    sf_clock_gate u_dac_out_gate (
      .clk         (clk),
      .enable      (dac_send),
      .test_enable (scan_en),
      .gated_clk   (dac_out_clk)
    );

    always_ff @(posedge snp_out_clk) begin
      snp_flit_q <= snp_selected;
    end

    always_ff @(posedge dac_out_clk) begin
      dac_flit_q <= dac_selected;
    end

    assign mesh_snp_valid[row] = snp_valid_q;
    assign mesh_snp_flit[row]  = snp_flit_q;
    assign mesh_dac_valid[row] = dac_valid_q;
    assign mesh_dac_flit[row]  = dac_flit_q;
  end

  // ---------------------------------------------------------------- response output registers
  logic rsp_out_clk;
  logic cross_out_clk;

  always_ff @(posedge clk) begin
    if (!rst_dist_q) begin
      mesh_rsp_valid  <= 1'b0;
      cross_out_valid <= 1'b0;
    end else begin
      mesh_rsp_valid  <= rsp_send;
      cross_out_valid <= cross_send;
    end
  end

  sf_clock_gate u_rsp_out_gate (
    .clk         (clk),
    .enable      (rsp_send),
    .test_enable (scan_en),
    .gated_clk   (rsp_out_clk)
  );

  sf_clock_gate u_cross_out_gate (
    .clk         (clk),
    .enable      (cross_send),
    .test_enable (scan_en),
    .gated_clk   (cross_out_clk)
  );

  always_ff @(posedge rsp_out_clk) begin
    mesh_rsp_flit <= near_flit;
  end

  always_ff @(posedge cross_out_clk) begin
    cross_out_flit <= far_flit;
  end

endmodule
