// ============================================================================
// sf_slice_out_queue.sv: credited output queue and port register
// ============================================================================

module sf_slice_out_queue #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 8,
  parameter int CREDIT_W = 3,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               credit,
  output logic [COUNT_W-1:0] count,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  logic                queue_not_empty;
  logic [WIDTH-1:0]    queue_head;
  logic [CREDIT_W-1:0] credits;
  logic                can_send;
  logic                send_head;
  logic                send_push;
  logic                load;
  logic [WIDTH-1:0]    next_data;
  logic                out_clk;

  // ---------------------------------------------------------------- send choice
  // A flit goes straight to the port register when the queue is empty.
  assign can_send  = credits != '0;
  assign send_head = queue_not_empty & can_send;
  assign send_push = push & ~queue_not_empty & can_send;
  assign load      = send_head | send_push;
  assign next_data = queue_not_empty ? queue_head : push_data;

  sf_slice_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push & ~send_push),
    .push_data (push_data),
    .pop       (send_head),
    .not_empty (queue_not_empty),
    .head      (queue_head),
    .count     (count)
  );

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit) - CREDIT_W'(load);
    end
  end

  // ---------------------------------------------------------------- port register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  sf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

endmodule
