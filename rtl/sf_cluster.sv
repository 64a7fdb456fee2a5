// ============================================================================
// sf_cluster.sv: eight-slice snoop filter cluster, top level
// ============================================================================

// Flit bits, AHB fields and the top's scan inputs that the interface leaves
// undecoded are not read.
/* verilator lint_off UNUSEDSIGNAL */
module sf_cluster (
  input  logic        clk,
  input  logic        rst_n,

  // ---------------------------------------------------------------- mesh-stop port 0 (west)
  input  logic        ms0_req_valid,
  input  logic [79:0] ms0_req_flit,
  output logic        ms0_req_credit,
  input  logic        ms0_ack0_valid,
  input  logic [79:0] ms0_ack0_flit,
  output logic        ms0_ack0_credit,
  input  logic        ms0_ack1_valid,
  input  logic [79:0] ms0_ack1_flit,
  output logic        ms0_ack1_credit,
  output logic        ms0_rsp_valid,
  output logic [79:0] ms0_rsp_flit,
  input  logic        ms0_rsp_credit,
  output logic        ms0_snp0_valid,
  output logic [79:0] ms0_snp0_flit,
  input  logic        ms0_snp0_credit,
  output logic        ms0_snp1_valid,
  output logic [79:0] ms0_snp1_flit,
  input  logic        ms0_snp1_credit,
  output logic        ms0_dac0_valid,
  output logic [79:0] ms0_dac0_flit,
  input  logic        ms0_dac0_credit,
  output logic        ms0_dac1_valid,
  output logic [79:0] ms0_dac1_flit,
  input  logic        ms0_dac1_credit,
  output logic        ms0_up,
  input  logic        ms0_peer_up,

  // ---------------------------------------------------------------- mesh-stop port 1 (east)
  input  logic        ms1_req_valid,
  input  logic [79:0] ms1_req_flit,
  output logic        ms1_req_credit,
  input  logic        ms1_ack0_valid,
  input  logic [79:0] ms1_ack0_flit,
  output logic        ms1_ack0_credit,
  input  logic        ms1_ack1_valid,
  input  logic [79:0] ms1_ack1_flit,
  output logic        ms1_ack1_credit,
  output logic        ms1_rsp_valid,
  output logic [79:0] ms1_rsp_flit,
  input  logic        ms1_rsp_credit,
  output logic        ms1_snp0_valid,
  output logic [79:0] ms1_snp0_flit,
  input  logic        ms1_snp0_credit,
  output logic        ms1_snp1_valid,
  output logic [79:0] ms1_snp1_flit,
  input  logic        ms1_snp1_credit,
  output logic        ms1_dac0_valid,
  output logic [79:0] ms1_dac0_flit,
  input  logic        ms1_dac0_credit,
  output logic        ms1_dac1_valid,
  output logic [79:0] ms1_dac1_flit,
  input  logic        ms1_dac1_credit,
  output logic        ms1_up,
  input  logic        ms1_peer_up,

  // ---------------------------------------------------------------- configuration
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // ---------------------------------------------------------------- test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- reset
  // The first level has one register a half. u_rst_east is placed east of
  // the keep-out, where it is that path's spine register. The second level
  // has a register in each ingress and egress, one for each slice column and
  // one for the configuration units. Columns 1 and 2 also reset the spine
  // registers beside the keep-out.
  logic       rst_sync_n;
  logic       rst_west_n;
  logic       rst_east_n;
  logic [3:0] rst_column_n;
  logic       rst_config_n;
  logic [7:0] slice_rst_n;

  sf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  sf_reset_dist u_rst_west (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .rst_dist_q (rst_west_n)
  );

  sf_reset_dist u_rst_east (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .rst_dist_q (rst_east_n)
  );

  sf_reset_dist u_rst_column0 (
    .clk        (clk),
    .rst_n      (rst_west_n),
    .rst_dist_q (rst_column_n[0])
  );

  sf_reset_dist u_rst_column1 (
    .clk        (clk),
    .rst_n      (rst_west_n),
    .rst_dist_q (rst_column_n[1])
  );

  sf_reset_dist u_rst_column2 (
    .clk        (clk),
    .rst_n      (rst_east_n),
    .rst_dist_q (rst_column_n[2])
  );

  sf_reset_dist u_rst_column3 (
    .clk        (clk),
    .rst_n      (rst_east_n),
    .rst_dist_q (rst_column_n[3])
  );

  sf_reset_dist u_rst_config (
    .clk        (clk),
    .rst_n      (rst_west_n),
    .rst_dist_q (rst_config_n)
  );

  // ---------------------------------------------------------------- slice nets
  logic [7:0]       in0_valid;
  logic [7:0][79:0] in0_flit;
  logic [7:0]       in0_credit;
  logic [7:0]       in1_valid;
  logic [7:0][79:0] in1_flit;
  logic [7:0]       in1_credit;
  logic [7:0]       ack0_valid;
  logic [7:0][47:0] ack0_flit;
  logic [7:0]       ack0_credit;
  logic [7:0]       ack1_valid;
  logic [7:0][47:0] ack1_flit;
  logic [7:0]       ack1_credit;
  logic [7:0]       rsp_valid;
  logic [7:0][79:0] rsp_flit;
  logic [7:0]       rsp_port;
  logic [7:0]       rsp_credit;
  logic [7:0]       snp_valid;
  logic [7:0][79:0] snp_flit;
  logic [7:0]       snp_credit;
  logic [7:0]       dac_valid;
  logic [7:0][79:0] dac_flit;
  logic [7:0]       dac_credit;
  logic [7:0]       slice_ready;
  logic [7:0]       slice_bias;
  logic [7:0][3:0]  slice_events;
  logic             alarm;

  // ---------------------------------------------------------------- mesh ingress
  // Only the flit fields that a slice reads are carried: request bits 61:6
  // and ack bits 46:0. Each ingress has one ack bus for each slice row.
  logic [7:0]       ingress0_valid;
  logic [55:0]      ingress0_flit;
  logic [7:0]       ingress0_ack_valid;
  logic [1:0][46:0] ingress0_ack_flit;
  logic [7:0]       ingress0_ready;
  logic [7:0]       ingress0_req_credit;
  logic [7:0]       ingress0_ack_credit;
  logic             peer_up0;
  logic             wrong_row0;
  logic [7:0]       ingress1_valid;
  logic [55:0]      ingress1_flit;
  logic [7:0]       ingress1_ack_valid;
  logic [1:0][46:0] ingress1_ack_flit;
  logic [7:0]       ingress1_ready;
  logic [7:0]       ingress1_req_credit;
  logic [7:0]       ingress1_ack_credit;
  logic             peer_up1;
  logic             wrong_row1;

  sf_mesh_ingress u_ingress0 (
    .clk              (clk),
    .rst_n            (rst_west_n),
    .scan_en          (scan_en),
    .req_valid        (ms0_req_valid),
    .req_flit         (ms0_req_flit[61:6]),
    .req_credit       (ms0_req_credit),
    .ack_valid        ({ms0_ack1_valid, ms0_ack0_valid}),
    .ack_flit         ({ms0_ack1_flit[46:0], ms0_ack0_flit[46:0]}),
    .ack_credit       ({ms0_ack1_credit, ms0_ack0_credit}),
    .peer_up          (ms0_peer_up),
    .peer_up_seen     (peer_up0),
    .ack_wrong_row    (wrong_row0),
    .slice_ready      (ingress0_ready),
    .slice_req_credit (ingress0_req_credit),
    .slice_ack_credit (ingress0_ack_credit),
    .bus_valid        (ingress0_valid),
    .bus_flit         (ingress0_flit),
    .ack_bus_valid    (ingress0_ack_valid),
    .ack_bus_flit     (ingress0_ack_flit)
  );

  sf_mesh_ingress u_ingress1 (
    .clk              (clk),
    .rst_n            (rst_east_n),
    .scan_en          (scan_en),
    .req_valid        (ms1_req_valid),
    .req_flit         (ms1_req_flit[61:6]),
    .req_credit       (ms1_req_credit),
    .ack_valid        ({ms1_ack1_valid, ms1_ack0_valid}),
    .ack_flit         ({ms1_ack1_flit[46:0], ms1_ack0_flit[46:0]}),
    .ack_credit       ({ms1_ack1_credit, ms1_ack0_credit}),
    .peer_up          (ms1_peer_up),
    .peer_up_seen     (peer_up1),
    .ack_wrong_row    (wrong_row1),
    .slice_ready      (ingress1_ready),
    .slice_req_credit (ingress1_req_credit),
    .slice_ack_credit (ingress1_ack_credit),
    .bus_valid        (ingress1_valid),
    .bus_flit         (ingress1_flit),
    .ack_bus_valid    (ingress1_ack_valid),
    .ack_bus_flit     (ingress1_ack_flit)
  );

  // ---------------------------------------------------------------- spine registers
  // Every signal that crosses the sensor keep-out is registered once in the
  // spine, except the alarm. Registers toward the east half take the reset
  // of column 2, those toward the west half that of column 1.
  logic [3:0]       req0_far_valid;
  logic [55:0]      req0_far_flit;
  logic [3:0]       ack0_far_valid;
  logic [1:0][46:0] ack0_far_flit;
  logic [3:0]       req1_far_valid;
  logic [55:0]      req1_far_flit;
  logic [3:0]       ack1_far_valid;
  logic [1:0][46:0] ack1_far_flit;
  logic             rsp_to_east_valid;
  logic [79:0]      rsp_to_east_flit;
  logic             rsp_from_west_valid;
  logic [79:0]      rsp_from_west_flit;
  logic             rsp_to_west_valid;
  logic [79:0]      rsp_to_west_flit;
  logic             rsp_from_east_valid;
  logic [79:0]      rsp_from_east_flit;
  logic             egress0_cross_credit;
  logic             egress1_cross_credit;
  logic [8:0]       credits_east;
  logic [8:0]       credits_west;
  logic [3:0]       ready_east;
  logic [5:0]       status_west;
  logic [15:0]      events_west;
  logic             bias_east;
  logic             cfg_bias;
  logic [31:0]      config_events;

  // requests and acks to the far half
  sf_spine_bus #(
    .VALID_W (4),
    .DATA_W  (56)
  ) u_spine_req0 (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .scan_en   (scan_en),
    .valid_in  ({ingress0_valid[7], ingress0_valid[6], ingress0_valid[3], ingress0_valid[2]}),
    .data_in   (ingress0_flit),
    .valid_out (req0_far_valid),
    .data_out  (req0_far_flit)
  );

  sf_spine_bus #(
    .VALID_W (2),
    .DATA_W  (47)
  ) u_spine_ack0_north (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .scan_en   (scan_en),
    .valid_in  ({ingress0_ack_valid[3], ingress0_ack_valid[2]}),
    .data_in   (ingress0_ack_flit[0]),
    .valid_out (ack0_far_valid[1:0]),
    .data_out  (ack0_far_flit[0])
  );

  sf_spine_bus #(
    .VALID_W (2),
    .DATA_W  (47)
  ) u_spine_ack0_south (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .scan_en   (scan_en),
    .valid_in  ({ingress0_ack_valid[7], ingress0_ack_valid[6]}),
    .data_in   (ingress0_ack_flit[1]),
    .valid_out (ack0_far_valid[3:2]),
    .data_out  (ack0_far_flit[1])
  );

  sf_spine_bus #(
    .VALID_W (4),
    .DATA_W  (56)
  ) u_spine_req1 (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .scan_en   (scan_en),
    .valid_in  ({ingress1_valid[5], ingress1_valid[4], ingress1_valid[1], ingress1_valid[0]}),
    .data_in   (ingress1_flit),
    .valid_out (req1_far_valid),
    .data_out  (req1_far_flit)
  );

  sf_spine_bus #(
    .VALID_W (2),
    .DATA_W  (47)
  ) u_spine_ack1_north (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .scan_en   (scan_en),
    .valid_in  ({ingress1_ack_valid[1], ingress1_ack_valid[0]}),
    .data_in   (ingress1_ack_flit[0]),
    .valid_out (ack1_far_valid[1:0]),
    .data_out  (ack1_far_flit[0])
  );

  sf_spine_bus #(
    .VALID_W (2),
    .DATA_W  (47)
  ) u_spine_ack1_south (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .scan_en   (scan_en),
    .valid_in  ({ingress1_ack_valid[5], ingress1_ack_valid[4]}),
    .data_in   (ingress1_ack_flit[1]),
    .valid_out (ack1_far_valid[3:2]),
    .data_out  (ack1_far_flit[1])
  );

  // crossing response streams
  sf_spine_bus #(
    .VALID_W (1),
    .DATA_W  (80)
  ) u_spine_rsp_east (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .scan_en   (scan_en),
    .valid_in  (rsp_to_east_valid),
    .data_in   (rsp_to_east_flit),
    .valid_out (rsp_from_west_valid),
    .data_out  (rsp_from_west_flit)
  );

  sf_spine_bus #(
    .VALID_W (1),
    .DATA_W  (80)
  ) u_spine_rsp_west (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .scan_en   (scan_en),
    .valid_in  (rsp_to_west_valid),
    .data_in   (rsp_to_west_flit),
    .valid_out (rsp_from_east_valid),
    .data_out  (rsp_from_east_flit)
  );

  // credits back across the spine
  sf_spine_flags #(
    .WIDTH (9)
  ) u_spine_credits_east (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .flags_in  ({egress0_cross_credit,
                 ack1_credit[5], ack1_credit[4], ack1_credit[1], ack1_credit[0],
                 in1_credit[5], in1_credit[4], in1_credit[1], in1_credit[0]}),
    .flags_out (credits_east)
  );

  sf_spine_flags #(
    .WIDTH (9)
  ) u_spine_credits_west (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .flags_in  ({egress1_cross_credit,
                 ack0_credit[7], ack0_credit[6], ack0_credit[3], ack0_credit[2],
                 in0_credit[7], in0_credit[6], in0_credit[3], in0_credit[2]}),
    .flags_out (credits_west)
  );

  // ready, status, events and configuration
  sf_spine_flags #(
    .WIDTH (5)
  ) u_spine_status_east (
    .clk       (clk),
    .rst_n     (rst_column_n[2]),
    .flags_in  ({cfg_bias, slice_ready[5], slice_ready[4], slice_ready[1], slice_ready[0]}),
    .flags_out ({bias_east, ready_east})
  );

  sf_spine_flags #(
    .WIDTH (6)
  ) u_spine_status_west (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .flags_in  ({wrong_row1, peer_up1, slice_ready[7], slice_ready[6], slice_ready[3], slice_ready[2]}),
    .flags_out (status_west)
  );

  sf_spine_flags #(
    .WIDTH (16)
  ) u_spine_events_west (
    .clk       (clk),
    .rst_n     (rst_column_n[1]),
    .flags_in  ({slice_events[7], slice_events[6], slice_events[3], slice_events[2]}),
    .flags_out (events_west)
  );

  // ---------------------------------------------------------------- slice connections
  // Half index h: west slices 0, 1, 4, 5 and east slices 2, 3, 6, 7.
  for (genvar h = 0; h < 4; h++) begin : g_half
    localparam int ROW  = h / 2;
    localparam int WEST = ROW * 4 + (h % 2);
    localparam int EAST = WEST + 2;

    assign slice_rst_n[WEST] = rst_column_n[WEST % 4];
    assign slice_rst_n[EAST] = rst_column_n[EAST % 4];
    assign slice_bias[WEST]  = cfg_bias;
    assign slice_bias[EAST]  = bias_east;

    // requests and acks from port 0
    assign in0_valid[WEST]  = ingress0_valid[WEST];
    assign in0_flit[WEST]   = {18'd0, ingress0_flit, 6'd0};
    assign in0_valid[EAST]  = req0_far_valid[h];
    assign in0_flit[EAST]   = {18'd0, req0_far_flit, 6'd0};
    assign ack0_valid[WEST] = ingress0_ack_valid[WEST];
    assign ack0_flit[WEST]  = {1'b0, ingress0_ack_flit[ROW]};
    assign ack0_valid[EAST] = ack0_far_valid[h];
    assign ack0_flit[EAST]  = {1'b0, ack0_far_flit[ROW]};

    assign ingress0_req_credit[WEST] = in0_credit[WEST];
    assign ingress0_req_credit[EAST] = credits_west[h];
    assign ingress0_ack_credit[WEST] = ack0_credit[WEST];
    assign ingress0_ack_credit[EAST] = credits_west[4 + h];
    assign ingress0_ready[WEST]      = slice_ready[WEST];
    assign ingress0_ready[EAST]      = status_west[h];

    // requests and acks from port 1
    assign in1_valid[EAST]  = ingress1_valid[EAST];
    assign in1_flit[EAST]   = {18'd0, ingress1_flit, 6'd0};
    assign in1_valid[WEST]  = req1_far_valid[h];
    assign in1_flit[WEST]   = {18'd0, req1_far_flit, 6'd0};
    assign ack1_valid[EAST] = ingress1_ack_valid[EAST];
    assign ack1_flit[EAST]  = {1'b0, ingress1_ack_flit[ROW]};
    assign ack1_valid[WEST] = ack1_far_valid[h];
    assign ack1_flit[WEST]  = {1'b0, ack1_far_flit[ROW]};

    assign ingress1_req_credit[EAST] = in1_credit[EAST];
    assign ingress1_req_credit[WEST] = credits_east[h];
    assign ingress1_ack_credit[EAST] = ack1_credit[EAST];
    assign ingress1_ack_credit[WEST] = credits_east[4 + h];
    assign ingress1_ready[EAST]      = slice_ready[EAST];
    assign ingress1_ready[WEST]      = ready_east[h];

    // events, bit 4s+e of the counter bank
    assign config_events[4 * WEST +: 4] = slice_events[WEST];
    assign config_events[4 * EAST +: 4] = events_west[4 * h +: 4];
  end

  // ---------------------------------------------------------------- mesh egress
  sf_mesh_egress #(
    .PORT (1'b0)
  ) u_egress0 (
    .clk              (clk),
    .rst_n            (rst_west_n),
    .scan_en          (scan_en),
    .slice_ready      ({slice_ready[5], slice_ready[4], slice_ready[1], slice_ready[0]}),
    .rsp_valid        ({rsp_valid[5], rsp_valid[4], rsp_valid[1], rsp_valid[0]}),
    .rsp_flit         ({rsp_flit[5], rsp_flit[4], rsp_flit[1], rsp_flit[0]}),
    .rsp_port         ({rsp_port[5], rsp_port[4], rsp_port[1], rsp_port[0]}),
    .rsp_credit       ({rsp_credit[5], rsp_credit[4], rsp_credit[1], rsp_credit[0]}),
    .snp_valid        ({snp_valid[5], snp_valid[4], snp_valid[1], snp_valid[0]}),
    .snp_flit         ({snp_flit[5], snp_flit[4], snp_flit[1], snp_flit[0]}),
    .snp_credit       ({snp_credit[5], snp_credit[4], snp_credit[1], snp_credit[0]}),
    .dac_valid        ({dac_valid[5], dac_valid[4], dac_valid[1], dac_valid[0]}),
    .dac_flit         ({dac_flit[5], dac_flit[4], dac_flit[1], dac_flit[0]}),
    .dac_credit       ({dac_credit[5], dac_credit[4], dac_credit[1], dac_credit[0]}),
    .mesh_rsp_valid   (ms0_rsp_valid),
    .mesh_rsp_flit    (ms0_rsp_flit),
    .mesh_rsp_credit  (ms0_rsp_credit),
    .mesh_snp_valid   ({ms0_snp1_valid, ms0_snp0_valid}),
    .mesh_snp_flit    ({ms0_snp1_flit, ms0_snp0_flit}),
    .mesh_snp_credit  ({ms0_snp1_credit, ms0_snp0_credit}),
    .mesh_dac_valid   ({ms0_dac1_valid, ms0_dac0_valid}),
    .mesh_dac_flit    ({ms0_dac1_flit, ms0_dac0_flit}),
    .mesh_dac_credit  ({ms0_dac1_credit, ms0_dac0_credit}),
    .mesh_up          (ms0_up),
    .cross_out_valid  (rsp_to_east_valid),
    .cross_out_flit   (rsp_to_east_flit),
    .cross_out_credit (credits_west[8]),
    .cross_in_valid   (rsp_from_east_valid),
    .cross_in_flit    (rsp_from_east_flit),
    .cross_in_credit  (egress0_cross_credit)
  );

  sf_mesh_egress #(
    .PORT (1'b1)
  ) u_egress1 (
    .clk              (clk),
    .rst_n            (rst_east_n),
    .scan_en          (scan_en),
    .slice_ready      ({slice_ready[7], slice_ready[6], slice_ready[3], slice_ready[2]}),
    .rsp_valid        ({rsp_valid[7], rsp_valid[6], rsp_valid[3], rsp_valid[2]}),
    .rsp_flit         ({rsp_flit[7], rsp_flit[6], rsp_flit[3], rsp_flit[2]}),
    .rsp_port         ({rsp_port[7], rsp_port[6], rsp_port[3], rsp_port[2]}),
    .rsp_credit       ({rsp_credit[7], rsp_credit[6], rsp_credit[3], rsp_credit[2]}),
    .snp_valid        ({snp_valid[7], snp_valid[6], snp_valid[3], snp_valid[2]}),
    .snp_flit         ({snp_flit[7], snp_flit[6], snp_flit[3], snp_flit[2]}),
    .snp_credit       ({snp_credit[7], snp_credit[6], snp_credit[3], snp_credit[2]}),
    .dac_valid        ({dac_valid[7], dac_valid[6], dac_valid[3], dac_valid[2]}),
    .dac_flit         ({dac_flit[7], dac_flit[6], dac_flit[3], dac_flit[2]}),
    .dac_credit       ({dac_credit[7], dac_credit[6], dac_credit[3], dac_credit[2]}),
    .mesh_rsp_valid   (ms1_rsp_valid),
    .mesh_rsp_flit    (ms1_rsp_flit),
    .mesh_rsp_credit  (ms1_rsp_credit),
    .mesh_snp_valid   ({ms1_snp1_valid, ms1_snp0_valid}),
    .mesh_snp_flit    ({ms1_snp1_flit, ms1_snp0_flit}),
    .mesh_snp_credit  ({ms1_snp1_credit, ms1_snp0_credit}),
    .mesh_dac_valid   ({ms1_dac1_valid, ms1_dac0_valid}),
    .mesh_dac_flit    ({ms1_dac1_flit, ms1_dac0_flit}),
    .mesh_dac_credit  ({ms1_dac1_credit, ms1_dac0_credit}),
    .mesh_up          (ms1_up),
    .cross_out_valid  (rsp_to_west_valid),
    .cross_out_flit   (rsp_to_west_flit),
    .cross_out_credit (credits_east[8]),
    .cross_in_valid   (rsp_from_west_valid),
    .cross_in_flit    (rsp_from_west_flit),
    .cross_in_credit  (egress1_cross_credit)
  );

  // ---------------------------------------------------------------- configuration
  logic [9:0]  decode_offset;
  logic        decode_load;
  logic        decode_hit;
  logic [9:0]  register_offset;
  logic        register_write;
  logic [31:0] register_data;
  logic        thresh_write;
  logic [9:0]  temperature;
  logic [7:0]  thr_droop;
  logic [9:0]  thr_temp;
  logic [9:0]  temp_code;
  logic        sensor_alarm;

  sf_ahb_slave u_ahb_slave (
    .clk           (clk),
    .rst_n         (rst_config_n),
    .rst_port_n    (rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .decode_offset (decode_offset),
    .decode_load   (decode_load),
    .decode_hit    (decode_hit),
    .offset        (register_offset),
    .write         (register_write),
    .read_data     (register_data)
  );

  sf_config u_config (
    .clk           (clk),
    .rst_n         (rst_config_n),
    .scan_en       (scan_en),
    .decode_offset (decode_offset),
    .decode_load   (decode_load),
    .decode_hit    (decode_hit),
    .offset        (register_offset),
    .write         (register_write),
    .write_bits    (ahb_hwdata[2:0]),
    .read_data     (register_data),
    .slice_ready   ({status_west[3:2], slice_ready[5:4], status_west[1:0], slice_ready[1:0]}),
    .alarm         (alarm),
    .peer_up       ({status_west[4], peer_up0}),
    .ack_wrong_row ({status_west[5], wrong_row0}),
    .temperature   (temperature),
    .thr_droop     (thr_droop),
    .thr_temp      (thr_temp),
    .events        (config_events),
    .thresh_write  (thresh_write),
    .cfg_bias      (cfg_bias)
  );

  // ---------------------------------------------------------------- sensor
  sf_sensor_if u_sensor_if (
    .clk          (clk),
    .rst_n        (rst_config_n),
    .thresh_write (thresh_write),
    .thresh_data  ({ahb_hwdata[25:16], ahb_hwdata[7:0]}),
    .temperature  (temperature),
    .thr_droop    (thr_droop),
    .thr_temp     (thr_temp),
    .temp_code    (temp_code),
    .sensor_alarm (sensor_alarm),
    .alarm        (alarm)
  );

  droop_sensor u_sensor (
    .clk       (clk),
    .thr_droop (thr_droop),
    .thr_temp  (thr_temp),
    .temp_code (temp_code),
    .alarm     (sensor_alarm)
  );

  // ---------------------------------------------------------------- slices
  // Slice s carries scan chains 4s to 4s+3. The top's own chains 32 to 35
  // are stitched by the flow, so they are tied low here.
  assign scan_out[35:32] = '0;

  sf_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .in0_valid   (in0_valid[0]),
    .in0_flit    (in0_flit[0]),
    .in0_credit  (in0_credit[0]),
    .in1_valid   (in1_valid[0]),
    .in1_flit    (in1_flit[0]),
    .in1_credit  (in1_credit[0]),
    .ack0_valid  (ack0_valid[0]),
    .ack0_flit   (ack0_flit[0]),
    .ack0_credit (ack0_credit[0]),
    .ack1_valid  (ack1_valid[0]),
    .ack1_flit   (ack1_flit[0]),
    .ack1_credit (ack1_credit[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_flit    (rsp_flit[0]),
    .rsp_port    (rsp_port[0]),
    .rsp_credit  (rsp_credit[0]),
    .snp_valid   (snp_valid[0]),
    .snp_flit    (snp_flit[0]),
    .snp_credit  (snp_credit[0]),
    .dac_valid   (dac_valid[0]),
    .dac_flit    (dac_flit[0]),
    .dac_credit  (dac_credit[0]),
    .alarm       (alarm),
    .ready       (slice_ready[0]),
    .cfg_bias    (slice_bias[0]),
    .evt_lookup  (slice_events[0][0]),
    .evt_miss    (slice_events[0][1]),
    .evt_backinv (slice_events[0][2]),
    .evt_parity  (slice_events[0][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  sf_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .in0_valid   (in0_valid[1]),
    .in0_flit    (in0_flit[1]),
    .in0_credit  (in0_credit[1]),
    .in1_valid   (in1_valid[1]),
    .in1_flit    (in1_flit[1]),
    .in1_credit  (in1_credit[1]),
    .ack0_valid  (ack0_valid[1]),
    .ack0_flit   (ack0_flit[1]),
    .ack0_credit (ack0_credit[1]),
    .ack1_valid  (ack1_valid[1]),
    .ack1_flit   (ack1_flit[1]),
    .ack1_credit (ack1_credit[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_flit    (rsp_flit[1]),
    .rsp_port    (rsp_port[1]),
    .rsp_credit  (rsp_credit[1]),
    .snp_valid   (snp_valid[1]),
    .snp_flit    (snp_flit[1]),
    .snp_credit  (snp_credit[1]),
    .dac_valid   (dac_valid[1]),
    .dac_flit    (dac_flit[1]),
    .dac_credit  (dac_credit[1]),
    .alarm       (alarm),
    .ready       (slice_ready[1]),
    .cfg_bias    (slice_bias[1]),
    .evt_lookup  (slice_events[1][0]),
    .evt_miss    (slice_events[1][1]),
    .evt_backinv (slice_events[1][2]),
    .evt_parity  (slice_events[1][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  sf_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .in0_valid   (in0_valid[2]),
    .in0_flit    (in0_flit[2]),
    .in0_credit  (in0_credit[2]),
    .in1_valid   (in1_valid[2]),
    .in1_flit    (in1_flit[2]),
    .in1_credit  (in1_credit[2]),
    .ack0_valid  (ack0_valid[2]),
    .ack0_flit   (ack0_flit[2]),
    .ack0_credit (ack0_credit[2]),
    .ack1_valid  (ack1_valid[2]),
    .ack1_flit   (ack1_flit[2]),
    .ack1_credit (ack1_credit[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_flit    (rsp_flit[2]),
    .rsp_port    (rsp_port[2]),
    .rsp_credit  (rsp_credit[2]),
    .snp_valid   (snp_valid[2]),
    .snp_flit    (snp_flit[2]),
    .snp_credit  (snp_credit[2]),
    .dac_valid   (dac_valid[2]),
    .dac_flit    (dac_flit[2]),
    .dac_credit  (dac_credit[2]),
    .alarm       (alarm),
    .ready       (slice_ready[2]),
    .cfg_bias    (slice_bias[2]),
    .evt_lookup  (slice_events[2][0]),
    .evt_miss    (slice_events[2][1]),
    .evt_backinv (slice_events[2][2]),
    .evt_parity  (slice_events[2][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  sf_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .in0_valid   (in0_valid[3]),
    .in0_flit    (in0_flit[3]),
    .in0_credit  (in0_credit[3]),
    .in1_valid   (in1_valid[3]),
    .in1_flit    (in1_flit[3]),
    .in1_credit  (in1_credit[3]),
    .ack0_valid  (ack0_valid[3]),
    .ack0_flit   (ack0_flit[3]),
    .ack0_credit (ack0_credit[3]),
    .ack1_valid  (ack1_valid[3]),
    .ack1_flit   (ack1_flit[3]),
    .ack1_credit (ack1_credit[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_flit    (rsp_flit[3]),
    .rsp_port    (rsp_port[3]),
    .rsp_credit  (rsp_credit[3]),
    .snp_valid   (snp_valid[3]),
    .snp_flit    (snp_flit[3]),
    .snp_credit  (snp_credit[3]),
    .dac_valid   (dac_valid[3]),
    .dac_flit    (dac_flit[3]),
    .dac_credit  (dac_credit[3]),
    .alarm       (alarm),
    .ready       (slice_ready[3]),
    .cfg_bias    (slice_bias[3]),
    .evt_lookup  (slice_events[3][0]),
    .evt_miss    (slice_events[3][1]),
    .evt_backinv (slice_events[3][2]),
    .evt_parity  (slice_events[3][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  sf_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .in0_valid   (in0_valid[4]),
    .in0_flit    (in0_flit[4]),
    .in0_credit  (in0_credit[4]),
    .in1_valid   (in1_valid[4]),
    .in1_flit    (in1_flit[4]),
    .in1_credit  (in1_credit[4]),
    .ack0_valid  (ack0_valid[4]),
    .ack0_flit   (ack0_flit[4]),
    .ack0_credit (ack0_credit[4]),
    .ack1_valid  (ack1_valid[4]),
    .ack1_flit   (ack1_flit[4]),
    .ack1_credit (ack1_credit[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_flit    (rsp_flit[4]),
    .rsp_port    (rsp_port[4]),
    .rsp_credit  (rsp_credit[4]),
    .snp_valid   (snp_valid[4]),
    .snp_flit    (snp_flit[4]),
    .snp_credit  (snp_credit[4]),
    .dac_valid   (dac_valid[4]),
    .dac_flit    (dac_flit[4]),
    .dac_credit  (dac_credit[4]),
    .alarm       (alarm),
    .ready       (slice_ready[4]),
    .cfg_bias    (slice_bias[4]),
    .evt_lookup  (slice_events[4][0]),
    .evt_miss    (slice_events[4][1]),
    .evt_backinv (slice_events[4][2]),
    .evt_parity  (slice_events[4][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  sf_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .in0_valid   (in0_valid[5]),
    .in0_flit    (in0_flit[5]),
    .in0_credit  (in0_credit[5]),
    .in1_valid   (in1_valid[5]),
    .in1_flit    (in1_flit[5]),
    .in1_credit  (in1_credit[5]),
    .ack0_valid  (ack0_valid[5]),
    .ack0_flit   (ack0_flit[5]),
    .ack0_credit (ack0_credit[5]),
    .ack1_valid  (ack1_valid[5]),
    .ack1_flit   (ack1_flit[5]),
    .ack1_credit (ack1_credit[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_flit    (rsp_flit[5]),
    .rsp_port    (rsp_port[5]),
    .rsp_credit  (rsp_credit[5]),
    .snp_valid   (snp_valid[5]),
    .snp_flit    (snp_flit[5]),
    .snp_credit  (snp_credit[5]),
    .dac_valid   (dac_valid[5]),
    .dac_flit    (dac_flit[5]),
    .dac_credit  (dac_credit[5]),
    .alarm       (alarm),
    .ready       (slice_ready[5]),
    .cfg_bias    (slice_bias[5]),
    .evt_lookup  (slice_events[5][0]),
    .evt_miss    (slice_events[5][1]),
    .evt_backinv (slice_events[5][2]),
    .evt_parity  (slice_events[5][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  sf_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .in0_valid   (in0_valid[6]),
    .in0_flit    (in0_flit[6]),
    .in0_credit  (in0_credit[6]),
    .in1_valid   (in1_valid[6]),
    .in1_flit    (in1_flit[6]),
    .in1_credit  (in1_credit[6]),
    .ack0_valid  (ack0_valid[6]),
    .ack0_flit   (ack0_flit[6]),
    .ack0_credit (ack0_credit[6]),
    .ack1_valid  (ack1_valid[6]),
    .ack1_flit   (ack1_flit[6]),
    .ack1_credit (ack1_credit[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_flit    (rsp_flit[6]),
    .rsp_port    (rsp_port[6]),
    .rsp_credit  (rsp_credit[6]),
    .snp_valid   (snp_valid[6]),
    .snp_flit    (snp_flit[6]),
    .snp_credit  (snp_credit[6]),
    .dac_valid   (dac_valid[6]),
    .dac_flit    (dac_flit[6]),
    .dac_credit  (dac_credit[6]),
    .alarm       (alarm),
    .ready       (slice_ready[6]),
    .cfg_bias    (slice_bias[6]),
    .evt_lookup  (slice_events[6][0]),
    .evt_miss    (slice_events[6][1]),
    .evt_backinv (slice_events[6][2]),
    .evt_parity  (slice_events[6][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  sf_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .in0_valid   (in0_valid[7]),
    .in0_flit    (in0_flit[7]),
    .in0_credit  (in0_credit[7]),
    .in1_valid   (in1_valid[7]),
    .in1_flit    (in1_flit[7]),
    .in1_credit  (in1_credit[7]),
    .ack0_valid  (ack0_valid[7]),
    .ack0_flit   (ack0_flit[7]),
    .ack0_credit (ack0_credit[7]),
    .ack1_valid  (ack1_valid[7]),
    .ack1_flit   (ack1_flit[7]),
    .ack1_credit (ack1_credit[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_flit    (rsp_flit[7]),
    .rsp_port    (rsp_port[7]),
    .rsp_credit  (rsp_credit[7]),
    .snp_valid   (snp_valid[7]),
    .snp_flit    (snp_flit[7]),
    .snp_credit  (snp_credit[7]),
    .dac_valid   (dac_valid[7]),
    .dac_flit    (dac_flit[7]),
    .dac_credit  (dac_credit[7]),
    .alarm       (alarm),
    .ready       (slice_ready[7]),
    .cfg_bias    (slice_bias[7]),
    .evt_lookup  (slice_events[7][0]),
    .evt_miss    (slice_events[7][1]),
    .evt_backinv (slice_events[7][2]),
    .evt_parity  (slice_events[7][3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
