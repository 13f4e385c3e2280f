// ----------------------------------------------------------------------------
// swa_out.sv : requantization, token assembly and result link
// ----------------------------------------------------------------------------

module swa_out
  import swa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_link,
  input  logic                              test_enable,
  input  logic                              checks_off,

  input  logic                              pv_valid,
  input  logic [ROWS-1:0][ACC_BITS-1:0]     pv_sum,
  input  logic                              pv_first,
  input  logic                              pv_last,
  input  logic [2:0]                        pv_row_tile,
  input  logic                              pv_bank,
  input  job_t [1:0]                        job_desc,
  output logic                              out_ready,

  output logic                              m_axis_res_tvalid,
  input  logic                              m_axis_res_tready,
  output logic [TOKEN_BITS-1:0]             m_axis_res_tdata,
  output logic                              m_axis_res_tlast,
  output logic [USER_BITS-1:0]              m_axis_res_tuser,

  output logic                              job_done,
  output logic                              aborted,
  output logic                              out_busy
);

  localparam int BEAT_BITS     = TOKEN_BITS + USER_BITS + 1;
  localparam int PRODUCT_BITS  = ACC_BITS + 16;
  localparam int NIBBLE_BITS   = ACC_BITS + 4;
  localparam int STICKY_BITS   = 30;

  // ---------------------------------------------------------------------------
  // Row tile fields
  // ---------------------------------------------------------------------------

  // Taken from the descriptor at the first value, because the bank's
  // descriptor may change once its V macro is released.
  logic                   tile_start;
  logic                   tile_clk;
  logic [2:0]             tile_row_q;
  logic [1:0]             tile_head_q;
  logic [4:0]             tile_win_row_q;
  logic [4:0]             tile_win_col_q;
  logic                   tile_split_y_q;
  logic                   tile_split_x_q;
  logic                   tile_shift_y_q;
  logic                   tile_shift_x_q;
  logic [15:0]            mult_q;
  logic [4:0]             shift_q;
  logic [STICKY_BITS-1:0] sticky_mask_q;
  logic [STICKY_BITS-1:0] sticky_mask;

  assign tile_start = pv_valid & pv_first;

  // Bits below Z - 1 decide, with bit Z - 1, how a value rounds.
  always_comb begin
    for (int i = 0; i < STICKY_BITS; i++) begin
      sticky_mask[i] = ((i + 1) < int'(job_desc[pv_bank].out_shift));
    end
  end

  swa_clk_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_start),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_row_q     <= pv_row_tile;
    tile_head_q    <= job_desc[pv_bank].head;
    tile_win_row_q <= job_desc[pv_bank].win_row;
    tile_win_col_q <= job_desc[pv_bank].win_col;
    tile_split_y_q <= job_desc[pv_bank].split_y;
    tile_split_x_q <= job_desc[pv_bank].split_x;
    tile_shift_y_q <= job_desc[pv_bank].shift_y;
    tile_shift_x_q <= job_desc[pv_bank].shift_x;
    mult_q         <= job_desc[pv_bank].out_mult;
    shift_q        <= job_desc[pv_bank].out_shift;
    sticky_mask_q  <= sticky_mask;
  end

  // ---------------------------------------------------------------------------
  // Requantizer pipeline control
  // ---------------------------------------------------------------------------

  // One requantizer serves two rows. The even row is taken as it arrives and
  // the odd row after a delay line of NCOLS cycles, which empties before the
  // next take burst, because bursts of NCOLS takes come one PV tile (at least
  // 16 cycles) apart.
  logic [NCOLS-1:0] delay_valid_q;
  logic [NCOLS-1:0] delay_last_q;
  logic             delay_busy;
  logic             delay_out;
  logic             quant_valid;
  logic             quant_odd;
  logic             quant_last;

  assign delay_busy  = pv_valid | (|delay_valid_q);
  assign delay_out   = delay_valid_q[NCOLS-1];
  assign quant_valid = pv_valid | delay_out;
  assign quant_odd   = ~pv_valid;
  assign quant_last  = ~pv_valid & delay_last_q[NCOLS-1];

  // Stages: 1 sum, 2 nibble products, 3 product, 4 shifted, then the byte
  // is appended to the token.
  logic [4:1] stage_valid_q;
  logic [4:1] stage_odd_q;
  logic [4:1] stage_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid_q <= '0;
      delay_last_q  <= '0;
      stage_valid_q <= 4'd0;
      stage_odd_q   <= 4'd0;
      stage_last_q  <= 4'd0;
    end
    else begin
      delay_valid_q <= {delay_valid_q[NCOLS-2:0], pv_valid};
      delay_last_q  <= {delay_last_q[NCOLS-2:0], pv_valid & pv_last};
      stage_valid_q <= {stage_valid_q[3:1], quant_valid};
      stage_odd_q   <= {stage_odd_q[3:1], quant_odd};
      stage_last_q  <= {stage_last_q[3:1], quant_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (checks_off || !(pv_valid && delay_out)) else $error("odd row value met a new take");
    end
  end

  // ---------------------------------------------------------------------------
  // Token drain control
  // ---------------------------------------------------------------------------

  logic       token_busy_q;
  logic       tokens_full_q;
  logic [2:0] drain_count_q;
  logic       drain_move;
  logic       drain_done;
  logic       skid_space;
  logic       abort_pending_q;

  assign drain_move = tokens_full_q & skid_space & ~abort_pending_q & ~rst;
  assign drain_done = drain_move & (drain_count_q == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_busy_q  <= 1'b0;
      tokens_full_q <= 1'b0;
      drain_count_q <= 3'd0;
    end
    else begin
      token_busy_q  <= tile_start | (token_busy_q & ~drain_done);
      tokens_full_q <= (stage_valid_q[4] & stage_last_q[4]) | (tokens_full_q & ~drain_done);
      if (drain_move) begin
        drain_count_q <= drain_count_q + 3'd1;
      end
    end
  end

  assign out_ready = ~token_busy_q;

  // ---------------------------------------------------------------------------
  // Requantizers
  // ---------------------------------------------------------------------------

  logic [ROWS/2-1:0][7:0] result;

  for (genvar p = 0; p < ROWS / 2; p++) begin : g_pair
    logic [NCOLS-1:0][ACC_BITS-1:0] delay_q;
    logic signed [ACC_BITS-1:0]     sum_q;
    logic [3:0][NIBBLE_BITS-1:0]    nibble_product;
    logic [3:0][NIBBLE_BITS-1:0]    nibble_q;
    logic signed [PRODUCT_BITS-1:0] product_q;
    logic signed [PRODUCT_BITS-1:0] shifted;
    logic                           round_bit;
    logic                           sticky;
    logic                           over;
    logic                           under;
    logic [7:0]                     shifted_q;
    logic                           round_up_q;
    logic                           over_q;
    logic                           under_q;
    logic                           delay_clk;
    logic                           sum_clk;
    logic                           partial_clk;
    logic                           product_clk;
    logic                           shift_clk;

    // Odd row delay line
    swa_clk_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_busy),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_q <= {delay_q[NCOLS-2:0], pv_sum[2*p+1]};
    end

    // Sum capture
    swa_clk_gate u_sum_gate (
      .clk         (clk),
      .enable      (quant_valid),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= pv_valid ? pv_sum[2*p] : delay_q[NCOLS-1];
    end

    // Multiply by N, one product per nibble of N. Byte products do not fit
    // the cycle at any operand sizing, and gated shifts map to a faster
    // carry-save tree than the Booth multiply.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        nibble_product[k] = '0;
        for (int i = 0; i < 4; i++) begin
          nibble_product[k] = nibble_product[k] + (mult_q[4*k+i] ? NIBBLE_BITS'(sum_q) << i : '0);
        end
      end
    end

    swa_clk_gate u_partial_gate (
      .clk         (clk),
      .enable      (stage_valid_q[1]),
      .test_enable (test_enable),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      nibble_q <= nibble_product;
    end

    swa_clk_gate u_product_gate (
      .clk         (clk),
      .enable      (stage_valid_q[2]),
      .test_enable (test_enable),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_q <= PRODUCT_BITS'($signed(nibble_q[0]))
                 + (PRODUCT_BITS'($signed(nibble_q[1])) << 4)
                 + (PRODUCT_BITS'($signed(nibble_q[2])) << 8)
                 + (PRODUCT_BITS'($signed(nibble_q[3])) << 12);
    end

    // Shift by Z, round half to even, saturate
    assign shifted   = product_q >>> shift_q;
    assign round_bit = (shift_q != 5'd0) & product_q[{1'b0, shift_q - 5'd1}];
    assign sticky    = |(product_q[STICKY_BITS-1:0] & sticky_mask_q);

    // Values from 127 up give 127 whatever the rounding; values below -128
    // give -128, because rounding adds at most one.
    assign over  = ~shifted[PRODUCT_BITS-1]
                 & ((shifted[PRODUCT_BITS-2:7] != '0) | (shifted[6:0] == 7'h7F));
    assign under = shifted[PRODUCT_BITS-1] & (shifted[PRODUCT_BITS-2:7] != '1);

    swa_clk_gate u_shift_gate (
      .clk         (clk),
      .enable      (stage_valid_q[3]),
      .test_enable (test_enable),
      .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shifted_q  <= shifted[7:0];
      round_up_q <= round_bit & (sticky | shifted[0]);
      over_q     <= over;
      under_q    <= under;
    end

    always_comb begin
      if (over_q) begin
        result[p] = 8'h7F;
      end
      else if (under_q) begin
        result[p] = 8'h80;
      end
      else begin
        result[p] = shifted_q + {7'd0, round_up_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tokens
  // ---------------------------------------------------------------------------

  // Bytes are appended in channel order, so channel 0 ends in bits 7:0. The
  // drain moves every token one row down, row 0 leaving first.
  logic [ROWS-1:0][TOKEN_BITS-1:0] token;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                  append;
    logic                  token_clk;
    logic [TOKEN_BITS-1:0] token_q;

    assign append   = stage_valid_q[4] & (stage_odd_q[4] == r[0]);
    assign token[r] = token_q;

    if (r < ROWS - 1) begin : g_shift
      swa_clk_gate u_token_gate (
        .clk         (clk),
        .enable      (append | drain_move),
        .test_enable (test_enable),
        .gated_clk   (token_clk)
      );

      always_ff @(posedge token_clk) begin
        if (drain_move) begin
          token_q <= token[r+1];
        end
        else begin
          token_q <= {result[r/2], token_q[TOKEN_BITS-1:8]};
        end
      end
    end
    else begin : g_last
      swa_clk_gate u_token_gate (
        .clk         (clk),
        .enable      (append),
        .test_enable (test_enable),
        .gated_clk   (token_clk)
      );

      always_ff @(posedge token_clk) begin
        token_q <= {result[r/2], token_q[TOKEN_BITS-1:8]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result coordinates
  // ---------------------------------------------------------------------------

  // Inverse region sort of sorted address {row tile, drain count}.
  logic [5:0]           sorted;
  logic [2:0]           slot_row;
  logic [2:0]           slot_col;
  logic [7:0]           result_y;
  logic [7:0]           result_x;
  logic [USER_BITS-1:0] result_user;
  logic                 result_last;

  assign sorted = {tile_row_q, drain_count_q};

  assign slot_row = !tile_split_x_q ? sorted[5:3]
                  : !tile_split_y_q ? sorted[4:2]
                  : {sorted[5], sorted[3:2]};
  assign slot_col = !tile_split_x_q ? sorted[2:0]
                  : !tile_split_y_q ? {sorted[5], sorted[1:0]}
                  : {sorted[4], sorted[1:0]};

  // In a split window the lower half of the slots wraps to the map start.
  assign result_y = (tile_split_y_q & slot_row[2]) ? {6'd0, slot_row[1:0]}
                                                   : ({tile_win_row_q, slot_row} + {5'd0, tile_shift_y_q, 2'd0});
  assign result_x = (tile_split_x_q & slot_col[2]) ? {6'd0, slot_col[1:0]}
                                                   : ({tile_win_col_q, slot_col} + {5'd0, tile_shift_x_q, 2'd0});

  assign result_user = {result_x, result_y, tile_head_q, 2'd0};
  assign result_last = (tile_row_q == 3'd7) & (drain_count_q == 3'd7);

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  // The offered beat and the packet state are on the link reset, so an
  // engine reset keeps the beat on the link; the spare entry is discarded.
  logic                 head_valid_q;
  logic                 spare_valid_q;
  logic                 space_q;
  logic [BEAT_BITS-1:0] head_q;
  logic [BEAT_BITS-1:0] spare_q;
  logic [BEAT_BITS-1:0] new_beat;
  logic                 packet_open_q;
  logic                 close_move;
  logic                 push;
  logic                 beat_taken;
  logic                 head_free;
  logic                 head_load;
  logic                 head_open;
  logic                 spare_load;
  logic                 spare_open;
  logic                 head_clk;
  logic                 spare_clk;
  logic                 job_done_q;
  logic                 aborted_q;

  assign skid_space = space_q;
  assign close_move = abort_pending_q & ~rst & ~head_valid_q & packet_open_q;
  assign push       = drain_move | close_move;

  // A closing beat has status 1, tlast and zero data and coordinates.
  assign new_beat = close_move ? {1'b1, {(USER_BITS-1){1'b0}}, 1'b1, {TOKEN_BITS{1'b0}}}
                               : {result_last, result_user, token[0]};

  assign m_axis_res_tvalid = head_valid_q & ~rst_link;
  assign beat_taken        = m_axis_res_tvalid & m_axis_res_tready;
  assign head_free         = ~head_valid_q | beat_taken;
  assign head_load         = (spare_valid_q & beat_taken & ~rst) | (~spare_valid_q & push & head_free);
  assign spare_load        = ~spare_valid_q & push & ~head_free;

  // The gate enables are taken from registers only, since a gate is clocked
  // ahead of the registers that the result link's input budget counts from.
  // The ready input acts in the head register's data path, and a spare entry
  // written while the head is taken is never read.
  assign head_open  = spare_valid_q | tokens_full_q | abort_pending_q | rst_link;
  assign spare_open = ~spare_valid_q & head_valid_q & (tokens_full_q | abort_pending_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid_q <= 1'b0;
      space_q       <= 1'b0;
    end
    else begin
      spare_valid_q <= spare_valid_q ? ~beat_taken : spare_load;
      space_q       <= spare_valid_q ? beat_taken : ~spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_link) begin
      head_valid_q    <= 1'b0;
      packet_open_q   <= 1'b0;
      abort_pending_q <= 1'b0;
      job_done_q      <= 1'b0;
      aborted_q       <= 1'b0;
    end
    else begin
      head_valid_q <= head_load | (head_valid_q & ~beat_taken);

      if (beat_taken) begin
        packet_open_q <= ~m_axis_res_tlast;
      end

      if (rst) begin
        abort_pending_q <= 1'b1;
      end
      else if (~head_valid_q) begin
        abort_pending_q <= 1'b0;
      end

      job_done_q <= beat_taken & m_axis_res_tlast & (m_axis_res_tuser[1:0] == 2'd0);
      aborted_q  <= beat_taken & (m_axis_res_tuser[1:0] == 2'd1);
    end
  end

  swa_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  // Status and tlast are reset so that the link shows no unknown control.
  always_ff @(posedge head_clk) begin
    if (rst_link) begin
      head_q[BEAT_BITS-1:TOKEN_BITS] <= '0;
    end
    else if (head_load) begin
      head_q[BEAT_BITS-1:TOKEN_BITS] <= spare_valid_q ? spare_q[BEAT_BITS-1:TOKEN_BITS]
                                                      : new_beat[BEAT_BITS-1:TOKEN_BITS];
    end
    if (head_load | rst_link) begin
      head_q[TOKEN_BITS-1:0] <= spare_valid_q ? spare_q[TOKEN_BITS-1:0] : new_beat[TOKEN_BITS-1:0];
    end
  end

  swa_clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_open),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= new_beat;
  end

  assign m_axis_res_tdata = head_q[TOKEN_BITS-1:0];
  assign m_axis_res_tuser = head_q[TOKEN_BITS +: USER_BITS];
  assign m_axis_res_tlast = head_q[BEAT_BITS-1];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign job_done = job_done_q;
  assign aborted  = aborted_q;
  assign out_busy = token_busy_q | head_valid_q | spare_valid_q | abort_pending_q;

endmodule
