// ----------------------------------------------------------------------------
// swa_exp_lane.sv : probability of one array row
// ----------------------------------------------------------------------------

module swa_exp_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        checks_off,

  // Maximum and reciprocal of the row's query
  input  logic        load,
  input  logic [15:0] row_max,
  input  logic [15:0] row_rcp,

  // Stage strobes, bit k high k + 1 cycles after the request
  input  logic [6:0]  stage_valid,
  input  logic [15:0] score_data,

  // Probability at the row operand
  output logic [7:0]  prob
);

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  localparam int CAPTURE = 0;
  localparam int DIFF    = 1;
  localparam int LOOKUP  = 2;
  localparam int EXP     = 3;
  localparam int PRODUCT = 4;
  localparam int SUM     = 5;
  localparam int PROB    = 6;

  logic signed [15:0] maximum_q;
  logic [15:0]        rcp_q;
  logic signed [15:0] score_q;
  logic [15:0]        difference_q;
  logic [15:0]        base_q;
  logic [9:0]         step_q;
  logic [3:0]         octave_q;
  logic               underflow_q;
  logic [15:0]        exp_q;
  logic [15:0]        nibble_low_q;
  logic [3:1][19:0]   nibble_q;
  logic [8:0]         scaled_q;
  logic [7:0]         prob_q;

  logic load_clk;
  logic capture_clk;
  logic diff_clk;
  logic lookup_clk;
  logic exp_clk;
  logic product_clk;
  logic sum_clk;
  logic prob_clk;

  // ---------------------------------------------------------------------------
  // Row maximum and reciprocal
  // ---------------------------------------------------------------------------

  swa_clk_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    maximum_q <= row_max;
    rcp_q     <= row_rcp;
  end

  // ---------------------------------------------------------------------------
  // Score capture
  // ---------------------------------------------------------------------------

  swa_clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid[CAPTURE]),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    score_q <= score_data;
  end

  // ---------------------------------------------------------------------------
  // Difference to the maximum
  // ---------------------------------------------------------------------------

  logic signed [16:0] fall;

  assign fall = 17'(maximum_q) - 17'(score_q);

  swa_clk_gate u_diff_gate (
    .clk         (clk),
    .enable      (stage_valid[DIFF]),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    difference_q <= fall[15:0];
    assert (checks_off || !fall[16])
      else $error("score %0d above the row maximum %0d", score_q, maximum_q);
  end

  // ---------------------------------------------------------------------------
  // Exponential table
  // ---------------------------------------------------------------------------

  logic [15:0] table_base;
  logic [9:0]  table_step;

  swa_exp_table u_table (
    .index    (difference_q[7:3]),
    .fraction (difference_q[2:0]),
    .base     (table_base),
    .step     (table_step)
  );

  swa_clk_gate u_lookup_gate (
    .clk         (clk),
    .enable      (stage_valid[LOOKUP]),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    base_q      <= table_base;
    step_q      <= table_step;
    octave_q    <= difference_q[11:8];
    underflow_q <= |difference_q[15:12];
  end

  // ---------------------------------------------------------------------------
  // Interpolation and octave shift
  // ---------------------------------------------------------------------------

  logic [15:0] interpolated;

  assign interpolated = base_q - 16'(step_q);

  swa_clk_gate u_exp_gate (
    .clk         (clk),
    .enable      (stage_valid[EXP]),
    .test_enable (test_enable),
    .gated_clk   (exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    exp_q <= underflow_q ? 16'd0 : (interpolated >> octave_q);
  end

  // ---------------------------------------------------------------------------
  // Reciprocal product by nibbles
  // ---------------------------------------------------------------------------

  // E * rcp is the sum of four products of E with one reciprocal nibble each.
  // They are written as gated shifts of E rather than with a multiply,
  // because synthesis reduces these in one carry-save tree, while its Booth
  // mapping of a 16 x 4 product is about 120 ps slower.
  logic [3:0][19:0] nibble_product;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      nibble_product[k] = 20'd0;
      for (int i = 0; i < 4; i++) begin
        nibble_product[k] = nibble_product[k] + (rcp_q[4*k+i] ? 20'(exp_q) << i : 20'd0);
      end
    end
  end

  swa_clk_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[PRODUCT]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // Bits 3:0 of the lowest product carry into nothing, so they are dropped.
  always_ff @(posedge product_clk) begin
    nibble_low_q <= nibble_product[0][19:4];
    nibble_q     <= nibble_product[3:1];
  end

  // ---------------------------------------------------------------------------
  // Sum and rounding
  // ---------------------------------------------------------------------------

  // (E * rcp + 2^22) >> 23, formed as ((E * rcp >> 4) + 2^18) >> 19
  logic [8:0] scaled;

  assign scaled = 9'((28'(nibble_low_q)
                    + 28'(nibble_q[1])
                    + (28'(nibble_q[2]) << 4)
                    + (28'(nibble_q[3]) << 8)
                    + 28'(1 << 18)) >> 19);

  swa_clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[SUM]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    scaled_q <= scaled;
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  swa_clk_gate u_prob_gate (
    .clk         (clk),
    .enable      (stage_valid[PROB]),
    .test_enable (test_enable),
    .gated_clk   (prob_clk)
  );

  always_ff @(posedge prob_clk) begin
    prob_q <= scaled_q[8] ? 8'd255 : scaled_q[7:0];
  end

  assign prob = prob_q;

endmodule
