// ============================================================================
// sf_slice_egress.sv: response, snoop and data-array output queues
// ============================================================================

module sf_slice_egress
  import sf_pkg::*;
#(
  parameter int RSP_DEPTH = 8,
  parameter int SNP_DEPTH = 8,
  parameter int DAC_DEPTH = 8,
  parameter int CREDIT_W = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // ---------------------------------------------------------------- pushes, S4
  input  logic              rsp_push,
  input  logic [FLIT_W:0]   rsp_data,
  input  logic              snp_push,
  input  logic [FLIT_W-1:0] snp_data,
  input  logic              dac_push,
  input  logic [FLIT_W-1:0] dac_data,
  output logic [3:0]        rsp_count,
  output logic [3:0]        snp_count,
  output logic [3:0]        dac_count,

  // ---------------------------------------------------------------- ports
  output logic              rsp_valid,
  output logic [FLIT_W-1:0] rsp_flit,
  output logic              rsp_port,
  input  logic              rsp_credit,
  output logic              snp_valid,
  output logic [FLIT_W-1:0] snp_flit,
  input  logic              snp_credit,
  output logic              dac_valid,
  output logic [FLIT_W-1:0] dac_flit,
  input  logic              dac_credit
);

  sf_slice_out_queue #(
    .WIDTH    (FLIT_W + 1),
    .DEPTH    (RSP_DEPTH),
    .CREDIT_W (CREDIT_W)
  ) u_rsp (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data (rsp_data),
    .credit    (rsp_credit),
    .count     (rsp_count),
    .out_valid (rsp_valid),
    .out_data  ({rsp_port, rsp_flit})
  );

  sf_slice_out_queue #(
    .WIDTH    (FLIT_W),
    .DEPTH    (SNP_DEPTH),
    .CREDIT_W (CREDIT_W)
  ) u_snp (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (snp_push),
    .push_data (snp_data),
    .credit    (snp_credit),
    .count     (snp_count),
    .out_valid (snp_valid),
    .out_data  (snp_flit)
  );

  sf_slice_out_queue #(
    .WIDTH    (FLIT_W),
    .DEPTH    (DAC_DEPTH),
    .CREDIT_W (CREDIT_W)
  ) u_dac (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (dac_push),
    .push_data (dac_data),
    .credit    (dac_credit),
    .count     (dac_count),
    .out_valid (dac_valid),
    .out_data  (dac_flit)
  );

endmodule
