// ============================================================================
// sf_slice_scan_tb.sv: scan shift bench of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module sf_slice_scan_tb;

  localparam int CHAINS = 4;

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
  sf_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in0_valid   (1'b0),
    .in0_flit    ('0),
    .in0_credit  (),
    .in1_valid   (1'b0),
    .in1_flit    ('0),
    .in1_credit  (),
    .ack0_valid  (1'b0),
    .ack0_flit   ('0),
    .ack0_credit (),
    .ack1_valid  (1'b0),
    .ack1_flit   ('0),
    .ack1_credit (),
    .rsp_valid   (),
    .rsp_flit    (),
    .rsp_port    (),
    .rsp_credit  (1'b0),
    .snp_valid   (),
    .snp_flit    (),
    .snp_credit  (1'b0),
    .dac_valid   (),
    .dac_flit    (),
    .dac_credit  (1'b0),
    .alarm       (1'b0),
    .ready       (),
    .cfg_bias    (1'b0),
    .evt_lookup  (),
    .evt_miss    (),
    .evt_backinv (),
    .evt_parity  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
