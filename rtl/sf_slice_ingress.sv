// ============================================================================
// sf_slice_ingress.sv: request and ack input buffers
// ============================================================================

module sf_slice_ingress
  import sf_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  parameter int ACK_DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              ready,

  // ---------------------------------------------------------------- ports
  input  logic              in0_valid,
  input  logic [LINE_W-1:0] in0_line,
  input  logic [2:0]        in0_opcode,
  input  logic [PAIR_W-1:0] in0_pair,
  input  logic [TXN_W-1:0]  in0_txn,
  output logic              in0_credit,
  input  logic              in1_valid,
  input  logic [LINE_W-1:0] in1_line,
  input  logic [2:0]        in1_opcode,
  input  logic [PAIR_W-1:0] in1_pair,
  input  logic [TXN_W-1:0]  in1_txn,
  output logic              in1_credit,
  input  logic              ack0_valid,
  input  logic [LINE_W-1:0] ack0_line,
  input  logic [PAIR_W-1:0] ack0_pair,
  input  logic [1:0]        ack0_kind,
  output logic              ack0_credit,
  input  logic              ack1_valid,
  input  logic [LINE_W-1:0] ack1_line,
  input  logic [PAIR_W-1:0] ack1_pair,
  input  logic [1:0]        ack1_kind,
  output logic              ack1_credit,

  // ---------------------------------------------------------------- heads
  output logic              in0_head_valid,
  output logic [LINE_W-1:0] in0_head_line,
  output logic [2:0]        in0_head_opcode,
  output logic [PAIR_W-1:0] in0_head_pair,
  output logic [TXN_W-1:0]  in0_head_txn,
  input  logic              in0_take,
  output logic              in1_head_valid,
  output logic [LINE_W-1:0] in1_head_line,
  output logic [2:0]        in1_head_opcode,
  output logic [PAIR_W-1:0] in1_head_pair,
  output logic [TXN_W-1:0]  in1_head_txn,
  input  logic              in1_take,
  output logic              ack0_head_valid,
  output logic [LINE_W-1:0] ack0_head_line,
  output logic [PAIR_W-1:0] ack0_head_pair,
  output logic [1:0]        ack0_head_kind,
  input  logic              ack0_take,
  output logic              ack1_head_valid,
  output logic [LINE_W-1:0] ack1_head_line,
  output logic [PAIR_W-1:0] ack1_head_pair,
  output logic [1:0]        ack1_head_kind,
  input  logic              ack1_take
);

  localparam int REQ_W = LINE_W + 3 + PAIR_W + TXN_W;
  localparam int ACK_DATA_W = LINE_W + PAIR_W + 2;

  logic [$clog2(REQ_DEPTH+1)-1:0] unused_in0_count;
  logic [$clog2(REQ_DEPTH+1)-1:0] unused_in1_count;
  logic [$clog2(ACK_DEPTH+1)-1:0] unused_ack0_count;
  logic [$clog2(ACK_DEPTH+1)-1:0] unused_ack1_count;

  // ---------------------------------------------------------------- request buffers
  // The buffers are the input registers: port flits are written into them.
  sf_slice_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (REQ_DEPTH)
  ) u_in0 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in0_valid),
    .push_data ({in0_txn, in0_pair, in0_opcode, in0_line}),
    .pop       (in0_take),
    .not_empty (in0_head_valid),
    .head      ({in0_head_txn, in0_head_pair, in0_head_opcode, in0_head_line}),
    .count     (unused_in0_count)
  );

  sf_slice_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (REQ_DEPTH)
  ) u_in1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in1_valid),
    .push_data ({in1_txn, in1_pair, in1_opcode, in1_line}),
    .pop       (in1_take),
    .not_empty (in1_head_valid),
    .head      ({in1_head_txn, in1_head_pair, in1_head_opcode, in1_head_line}),
    .count     (unused_in1_count)
  );

  // ---------------------------------------------------------------- ack buffers
  sf_slice_fifo #(
    .WIDTH (ACK_DATA_W),
    .DEPTH (ACK_DEPTH)
  ) u_ack0 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (ack0_valid),
    .push_data ({ack0_kind, ack0_pair, ack0_line}),
    .pop       (ack0_take),
    .not_empty (ack0_head_valid),
    .head      ({ack0_head_kind, ack0_head_pair, ack0_head_line}),
    .count     (unused_ack0_count)
  );

  sf_slice_fifo #(
    .WIDTH (ACK_DATA_W),
    .DEPTH (ACK_DEPTH)
  ) u_ack1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (ack1_valid),
    .push_data ({ack1_kind, ack1_pair, ack1_line}),
    .pop       (ack1_take),
    .not_empty (ack1_head_valid),
    .head      ({ack1_head_kind, ack1_head_pair, ack1_head_line}),
    .count     (unused_ack1_count)
  );

  // ---------------------------------------------------------------- credit return
  sf_slice_credit #(.DEPTH (REQ_DEPTH)) u_in0_credit (
    .clk    (clk),
    .reset  (reset),
    .ready  (ready),
    .freed  (in0_take),
    .credit (in0_credit)
  );

  sf_slice_credit #(.DEPTH (REQ_DEPTH)) u_in1_credit (
    .clk    (clk),
    .reset  (reset),
    .ready  (ready),
    .freed  (in1_take),
    .credit (in1_credit)
  );

  sf_slice_credit #(.DEPTH (ACK_DEPTH)) u_ack0_credit (
    .clk    (clk),
    .reset  (reset),
    .ready  (ready),
    .freed  (ack0_take),
    .credit (ack0_credit)
  );

  sf_slice_credit #(.DEPTH (ACK_DEPTH)) u_ack1_credit (
    .clk    (clk),
    .reset  (reset),
    .ready  (ready),
    .freed  (ack1_take),
    .credit (ack1_credit)
  );

endmodule
