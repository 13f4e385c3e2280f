// ----------------------------------------------------------------------------
// swa_softmax.sv : softmax lanes, bias fetch and reciprocal unit
// ----------------------------------------------------------------------------

module swa_softmax (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                test_enable,
  input  logic                                                checks_off,

  // Job descriptors
  input  swa_pkg::job_t [1:0]                                 job_desc,

  // Array hand-off
  input  logic [swa_pkg::ROWS-1:0][swa_pkg::ACC_BITS-1:0]     handoff_value,

  // QK hand-off notice
  input  logic                                                qk_handoff,
  input  logic [3:0]                                          qk_keys,
  input  logic [5:0]                                          qk_key_base,
  input  logic                                                qk_first,
  input  logic                                                qk_last,
  input  logic [2:0]                                          qk_row_tile,
  input  logic                                                qk_bank,
  output logic                                                qk_take,
  output logic [3:0]                                          qk_untaken,

  // Maxima and reciprocals
  output logic                                                rcp_ready,
  input  logic                                                pv_start,
  output logic [swa_pkg::ROWS-1:0][swa_pkg::SCORE_BITS-1:0]   rcp_max,
  output logic [swa_pkg::ROWS-1:0][swa_pkg::RCP_BITS-1:0]     rcp_value,

  // Score macros, write port
  output logic [1:0]                                          score_write_enable,
  output logic [7:0]                                          score_write_address,
  output logic [swa_pkg::ROWS*swa_pkg::SCORE_BITS-1:0]        score_write_data,

  // Bias macro, engine port
  output logic                                                bias_read_enable,
  output logic [7:0]                                          bias_read_address,
  input  logic [31:0]                                         bias_read_data
);

  localparam int ROWS       = swa_pkg::ROWS;
  localparam int SCORE_BITS = swa_pkg::SCORE_BITS;
  localparam int SUM_BITS   = swa_pkg::SUM_BITS;

  // Lane stages counted from the take
  localparam int STAGES      = 14;
  localparam int STAGE_SCORE = 6;
  localparam int STAGE_DIFF  = 7;
  localparam int STAGE_SUM   = 13;

  // ---------------------------------------------------------------------------
  // Hand-off notice
  // ---------------------------------------------------------------------------

  logic       notice_clk;
  logic [5:0] key_base_q;
  logic [3:0] keys_q;
  logic [2:0] row_tile_q;
  logic       first_q;
  logic       last_q;

  swa_clk_gate u_notice_gate (
    .clk         (clk),
    .enable      (qk_handoff),
    .test_enable (test_enable),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    key_base_q <= qk_key_base;
    keys_q     <= qk_keys;
    row_tile_q <= qk_row_tile;
    first_q    <= qk_first;
    last_q     <= qk_last;
  end

  // ---------------------------------------------------------------------------
  // Row tile parameters
  // ---------------------------------------------------------------------------

  // Taken at the first hand-off of a row tile, because the bank's descriptor
  // may change once its job has released its macros. The output scale and
  // window fields of the descriptor belong to other units.
  /* verilator lint_off UNUSEDSIGNAL */
  swa_pkg::job_t selected_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          params_clk;
  logic [15:0]   score_mult_q;
  logic [4:0]    score_shift_q;
  logic [1:0]    head_q;
  logic          split_y_q;
  logic          split_x_q;

  assign selected_job = job_desc[qk_bank];

  swa_clk_gate u_params_gate (
    .clk         (clk),
    .enable      (qk_handoff & qk_first),
    .test_enable (test_enable),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    score_mult_q  <= selected_job.score_mult;
    score_shift_q <= selected_job.score_shift;
    head_q        <= selected_job.head;
    split_y_q     <= selected_job.split_y;
    split_x_q     <= selected_job.split_x;
  end

  // ---------------------------------------------------------------------------
  // Key steps
  // ---------------------------------------------------------------------------

  // Each key of a hand-off owns 4 cycles, from its take on. The bias words are
  // addressed in these cycles and read in the cycles after.
  logic       step_clk;
  logic       step_active_q;
  logic [2:0] step_key_q;
  logic [1:0] step_phase_q;
  logic [3:0] remaining_q;
  logic       step_last_key;
  logic       step_end;
  logic       take;
  logic [5:0] key_address;

  assign step_last_key = ({1'b0, step_key_q} == keys_q - 4'd1);
  assign step_end      = step_active_q & (step_phase_q == 2'd3) & step_last_key;
  assign take          = step_active_q & (step_phase_q == 2'd0);
  assign key_address   = key_base_q + {3'b000, step_key_q};

  swa_clk_gate u_step_gate (
    .clk         (clk),
    .enable      (qk_handoff | step_active_q | rst),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step_active_q <= 1'b0;
      step_key_q    <= 3'd0;
      step_phase_q  <= 2'd0;
      remaining_q   <= 4'd0;
    end
    else begin
      if (qk_handoff) begin
        step_active_q <= 1'b1;
        step_key_q    <= 3'd0;
        step_phase_q  <= 2'd0;
        remaining_q   <= qk_keys;
        assert (checks_off || (!step_active_q || step_end))
          else $error("QK hand-off while the lanes still step through the previous one");
        assert (checks_off || (remaining_q == 4'd0))
          else $error("QK hand-off with %0d values untaken", remaining_q);
        assert (checks_off || (qk_keys != 4'd0 && qk_keys <= 4'(swa_pkg::NCOLS)))
          else $error("QK hand-off with %0d keys", qk_keys);
      end
      else begin
        if (step_end) begin
          step_active_q <= 1'b0;
        end

        if (step_phase_q == 2'd3) begin
          step_key_q <= step_key_q + 3'd1;
        end

        step_phase_q <= step_phase_q + 2'd1;

        if (take) begin
          remaining_q <= remaining_q - 4'd1;
        end
      end
    end
  end

  assign qk_untaken = qk_handoff ? qk_keys : remaining_q;

  // ---------------------------------------------------------------------------
  // Key stages
  // ---------------------------------------------------------------------------

  // The lanes keep their own strobes. This copy marks the score write and the
  // close of a row tile.
  logic              first_key;
  logic [STAGES-1:1] stage_valid_q;
  logic [STAGES-1:1] stage_first_q;
  logic [STAGES-1:1] stage_last_q;

  assign first_key = first_q & (step_key_q == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end
    else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:1], take};
    end
  end

  always_ff @(posedge clk) begin
    stage_first_q <= {stage_first_q[STAGES-2:1], first_key};
    stage_last_q  <= {stage_last_q[STAGES-2:1], last_q & step_last_key};
  end

  assign qk_take = take;

  // ---------------------------------------------------------------------------
  // Bias fetch
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0]      lane_capture;
  logic [ROWS-1:0][1:0] lane_byte;

  swa_bias_fetch u_bias_fetch (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .checks_off        (checks_off),
    .step_active       (step_active_q),
    .step_phase        (step_phase_q),
    .key_address       (key_address),
    .row_tile          (row_tile_q),
    .head              (head_q),
    .split_y           (split_y_q),
    .split_x           (split_x_q),
    .bias_read_enable  (bias_read_enable),
    .bias_read_address (bias_read_address),
    .lane_capture      (lane_capture),
    .lane_byte         (lane_byte)
  );

  // A score never waits for its bias: every lane takes exactly one byte in
  // the 4 cycles before its score stage. Checked only.
  logic [ROWS-1:0] bias_fresh_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (rst) begin
        bias_fresh_q[r] <= 1'b0;
      end
      else begin
        if (stage_valid_q[STAGE_SCORE]) begin
          assert (checks_off || (bias_fresh_q[r]))
            else $error("lane %0d scores a key without its bias", r);
        end

        if (lane_capture[r]) begin
          assert (checks_off || (!bias_fresh_q[r] || stage_valid_q[STAGE_SCORE]))
            else $error("lane %0d takes a second bias byte for one key", r);
        end

        bias_fresh_q[r] <= lane_capture[r] | (bias_fresh_q[r] & ~stage_valid_q[STAGE_SCORE]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0][SCORE_BITS-1:0] lane_score;
  logic [ROWS-1:0][SCORE_BITS-1:0] lane_max;
  logic [ROWS-1:0][SUM_BITS-1:0]   lane_sum;

  for (genvar r = 0; r < ROWS; r++) begin : g_lane
    swa_softmax_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_enable   (test_enable),
      .checks_off    (checks_off),
      .handoff_value (handoff_value[r]),
      .take          (take),
      .first         (first_key),
      .score_mult    (score_mult_q),
      .score_shift   (score_shift_q),
      .bias_capture  (lane_capture[r]),
      .bias_byte     (lane_byte[r]),
      .bias_word     (bias_read_data),
      .score         (lane_score[r]),
      .maximum       (lane_max[r]),
      .sum           (lane_sum[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Score write
  // ---------------------------------------------------------------------------

  // The address is taken in the key's last step cycle and held until the
  // write, 7 cycles after the take.
  logic       write_clk;
  logic [7:0] write_address_q;
  logic       write_macro_q;
  logic [1:0] write_enable_q;

  swa_clk_gate u_write_gate (
    .clk         (clk),
    .enable      (step_active_q & (step_phase_q == 2'd3)),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= {row_tile_q[2:1], key_address};
    write_macro_q   <= row_tile_q[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 2'b00;
    end
    else begin
      write_enable_q <= {2{stage_valid_q[STAGE_SCORE]}} & {write_macro_q, ~write_macro_q};
    end
  end

  assign score_write_enable  = write_enable_q;
  assign score_write_address = write_address_q;
  assign score_write_data    = lane_score;

  // ---------------------------------------------------------------------------
  // Row tile close
  // ---------------------------------------------------------------------------

  // The maxima are final after the last key's difference stage and the sums
  // after its sum stage. They move separately, so that the next row tile's
  // first key may follow the last one at the normal key spacing.
  logic max_done_q;
  logic sum_done_q;
  logic set_free;
  logic set_filling;
  logic max_move;
  logic sum_move;

  assign max_move = max_done_q & set_free;
  assign sum_move = sum_done_q & set_filling;

  always_ff @(posedge clk) begin
    if (rst) begin
      max_done_q <= 1'b0;
      sum_done_q <= 1'b0;
    end
    else begin
      max_done_q <= (max_done_q & ~max_move) | (stage_valid_q[STAGE_DIFF] & stage_last_q[STAGE_DIFF]);
      sum_done_q <= (sum_done_q & ~sum_move) | (stage_valid_q[STAGE_SUM] & stage_last_q[STAGE_SUM]);

      assert (checks_off || (!(stage_valid_q[STAGE_DIFF] && stage_first_q[STAGE_DIFF]) || !max_done_q || max_move))
        else $error("row tile starts before the maxima of the previous one moved");
      assert (checks_off || (!(stage_valid_q[STAGE_SUM] && stage_first_q[STAGE_SUM]) || !sum_done_q || sum_move))
        else $error("row tile starts before the sums of the previous one moved");
    end
  end

  swa_reciprocal u_reciprocal (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .checks_off  (checks_off),
    .max_move    (max_move),
    .sum_move    (sum_move),
    .lane_max    (lane_max),
    .lane_sum    (lane_sum),
    .set_free    (set_free),
    .set_filling (set_filling),
    .pv_start    (pv_start),
    .rcp_ready   (rcp_ready),
    .rcp_max     (rcp_max),
    .rcp_value   (rcp_value)
  );

endmodule
