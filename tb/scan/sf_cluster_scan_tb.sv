// ============================================================================
// sf_cluster_scan_tb.sv: scan shift bench of the cluster netlist
// ============================================================================

`timescale 1ns/1ps

module sf_cluster_scan_tb;

  localparam int CHAINS = 36;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs idle, reset released, shift mode throughout
  sf_cluster dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ms0_req_valid   (1'b0),
    .ms0_req_flit    ('0),
    .ms0_req_credit  (),
    .ms0_ack0_valid  (1'b0),
    .ms0_ack0_flit   ('0),
    .ms0_ack0_credit (),
    .ms0_ack1_valid  (1'b0),
    .ms0_ack1_flit   ('0),
    .ms0_ack1_credit (),
    .ms0_rsp_valid   (),
    .ms0_rsp_flit    (),
    .ms0_rsp_credit  (1'b0),
    .ms0_snp0_valid  (),
    .ms0_snp0_flit   (),
    .ms0_snp0_credit (1'b0),
    .ms0_snp1_valid  (),
    .ms0_snp1_flit   (),
    .ms0_snp1_credit (1'b0),
    .ms0_dac0_valid  (),
    .ms0_dac0_flit   (),
    .ms0_dac0_credit (1'b0),
    .ms0_dac1_valid  (),
    .ms0_dac1_flit   (),
    .ms0_dac1_credit (1'b0),
    .ms0_up          (),
    .ms0_peer_up     (1'b0),
    .ms1_req_valid   (1'b0),
    .ms1_req_flit    ('0),
    .ms1_req_credit  (),
    .ms1_ack0_valid  (1'b0),
    .ms1_ack0_flit   ('0),
    .ms1_ack0_credit (),
    .ms1_ack1_valid  (1'b0),
    .ms1_ack1_flit   ('0),
    .ms1_ack1_credit (),
    .ms1_rsp_valid   (),
    .ms1_rsp_flit    (),
    .ms1_rsp_credit  (1'b0),
    .ms1_snp0_valid  (),
    .ms1_snp0_flit   (),
    .ms1_snp0_credit (1'b0),
    .ms1_snp1_valid  (),
    .ms1_snp1_flit   (),
    .ms1_snp1_credit (1'b0),
    .ms1_dac0_valid  (),
    .ms1_dac0_flit   (),
    .ms1_dac0_credit (1'b0),
    .ms1_dac1_valid  (),
    .ms1_dac1_flit   (),
    .ms1_dac1_credit (1'b0),
    .ms1_up          (),
    .ms1_peer_up     (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
