// ----------------------------------------------------------------------------
// swa_window.sv : token input, framing check, region sort, banks
// ----------------------------------------------------------------------------

module swa_window
  import swa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   checks_off,
  input  params_t                active_params,

  input  logic                   s_axis_tok_tvalid,
  output logic                   s_axis_tok_tready,
  input  logic [TOKEN_BITS-1:0]  s_axis_tok_tdata,
  input  logic                   s_axis_tok_tlast,
  input  logic [USER_BITS-1:0]   s_axis_tok_tuser,

  output logic [1:0]             job_valid,
  output job_t [1:0]             job_desc,
  input  logic [1:0]             release_qk,
  input  logic [1:0]             release_v,

  output logic [1:0]             q_write_enable,
  output logic [1:0]             k_write_enable,
  output logic [1:0]             v_write_enable,
  output logic [5:0]             write_address,
  output logic [TOKEN_BITS-1:0]  write_data,

  output logic                   frame_error,
  output logic                   dropping,
  output logic                   window_busy
);

  localparam int BEAT_BITS = TOKEN_BITS + USER_BITS + 1;

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  logic                 ready_q;
  logic                 head_valid_q;
  logic                 spare_valid_q;
  logic [BEAT_BITS-1:0] head_q;
  logic [BEAT_BITS-1:0] spare_q;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 accept;
  logic                 take;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_load;
  logic                 spare_valid_next;
  logic                 head_clk;
  logic                 spare_clk;

  // Ready is a register; the reset term keeps it low in the first reset cycle.
  assign s_axis_tok_tready = ready_q & ~rst;

  assign in_beat    = {s_axis_tok_tlast, s_axis_tok_tuser, s_axis_tok_tdata};
  assign accept     = s_axis_tok_tvalid & s_axis_tok_tready;
  assign head_free  = ~head_valid_q | take;
  assign head_load  = spare_valid_q ? take : (accept & head_free);
  assign spare_load = ~spare_valid_q & accept & ~head_free;

  assign spare_valid_next = spare_valid_q ? ~take : spare_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end
    else begin
      ready_q       <= ~spare_valid_next;
      head_valid_q  <= spare_valid_q | accept | (head_valid_q & ~take);
      spare_valid_q <= spare_valid_next;
    end
  end

  swa_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : in_beat;
  end

  swa_clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= in_beat;
  end

  // ---------------------------------------------------------------------------
  // Parameters at beat 0
  // ---------------------------------------------------------------------------

  // A job takes the active set as the port accepts its beat 0, which may wait
  // in the buffer for its bank. A beat after one with tlast is a beat 0. Two
  // such beats in the buffer at once mean the older one is a one-beat job,
  // which fails the check whatever its parameters.
  logic    accept_first_q;
  logic    snapshot_clk;
  params_t snapshot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_first_q <= 1'b1;
    end
    else if (accept) begin
      accept_first_q <= s_axis_tok_tlast;
    end
  end

  swa_clk_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (accept & accept_first_q),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= active_params;
  end

  // ---------------------------------------------------------------------------
  // Beat fields
  // ---------------------------------------------------------------------------

  logic                  beat_last;
  logic [1:0]            beat_kind;
  logic [1:0]            beat_head;
  logic [7:0]            beat_y;
  logic [7:0]            beat_x;

  assign write_data = head_q[TOKEN_BITS-1:0];
  assign beat_kind  = head_q[TOKEN_BITS +:  2];
  assign beat_head  = head_q[TOKEN_BITS+2 +: 2];
  assign beat_y     = head_q[TOKEN_BITS+4 +: 8];
  assign beat_x     = head_q[TOKEN_BITS+12 +: 8];
  assign beat_last  = head_q[BEAT_BITS-1];

  // ---------------------------------------------------------------------------
  // Shifted coordinates
  // ---------------------------------------------------------------------------

  // Beat 0 is checked against its parameter set, which is copied into the
  // loading descriptor as it is taken; later beats use the copy.
  job_t       loading_q;
  logic [7:0] count_q;
  logic       first_beat;
  logic [4:0] map_h_m1;
  logic [4:0] map_w_m1;
  logic       shift_y;
  logic       shift_x;
  logic       wrap_y;
  logic       wrap_x;
  logic [7:0] shifted_y;
  logic [7:0] shifted_x;
  logic [4:0] win_row;
  logic [4:0] win_col;
  logic [2:0] slot_row;
  logic [2:0] slot_col;
  logic       inside_map;
  logic       split_y;
  logic       split_x;

  assign first_beat = (count_q == 8'd0);

  assign map_h_m1 = first_beat ? snapshot_q.map_h_m1 : loading_q.map_h_m1;
  assign map_w_m1 = first_beat ? snapshot_q.map_w_m1 : loading_q.map_w_m1;
  assign shift_y  = first_beat ? (snapshot_q.shifted & (snapshot_q.map_h_m1 != 5'd0)) : loading_q.shift_y;
  assign shift_x  = first_beat ? (snapshot_q.shifted & (snapshot_q.map_w_m1 != 5'd0)) : loading_q.shift_x;

  // Rows 0 to 3 of a shifted map belong to the last window row.
  assign wrap_y    = shift_y & (beat_y[7:2] == 6'd0);
  assign wrap_x    = shift_x & (beat_x[7:2] == 6'd0);
  assign shifted_y = beat_y - {5'd0, shift_y, 2'd0};
  assign shifted_x = beat_x - {5'd0, shift_x, 2'd0};

  assign win_row  = wrap_y ? map_h_m1 : shifted_y[7:3];
  assign win_col  = wrap_x ? map_w_m1 : shifted_x[7:3];
  assign slot_row = wrap_y ? {1'b1, beat_y[1:0]} : shifted_y[2:0];
  assign slot_col = wrap_x ? {1'b1, beat_x[1:0]} : shifted_x[2:0];

  assign inside_map = (beat_y[7:3] <= map_h_m1) & (beat_x[7:3] <= map_w_m1);
  assign split_y    = shift_y & (win_row == map_h_m1);
  assign split_x    = shift_x & (win_col == map_w_m1);

  // ---------------------------------------------------------------------------
  // Framing check
  // ---------------------------------------------------------------------------

  logic dropping_q;
  logic beat_error;
  logic kind_ok;
  logic slot_ok;
  logic window_ok;
  logic last_ok;
  logic last_beat;

  assign last_beat = (count_q == 8'd191);
  assign kind_ok   = (beat_kind == count_q[7:6]) & (count_q[7:6] != 2'd3);
  assign slot_ok   = ({slot_row, slot_col} == count_q[5:0]);
  assign window_ok = first_beat
                   | ((beat_head == loading_q.head) & (win_row == loading_q.win_row) & (win_col == loading_q.win_col));
  assign last_ok   = (beat_last == last_beat);
  assign beat_error = ~(kind_ok & slot_ok & window_ok & last_ok & inside_map);

  // ---------------------------------------------------------------------------
  // Banks and macro ownership
  // ---------------------------------------------------------------------------

  // owned_q[b] holds the Q, K and V macros of bank b in bits 0, 1 and 2.
  logic       load_bank_q;
  logic       complete_q;
  logic [2:0] owned_q [2];
  logic [1:0] job_valid_q;
  logic       need_macro;
  logic       macro_free;
  logic       write_beat;
  logic       complete;
  logic       frame_error_q;

  assign need_macro = ~dropping_q & (count_q[7:6] != 2'd3);
  assign macro_free = ~owned_q[load_bank_q][count_q[7:6]];

  // The beat after a complete job waits one cycle for the bank to advance.
  assign take       = head_valid_q & ~complete_q & (~need_macro | macro_free);
  assign write_beat = take & need_macro;
  assign complete   = take & ~dropping_q & last_beat & ~beat_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q       <= 8'd0;
      dropping_q    <= 1'b0;
      frame_error_q <= 1'b0;
      complete_q    <= 1'b0;
      load_bank_q   <= 1'b0;
      owned_q[0]    <= 3'b000;
      owned_q[1]    <= 3'b000;
      job_valid_q   <= 2'b00;
    end
    else begin
      if (take) begin
        count_q    <= beat_last ? 8'd0 : count_q + 8'd1;
        dropping_q <= dropping_q ? ~beat_last : (beat_error & ~beat_last);
      end
      frame_error_q <= take & ~dropping_q & beat_error;
      complete_q    <= complete;

      if (complete_q) begin
        load_bank_q <= ~load_bank_q;
      end

      for (int b = 0; b < 2; b++) begin
        if (complete_q && (load_bank_q == b[0])) begin
          owned_q[b]     <= 3'b111;
          job_valid_q[b] <= 1'b1;
        end
        else begin
          if (release_qk[b]) begin
            owned_q[b][1:0] <= 2'b00;
          end
          if (release_v[b]) begin
            owned_q[b][2]  <= 1'b0;
            job_valid_q[b] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  logic       loading_clk;

  swa_clk_gate u_loading_gate (
    .clk         (clk),
    .enable      (take & first_beat & ~dropping_q),
    .test_enable (test_enable),
    .gated_clk   (loading_clk)
  );

  always_ff @(posedge loading_clk) begin
    loading_q.head        <= beat_head;
    loading_q.win_row     <= win_row;
    loading_q.win_col     <= win_col;
    loading_q.split_y     <= split_y;
    loading_q.split_x     <= split_x;
    loading_q.shift_y     <= shift_y;
    loading_q.shift_x     <= shift_x;
    loading_q.map_h_m1    <= snapshot_q.map_h_m1;
    loading_q.map_w_m1    <= snapshot_q.map_w_m1;
    loading_q.score_mult  <= snapshot_q.score_mult;
    loading_q.score_shift <= snapshot_q.score_shift;
    loading_q.out_mult    <= snapshot_q.out_mult;
    loading_q.out_shift   <= snapshot_q.out_shift;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic desc_clk;
    job_t desc_q;

    swa_clk_gate u_desc_gate (
      .clk         (clk),
      .enable      (complete_q & (load_bank_q == b[0])),
      .test_enable (test_enable),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= loading_q;
    end

    assign job_desc[b] = desc_q;
  end

  // ---------------------------------------------------------------------------
  // Macro writes
  // ---------------------------------------------------------------------------

  // Region-sorted address of slot count_q[5:0] (slot row, slot column).
  logic [2:0] sort_row;
  logic [2:0] sort_col;

  assign sort_row = count_q[5:3];
  assign sort_col = count_q[2:0];

  assign write_address = !loading_q.split_x ? {sort_row, sort_col}
                       : !loading_q.split_y ? {sort_col[2], sort_row, sort_col[1:0]}
                       : {sort_row[2], sort_col[2], sort_row[1:0], sort_col[1:0]};

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign q_write_enable[b] = write_beat & (load_bank_q == b[0]) & (count_q[7:6] == 2'd0);
    assign k_write_enable[b] = write_beat & (load_bank_q == b[0]) & (count_q[7:6] == 2'd1);
    assign v_write_enable[b] = write_beat & (load_bank_q == b[0]) & (count_q[7:6] == 2'd2);

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (checks_off || (!(q_write_enable[b] && owned_q[b][0]))) else $error("write to an owned Q macro");
        assert (checks_off || (!(k_write_enable[b] && owned_q[b][1]))) else $error("write to an owned K macro");
        assert (checks_off || (!(v_write_enable[b] && owned_q[b][2]))) else $error("write to an owned V macro");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign job_valid   = job_valid_q;
  assign frame_error = frame_error_q;
  assign dropping    = dropping_q;
  assign window_busy = head_valid_q | spare_valid_q | complete_q | (|job_valid_q)
                     | (~dropping_q & (count_q != 8'd0));

endmodule
