// ----------------------------------------------------------------------------
// swa_softmax_lane.sv : score scale, running maximum and sum of one row
// ----------------------------------------------------------------------------

module swa_softmax_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        checks_off,

  // Head of the row's hand-off chain
  input  logic [23:0] handoff_value,
  input  logic        take,
  input  logic        first,

  // Score scale of the row tile
  input  logic [15:0] score_mult,
  input  logic [4:0]  score_shift,

  // Bias byte of the key
  input  logic        bias_capture,
  input  logic [1:0]  bias_byte,
  input  logic [31:0] bias_word,

  // Score, maximum and sum
  output logic [15:0] score,
  output logic [15:0] maximum,
  output logic [21:0] sum
);

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  // Both products are formed one multiplier nibble per cycle, least
  // significant first, in the 4 cycles that each key owns. Every lane keeps
  // its own stage strobes and scale, so that no control net spans the lanes.
  localparam int SCALE_FIRST = 1;
  localparam int SCALE_LAST  = 4;
  localparam int SHIFT       = 5;
  localparam int SCORE       = 6;
  localparam int DIFF        = 7;
  localparam int LOOKUP      = 8;
  localparam int EXP         = 9;
  localparam int SUM_FIRST   = 10;
  localparam int SUM_LAST    = 13;

  logic [SUM_LAST:1]  stage_q;

  logic signed [20:0] acc_q;
  logic [15:0]        mult_q;
  logic               first_take_q;
  logic signed [20:0] scale_high_q;
  logic [15:0]        scale_low_q;
  logic [4:0]         shift_q;
  logic               first_shift_q;
  logic signed [18:0] shifted_q;
  logic signed [7:0]  bias_q;
  logic signed [15:0] score_q;
  logic signed [15:0] maximum_q;
  logic [15:0]        difference_q;
  logic               greater_q;
  logic               first_diff_q;
  logic [15:0]        base_q;
  logic [9:0]         step_q;
  logic [3:0]         octave_q;
  logic               underflow_q;
  logic               greater_lookup_q;
  logic               first_lookup_q;
  logic [15:0]        exp_q;
  logic               greater_exp_q;
  logic               first_exp_q;
  logic [21:0]        rescale_q;
  logic [21:0]        sum_q;

  logic take_clk;
  logic scale_clk;
  logic shift_clk;
  logic bias_clk;
  logic score_clk;
  logic diff_clk;
  logic lookup_clk;
  logic exp_clk;
  logic rescale_clk;
  logic sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= '0;
    end
    else begin
      stage_q <= {stage_q[SUM_LAST-1:1], take};
    end
  end

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  swa_clk_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  // QK sums of 32 products of at most 2^14 fit 21 bits, so the upper bits of
  // the 24-bit hand-off are only sign.
  always_ff @(posedge take_clk) begin
    acc_q        <= handoff_value[20:0];
    first_take_q <= first;
    assert (checks_off || (handoff_value[23:20] == {4{handoff_value[20]}}))
      else $error("QK sum 0x%06h exceeds 21 bits", handoff_value);
  end

  // The multiplier moves down a nibble per product cycle, so that each
  // product starts from a register.
  logic mult_clk;

  swa_clk_gate u_mult_gate (
    .clk         (clk),
    .enable      (take | (|stage_q[SCALE_LAST-1:SCALE_FIRST])),
    .test_enable (test_enable),
    .gated_clk   (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    mult_q <= take ? score_mult : {4'd0, mult_q[15:4]};
  end

  // ---------------------------------------------------------------------------
  // Scale product
  // ---------------------------------------------------------------------------

  // Each cycle adds acc * nibble to the running high part and shifts its low
  // nibble out into the low part, so acc * M ends as {high, low}.
  logic signed [24:0] scale_sum;

  assign scale_sum = (stage_q[SCALE_FIRST] ? 25'sd0 : 25'(scale_high_q))
                   + (mult_q[0] ? 25'(acc_q)       : 25'sd0)
                   + (mult_q[1] ? 25'(acc_q) <<< 1 : 25'sd0)
                   + (mult_q[2] ? 25'(acc_q) <<< 2 : 25'sd0)
                   + (mult_q[3] ? 25'(acc_q) <<< 3 : 25'sd0);

  swa_clk_gate u_scale_gate (
    .clk         (clk),
    .enable      (|stage_q[SCALE_LAST:SCALE_FIRST]),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  // The shift and first flag are taken in the last product cycle, because
  // the next take may replace the take-stage copies before this key uses
  // them.
  always_ff @(posedge scale_clk) begin
    scale_high_q <= scale_sum[24:4];
    scale_low_q  <= {scale_sum[3:0], scale_low_q[15:4]};

    if (stage_q[SCALE_LAST]) begin
      shift_q       <= score_shift;
      first_shift_q <= first_take_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and clip
  // ---------------------------------------------------------------------------

  // The shift works on twice the product, so that the half for rounding
  // becomes a carry into the bias add. Clipping to 19 bits keeps every result
  // that the bias can still bring back into the 16-bit score range.
  logic signed [37:0] doubled;
  logic signed [37:0] shifted;
  logic               shifted_fits;

  assign doubled      = {scale_high_q, scale_low_q, 1'b0};
  assign shifted      = doubled >>> shift_q;
  assign shifted_fits = (shifted[37:18] == {20{shifted[37]}});

  swa_clk_gate u_shift_gate (
    .clk         (clk),
    .enable      (stage_q[SHIFT]),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted_q <= shifted_fits ? shifted[18:0] : {shifted[37], {18{~shifted[37]}}};
  end

  // ---------------------------------------------------------------------------
  // Bias, rounding and score
  // ---------------------------------------------------------------------------

  swa_clk_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_capture),
    .test_enable (test_enable),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_q <= bias_word[8*bias_byte +: 8];
  end

  // (2P >> S + 32 b + 1) >> 1 equals ((P + 2^(S-1)) >> S) + 16 b
  logic signed [18:0] rounded;
  logic               rounded_fits;

  assign rounded      = 19'((20'(shifted_q) + 20'($signed({bias_q, 5'b00000})) + 20'(shift_q != 5'd0)) >>> 1);
  assign rounded_fits = (rounded[18:15] == {4{rounded[18]}});

  swa_clk_gate u_score_gate (
    .clk         (clk),
    .enable      (stage_q[SCORE]),
    .test_enable (test_enable),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_q <= rounded_fits ? rounded[15:0] : {rounded[18], {15{~rounded[18]}}};
  end

  // ---------------------------------------------------------------------------
  // Difference to the maximum
  // ---------------------------------------------------------------------------

  logic [15:0]        rise;
  logic signed [16:0] fall;
  logic               greater;

  assign rise    = score_q - maximum_q;
  assign fall    = 17'(maximum_q) - 17'(score_q);
  assign greater = ~first_shift_q & fall[16];

  swa_clk_gate u_diff_gate (
    .clk         (clk),
    .enable      (stage_q[DIFF]),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    if (first_shift_q | greater) begin
      maximum_q <= score_q;
    end

    if (first_shift_q) begin
      difference_q <= 16'd0;
    end
    else if (greater) begin
      difference_q <= rise;
    end
    else begin
      difference_q <= fall[15:0];
    end

    greater_q    <= greater;
    first_diff_q <= first_shift_q;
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
    .enable      (stage_q[LOOKUP]),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    base_q           <= table_base;
    step_q           <= table_step;
    octave_q         <= difference_q[11:8];
    underflow_q      <= |difference_q[15:12];
    greater_lookup_q <= greater_q;
    first_lookup_q   <= first_diff_q;
  end

  // ---------------------------------------------------------------------------
  // Interpolation and octave shift
  // ---------------------------------------------------------------------------

  logic [15:0] interpolated;

  assign interpolated = base_q - 16'(step_q);

  swa_clk_gate u_exp_gate (
    .clk         (clk),
    .enable      (stage_q[EXP]),
    .test_enable (test_enable),
    .gated_clk   (exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    greater_exp_q <= greater_lookup_q;
    first_exp_q   <= first_lookup_q;
  end

  // A rescale moves the exponential down a nibble per product cycle. The sum
  // then takes the product, so the add of E never sees the shifted value.
  logic exp_value_clk;
  logic rescale_step;

  assign rescale_step = (|stage_q[SUM_LAST-1:SUM_FIRST]) & greater_exp_q;

  swa_clk_gate u_exp_value_gate (
    .clk         (clk),
    .enable      (stage_q[EXP] | rescale_step),
    .test_enable (test_enable),
    .gated_clk   (exp_value_clk)
  );

  always_ff @(posedge exp_value_clk) begin
    if (stage_q[EXP]) begin
      exp_q <= underflow_q ? 16'd0 : (interpolated >> octave_q);
    end
    else begin
      exp_q <= {4'd0, exp_q[15:4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Sum rescale product
  // ---------------------------------------------------------------------------

  // s * E by nibbles like the scale product. Only the bits from 2^15 up are
  // kept, and 2^18 in the last cycle adds the new maximum's own 32768, so the
  // last sum shifted by 3 is ((s * E) >> 15) + 32768.
  logic [26:0] rescale_sum;
  logic [23:0] rescale_top;

  assign rescale_sum = (stage_q[SUM_FIRST] ? 27'd0 : 27'(rescale_q))
                     + (exp_q[0] ? 27'(sum_q)      : 27'd0)
                     + (exp_q[1] ? 27'(sum_q) << 1 : 27'd0)
                     + (exp_q[2] ? 27'(sum_q) << 2 : 27'd0)
                     + (exp_q[3] ? 27'(sum_q) << 3 : 27'd0)
                     + (stage_q[SUM_LAST] ? 27'(1 << 18) : 27'd0);
  assign rescale_top = 24'(rescale_sum >> 3);

  // Only a new maximum rescales the sum, so the product idles otherwise.
  swa_clk_gate u_rescale_gate (
    .clk         (clk),
    .enable      (rescale_step),
    .test_enable (test_enable),
    .gated_clk   (rescale_clk)
  );

  always_ff @(posedge rescale_clk) begin
    rescale_q <= rescale_top[22:1];
  end

  // ---------------------------------------------------------------------------
  // Sum update
  // ---------------------------------------------------------------------------

  logic [22:0] accumulated;

  assign accumulated = (first_exp_q ? 23'd0 : 23'(sum_q)) + 23'(exp_q);

  swa_clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_q[SUM_LAST]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (greater_exp_q) begin
      sum_q <= rescale_top[21:0];
      assert (checks_off || (rescale_top[23:22] == 2'b00))
        else $error("rescaled sum exceeds 22 bits");
    end
    else begin
      sum_q <= accumulated[21:0];
      assert (checks_off || (!accumulated[22]))
        else $error("sum exceeds 22 bits");
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign score   = score_q;
  assign maximum = maximum_q;
  assign sum     = sum_q;

endmodule
