// ----------------------------------------------------------------------------
// swa_exp.sv : probability lanes at the array row inputs
// ----------------------------------------------------------------------------

module swa_exp (
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic                                              test_enable,
  input  logic                                              checks_off,

  // Maxima and reciprocals of the row tile
  input  logic                                              pv_start,
  input  logic [swa_pkg::ROWS-1:0][swa_pkg::SCORE_BITS-1:0] rcp_max,
  input  logic [swa_pkg::ROWS-1:0][swa_pkg::RCP_BITS-1:0]   rcp_value,

  // Probability requests
  input  logic                                              score_read,
  input  logic [5:0]                                        score_read_key,
  input  logic [2:0]                                        score_read_row_tile,

  // Score macros, read port
  output logic [1:0]                                        score_read_enable,
  output logic [7:0]                                        score_read_address,
  input  logic [1:0][swa_pkg::ROWS*swa_pkg::SCORE_BITS-1:0] score_read_data,

  // Array row operands
  output logic [swa_pkg::ROWS-1:0][7:0]                     prob
);

  localparam int ROWS       = swa_pkg::ROWS;
  localparam int SCORE_BITS = swa_pkg::SCORE_BITS;

  // Lane stages from the score capture, 1 cycle after the request, to the
  // probability register, loaded EXP_DEPTH - 1 cycles after it
  localparam int STAGES = swa_pkg::EXP_DEPTH - 1;

  // ---------------------------------------------------------------------------
  // Score read
  // ---------------------------------------------------------------------------

  // The request drives the macro in its own cycle, because the pipeline needs
  // every later cycle. The request inputs must come straight from registers.
  logic capture_macro_q;

  assign score_read_enable  = {2{score_read}} & {score_read_row_tile[0], ~score_read_row_tile[0]};
  assign score_read_address = {score_read_row_tile[2:1], score_read_key};

  always_ff @(posedge clk) begin
    capture_macro_q <= score_read_row_tile[0];
  end

  // ---------------------------------------------------------------------------
  // Stage strobes
  // ---------------------------------------------------------------------------

  logic [STAGES-1:0] stage_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end
    else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], score_read};

      // The lanes read the maximum at the difference stage and the reciprocal
      // at the product stage, so no request of the previous phase may still
      // be ahead of the product stage.
      assert (checks_off || !pv_start || stage_valid_q[STAGES-4:0] == '0)
        else $error("PV start with probabilities of the previous phase in flight");
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [ROWS*SCORE_BITS-1:0] score_word;

  assign score_word = score_read_data[capture_macro_q];

  for (genvar r = 0; r < ROWS; r++) begin : g_lane
    swa_exp_lane u_lane (
      .clk         (clk),
      .test_enable (test_enable),
      .checks_off  (checks_off),
      .load        (pv_start),
      .row_max     (rcp_max[r]),
      .row_rcp     (rcp_value[r]),
      .stage_valid (stage_valid_q),
      .score_data  (score_word[SCORE_BITS*r +: SCORE_BITS]),
      .prob        (prob[r])
    );
  end

endmodule
