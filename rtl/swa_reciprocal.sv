// ----------------------------------------------------------------------------
// swa_reciprocal.sv : shared restoring divider for the row sums
// ----------------------------------------------------------------------------

module swa_reciprocal (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                test_enable,
  input  logic                                                checks_off,

  // Moves from the lanes
  input  logic                                                max_move,
  input  logic                                                sum_move,
  input  logic [swa_pkg::ROWS-1:0][swa_pkg::SCORE_BITS-1:0]   lane_max,
  input  logic [swa_pkg::ROWS-1:0][swa_pkg::SUM_BITS-1:0]     lane_sum,
  output logic                                                set_free,
  output logic                                                set_filling,

  // Ready set
  input  logic                                                pv_start,
  output logic                                                rcp_ready,
  output logic [swa_pkg::ROWS-1:0][swa_pkg::SCORE_BITS-1:0]   rcp_max,
  output logic [swa_pkg::ROWS-1:0][swa_pkg::RCP_BITS-1:0]     rcp_value
);

  localparam int ROWS     = swa_pkg::ROWS;
  localparam int SUM_BITS = swa_pkg::SUM_BITS;

  // Sums are at least 2^15, so the quotient of 2^31 has 17 bits and the
  // division starts from the partial remainder 2^31 >> 17.
  localparam logic [4:0]          LAST_ITERATION = 5'd16;
  localparam logic [SUM_BITS-1:0] REMAINDER_INIT = SUM_BITS'(1 << 14);

  typedef enum logic [1:0] {
    SET_FREE     = 2'd0,
    SET_FILLING  = 2'd1,
    SET_DIVIDING = 2'd2,
    SET_READY    = 2'd3
  } set_state_t;

  set_state_t                                      state_q;
  logic [ROWS-1:0][swa_pkg::SCORE_BITS-1:0]        max_set_q;
  logic [ROWS-1:0][SUM_BITS-1:0]                   value_set_q;
  logic [SUM_BITS-1:0]                             remainder_q;
  logic [15:0]                                     quotient_q;
  logic [4:0]                                      iteration_q;
  logic [2:0]                                      query_q;

  logic dividing;
  logic last_iteration;
  logic rotate;

  assign dividing       = (state_q == SET_DIVIDING);
  assign last_iteration = (iteration_q == LAST_ITERATION);
  assign rotate         = dividing & last_iteration;

  // ---------------------------------------------------------------------------
  // Set state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= SET_FREE;
    end
    else begin
      case (state_q)
        SET_FREE: begin
          if (max_move) begin
            state_q <= SET_FILLING;
          end
        end
        SET_FILLING: begin
          if (sum_move) begin
            state_q <= SET_DIVIDING;
          end
        end
        SET_DIVIDING: begin
          if (rotate && query_q == 3'(ROWS - 1)) begin
            state_q <= SET_READY;
          end
        end
        default: begin
          if (pv_start) begin
            state_q <= SET_FREE;
          end
        end
      endcase

      assert (checks_off || (!pv_start || state_q == SET_READY))
        else $error("PV start without ready reciprocals");
      assert (checks_off || (!max_move || state_q == SET_FREE))
        else $error("maxima moved into a busy set");
      assert (checks_off || (!sum_move || state_q == SET_FILLING))
        else $error("sums moved into a set without maxima");
    end
  end

  // ---------------------------------------------------------------------------
  // Maxima
  // ---------------------------------------------------------------------------

  logic max_clk;

  swa_clk_gate u_max_gate (
    .clk         (clk),
    .enable      (max_move),
    .test_enable (test_enable),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk) begin
    max_set_q <= lane_max;
  end

  // ---------------------------------------------------------------------------
  // Restoring division step
  // ---------------------------------------------------------------------------

  logic [SUM_BITS:0]   doubled;
  logic [SUM_BITS+1:0] trial;
  logic                fits;
  logic [15:0]         reciprocal;

  assign doubled    = {remainder_q, 1'b0};
  assign trial      = {1'b0, doubled} - {2'b00, value_set_q[0]};
  assign fits       = ~trial[SUM_BITS+1];
  assign reciprocal = quotient_q[15] ? 16'hFFFF : {quotient_q[14:0], fits};

  logic divider_clk;

  swa_clk_gate u_divider_gate (
    .clk         (clk),
    .enable      (sum_move | dividing),
    .test_enable (test_enable),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (sum_move || last_iteration) begin
      remainder_q <= REMAINDER_INIT;
      iteration_q <= 5'd0;
    end
    else begin
      remainder_q <= fits ? trial[SUM_BITS-1:0] : doubled[SUM_BITS-1:0];
      iteration_q <= iteration_q + 5'd1;
    end

    if (sum_move) begin
      query_q <= 3'd0;
    end
    else if (last_iteration) begin
      query_q <= query_q + 3'd1;
    end

    quotient_q <= {quotient_q[14:0], fits};
  end

  // ---------------------------------------------------------------------------
  // Sums and reciprocals
  // ---------------------------------------------------------------------------

  // The head entry is divided, and each reciprocal enters at the tail, so
  // after 8 rotations every entry holds the reciprocal of its own row.
  logic value_clk;

  swa_clk_gate u_value_gate (
    .clk         (clk),
    .enable      (sum_move | rotate),
    .test_enable (test_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (sum_move) begin
      value_set_q <= lane_sum;
      for (int r = 0; r < ROWS; r++) begin
        assert (checks_off || (lane_sum[r] >= SUM_BITS'(1 << 15)))
          else $error("row %0d sum %0d below 2^15", r, lane_sum[r]);
      end
    end
    else begin
      value_set_q <= {SUM_BITS'(reciprocal), value_set_q[ROWS-1:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign set_free    = (state_q == SET_FREE);
  assign set_filling = (state_q == SET_FILLING);
  assign rcp_ready   = (state_q == SET_READY);
  assign rcp_max     = max_set_q;

  for (genvar r = 0; r < ROWS; r++) begin : g_value
    assign rcp_value[r] = value_set_q[r][15:0];
  end

endmodule
