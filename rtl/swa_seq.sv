// ----------------------------------------------------------------------------
// swa_seq.sv : tile schedule, interlocks and macro reads
// ----------------------------------------------------------------------------

module swa_seq
  import swa_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              checks_off,

  // Jobs
  input  logic [1:0]        job_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t [1:0]        job_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]        release_qk,
  output logic [1:0]        release_v,

  // Token macro reads
  output logic [1:0]        q_read_enable,
  output logic [5:0]        q_read_address,
  output logic [1:0]        k_read_enable,
  output logic [5:0]        k_read_address,
  output logic [1:0]        v_read_enable,
  output logic [5:0]        v_read_address,

  // Stage
  output logic              q_capture,
  output logic              q_capture_bank,
  output logic [2:0]        q_capture_row,
  output logic              q_rotate,
  output logic              k_capture,
  output logic              k_capture_bank,
  output logic [2:0]        k_capture_slot,
  output logic              k_swap,
  output logic              k_rotate,
  output logic              v_capture,
  output logic              v_capture_bank,
  output logic [2:0]        v_channel_tile,

  // Array
  output logic              operand_valid,
  output logic              operand_first,
  output logic              operand_last,
  output logic              operand_pv,
  output logic              handoff_take,

  // Softmax
  output logic              qk_handoff,
  output logic [3:0]        qk_keys,
  output logic [5:0]        qk_key_base,
  output logic              qk_first,
  output logic              qk_last,
  output logic [2:0]        qk_row_tile,
  output logic              qk_bank,
  input  logic              qk_take,
  input  logic [3:0]        qk_untaken,
  input  logic              rcp_ready,
  output logic              pv_start,

  // Probability requests
  output logic              score_read,
  output logic [5:0]        score_read_key,
  output logic [2:0]        score_read_row_tile,

  // PV results
  output logic              pv_valid,
  output logic              pv_first,
  output logic              pv_last,
  output logic [2:0]        pv_row_tile,
  output logic              pv_bank,
  input  logic              out_ready
);

  localparam int STAGE_V_READ    = EXP_DEPTH - 2;
  localparam int STAGE_V_CAPTURE = EXP_DEPTH - 1;

  // ---------------------------------------------------------------------------
  // Regions
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] region_size(input logic [1:0] split);
    case (split)
      2'b00:   region_size = 7'd64;
      2'b11:   region_size = 7'd16;
      default: region_size = 7'd32;
    endcase
  endfunction

  // Row tile g lies in region (8 g) div R, so only its upper bits matter
  function automatic logic [6:0] region_start(input logic [1:0] split, input logic [1:0] row_tile_upper);
    case (split)
      2'b00:   region_start = 7'd0;
      2'b11:   region_start = {1'b0, row_tile_upper, 4'd0};
      default: region_start = {1'b0, row_tile_upper[1], 5'd0};
    endcase
  endfunction

  function automatic logic [1:0] bank_select(input logic bank);
    bank_select = bank ? 2'b10 : 2'b01;
  endfunction

  // Split flags {split_y, split_x} of each bank's job
  logic [1:0][1:0] split;

  assign split[0] = {job_desc[0].split_y, job_desc[0].split_x};
  assign split[1] = {job_desc[1].split_y, job_desc[1].split_x};

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Next QK and PV phases in schedule order
  logic                        qk_next_bank_q;
  logic [2:0]                  qk_next_row_q;
  logic                        pv_next_bank_q;
  logic [2:0]                  pv_next_row_q;

  // Running QK phase
  logic                        qk_run_q;
  logic [4:0]                  qk_channel_q;
  logic                        qk_run_bank_q;
  logic [2:0]                  qk_run_row_q;
  logic [6:0]                  qk_run_end_q;
  logic [6:0]                  qk_tile_base_q;
  logic                        qk_tile_first_q;

  // Running PV phase
  logic                        pv_run_q;
  logic                        pv_start_q;
  logic                        pv_run_bank_q;
  logic [2:0]                  pv_run_row_q;
  logic [5:0]                  pv_run_first_q;
  logic [5:0]                  pv_run_last_q;
  logic [5:0]                  pv_key_q;
  logic [2:0]                  pv_tile_q;

  // Probability request pipeline, stage n holds the request of n cycles ago
  logic [EXP_DEPTH:1]          request_valid_q;
  logic [EXP_DEPTH:1]          request_first_q;
  logic [EXP_DEPTH:1]          request_last_q;
  logic [STAGE_V_READ:1][5:0]  request_key_q;
  logic [EXP_DEPTH:1][2:0]     request_tile_q;

  // QK hand-off notice
  logic [5:1]                  qk_event_q;
  logic [3:0]                  qk_keys_q;
  logic [5:0]                  qk_key_base_q;
  logic                        qk_first_q;
  logic                        qk_last_q;
  logic [2:0]                  qk_row_tile_q;
  logic                        qk_bank_q;

  // PV takes
  logic [2:1]                  pv_event_q;
  logic                        take_active_q;
  logic [2:0]                  take_column_q;
  logic [5:0]                  take_channel_q;
  logic [2:0]                  take_tile_q;
  logic [2:0]                  take_row_q;
  logic                        take_bank_q;

  // Q row loader
  logic                        q_busy_q;
  logic [2:0]                  q_count_q;
  logic                        q_loaded_q;
  logic                        q_capture_q;
  logic [2:0]                  q_capture_row_q;
  logic                        q_capture_bank_q;

  // K tile loader
  logic                        fetch_busy_q;
  logic [2:0]                  fetch_slot_q;
  logic                        fetch_bank_q;
  logic [2:0]                  fetch_row_q;
  logic                        fetch_new_q;
  logic                        fetch_read_q;
  logic [6:0]                  fetch_address_q;
  logic [6:0]                  fetch_end_q;
  logic                        fetch_done_q;
  logic                        k_capture_q;
  logic [2:0]                  k_capture_slot_q;
  logic                        k_capture_bank_q;
  logic                        spare_full_q;
  logic                        active_loaded_q;
  logic                        k_swap_q;

  // Job release
  logic [1:0]                  release_qk_q;
  logic [1:0]                  release_v_q;

  // ---------------------------------------------------------------------------
  // Phase state
  // ---------------------------------------------------------------------------

  logic [6:0] qk_next_start;
  logic [6:0] qk_next_end;
  logic [5:0] pv_next_start;
  logic [6:0] pv_next_size;
  logic [5:0] pv_next_last;

  assign qk_next_start = region_start(split[qk_next_bank_q], qk_next_row_q[2:1]);
  assign qk_next_end   = qk_next_start + region_size(split[qk_next_bank_q]);
  assign pv_next_start = 6'(region_start(split[pv_next_bank_q], pv_next_row_q[2:1]));
  assign pv_next_size  = region_size(split[pv_next_bank_q]);
  assign pv_next_last  = pv_next_start + pv_next_size[5:0] - 6'd1;

  logic       qk_tile_end;
  logic [6:0] qk_tile_next;
  logic [6:0] qk_tile_room;
  logic [3:0] qk_tile_keys;
  logic       qk_tile_last;
  logic       qk_phase_end;
  logic       pv_key_last;
  logic       pv_phase_end;

  assign qk_tile_end  = qk_run_q & (qk_channel_q == 5'd31);
  assign qk_tile_next = qk_tile_base_q + 7'(NCOLS);
  assign qk_tile_room = qk_run_end_q - qk_tile_base_q;
  assign qk_tile_keys = (qk_tile_room < 7'(NCOLS)) ? qk_tile_room[3:0] : 4'(NCOLS);
  assign qk_tile_last = (qk_tile_next >= qk_run_end_q);
  assign qk_phase_end = qk_tile_end & qk_tile_last;
  assign pv_key_last  = (pv_key_q == pv_run_last_q);
  assign pv_phase_end = pv_run_q & pv_key_last & (pv_tile_q == 3'(CHAN_TILES - 1));

  // ---------------------------------------------------------------------------
  // Phase choice and interlocks
  // ---------------------------------------------------------------------------

  // The QK pointer is at most two phases ahead of the PV pointer. It enters
  // the next job after QK(7), and that job's QK(0) goes before PV(7) only
  // when the job is complete by then.
  logic       qk_ahead;
  logic [3:0] phase_distance;
  logic       qk_job_ready;
  logic       want_qk;
  logic       want_pv;
  logic       engine_free;
  logic [3:0] lane_backlog;
  logic       lanes_clear;
  logic       start_qk;
  logic       start_pv;

  assign qk_ahead       = qk_next_bank_q != pv_next_bank_q;
  assign phase_distance = {qk_ahead, qk_next_row_q} - {1'b0, pv_next_row_q};
  assign qk_job_ready   = job_valid[qk_next_bank_q];
  assign want_qk        = (phase_distance <= 4'd1) & qk_job_ready;
  assign want_pv        = (phase_distance == 4'd2) | ((phase_distance == 4'd1) & qk_ahead & !qk_job_ready);
  assign engine_free    = (!qk_run_q | qk_phase_end) & (!pv_run_q | pv_phase_end);

  // A QK hand-off on its way to the lanes counts in full until qk_untaken shows it
  always_comb begin
    if (qk_tile_end)
      lane_backlog = qk_tile_keys;
    else if (|qk_event_q)
      lane_backlog = qk_keys_q;
    else
      lane_backlog = qk_untaken;
  end

  assign lanes_clear = (7'(lane_backlog) * 7'(LANE_STEP)) <= pv_next_size;

  // QK issue must not meet the operands of a PV phase still in the P pipeline
  assign start_qk = want_qk
                  & engine_free
                  & q_loaded_q
                  & active_loaded_q
                  & !pv_run_q
                  & !(|request_valid_q[EXP_DEPTH-1:1]);

  assign start_pv = want_pv
                  & engine_free
                  & !pv_run_q
                  & !(|request_valid_q)
                  & rcp_ready
                  & lanes_clear
                  & out_ready;

  // ---------------------------------------------------------------------------
  // QK phase
  // ---------------------------------------------------------------------------

  logic clk_qk;

  swa_clk_gate u_gate_qk (
    .clk         (clk),
    .enable      (rst | start_qk | qk_run_q),
    .test_enable (test_enable),
    .gated_clk   (clk_qk)
  );

  always_ff @(posedge clk_qk) begin
    if (rst) begin
      qk_run_q       <= 1'b0;
      qk_channel_q   <= 5'd0;
      qk_next_bank_q <= 1'b0;
      qk_next_row_q  <= 3'd0;
    end else begin
      if (start_qk) begin
        qk_run_q      <= 1'b1;
        qk_next_row_q <= qk_next_row_q + 3'd1;
        if (qk_next_row_q == 3'd7)
          qk_next_bank_q <= !qk_next_bank_q;
      end else if (qk_phase_end) begin
        qk_run_q <= 1'b0;
      end

      if (qk_run_q)
        qk_channel_q <= qk_channel_q + 5'd1;
    end
  end

  always_ff @(posedge clk_qk) begin
    if (start_qk) begin
      qk_run_bank_q   <= qk_next_bank_q;
      qk_run_row_q    <= qk_next_row_q;
      qk_run_end_q    <= qk_next_end;
      qk_tile_base_q  <= qk_next_start;
      qk_tile_first_q <= 1'b1;
    end else if (qk_tile_end) begin
      qk_tile_base_q  <= qk_tile_next;
      qk_tile_first_q <= 1'b0;
    end
  end

  // Q rows and K columns shift one channel per QK step
  assign q_rotate = qk_run_q;
  assign k_rotate = qk_run_q;

  // ---------------------------------------------------------------------------
  // QK hand-off notice
  // ---------------------------------------------------------------------------

  logic clk_notice;

  swa_clk_gate u_gate_notice (
    .clk         (clk),
    .enable      (qk_tile_end),
    .test_enable (test_enable),
    .gated_clk   (clk_notice)
  );

  always_ff @(posedge clk_notice) begin
    qk_keys_q     <= qk_tile_keys;
    qk_key_base_q <= qk_tile_base_q[5:0];
    qk_first_q    <= qk_tile_first_q;
    qk_last_q     <= qk_tile_last;
    qk_row_tile_q <= qk_run_row_q;
    qk_bank_q     <= qk_run_bank_q;
  end

  // The last step's sum reaches the hand-off registers three cycles after its operands
  always_ff @(posedge clk) begin
    if (rst)
      qk_event_q <= '0;
    else
      qk_event_q <= {qk_event_q[4:1], qk_tile_end};
  end

  assign qk_handoff  = qk_event_q[3];
  assign qk_keys     = qk_keys_q;
  assign qk_key_base = qk_key_base_q;
  assign qk_first    = qk_first_q;
  assign qk_last     = qk_last_q;
  assign qk_row_tile = qk_row_tile_q;
  assign qk_bank     = qk_bank_q;

  // ---------------------------------------------------------------------------
  // PV phase
  // ---------------------------------------------------------------------------

  logic clk_pv;

  swa_clk_gate u_gate_pv (
    .clk         (clk),
    .enable      (rst | start_pv | pv_run_q),
    .test_enable (test_enable),
    .gated_clk   (clk_pv)
  );

  always_ff @(posedge clk_pv) begin
    if (rst) begin
      pv_run_q       <= 1'b0;
      pv_start_q     <= 1'b0;
      pv_next_bank_q <= 1'b0;
      pv_next_row_q  <= 3'd0;
    end else begin
      pv_start_q <= start_pv;

      if (start_pv) begin
        pv_run_q      <= 1'b1;
        pv_next_row_q <= pv_next_row_q + 3'd1;
        if (pv_next_row_q == 3'd7)
          pv_next_bank_q <= !pv_next_bank_q;
      end else if (pv_phase_end) begin
        pv_run_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_pv) begin
    if (start_pv) begin
      pv_run_bank_q  <= pv_next_bank_q;
      pv_run_row_q   <= pv_next_row_q;
      pv_run_first_q <= pv_next_start;
      pv_run_last_q  <= pv_next_last;
      pv_key_q       <= pv_next_start;
      pv_tile_q      <= 3'd0;
    end else if (pv_key_last) begin
      pv_key_q  <= pv_run_first_q;
      pv_tile_q <= pv_tile_q + 3'd1;
    end else begin
      pv_key_q <= pv_key_q + 6'd1;
    end
  end

  assign pv_start            = pv_start_q;
  assign score_read          = pv_run_q;
  assign score_read_key      = pv_key_q;
  assign score_read_row_tile = pv_run_row_q;

  // ---------------------------------------------------------------------------
  // Probability request pipeline
  // ---------------------------------------------------------------------------

  logic clk_request;

  swa_clk_gate u_gate_request (
    .clk         (clk),
    .enable      (rst | pv_run_q | (|request_valid_q)),
    .test_enable (test_enable),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (rst)
      request_valid_q <= '0;
    else
      request_valid_q <= {request_valid_q[EXP_DEPTH-1:1], pv_run_q};
  end

  always_ff @(posedge clk_request) begin
    request_first_q <= {request_first_q[EXP_DEPTH-1:1], pv_key_q == pv_run_first_q};
    request_last_q  <= {request_last_q[EXP_DEPTH-1:1], pv_key_last};
    request_key_q   <= {request_key_q[STAGE_V_READ-1:1], pv_key_q};
    request_tile_q  <= {request_tile_q[EXP_DEPTH-1:1], pv_tile_q};
  end

  // V is read so that its bytes reach the column operands with P of the same key
  assign v_read_enable  = request_valid_q[STAGE_V_READ] ? bank_select(pv_run_bank_q) : 2'b00;
  assign v_read_address = request_key_q[STAGE_V_READ];
  assign v_capture      = request_valid_q[STAGE_V_CAPTURE];
  assign v_capture_bank = pv_run_bank_q;
  assign v_channel_tile = request_tile_q[STAGE_V_READ];

  // ---------------------------------------------------------------------------
  // Array step control
  // ---------------------------------------------------------------------------

  assign operand_valid = qk_run_q | request_valid_q[EXP_DEPTH];
  assign operand_first = qk_run_q ? (qk_channel_q == 5'd0) : request_first_q[EXP_DEPTH];
  assign operand_last  = qk_run_q ? (qk_channel_q == 5'd31) : request_last_q[EXP_DEPTH];
  assign operand_pv    = !qk_run_q;

  // ---------------------------------------------------------------------------
  // PV takes
  // ---------------------------------------------------------------------------

  logic pv_tile_done;
  logic clk_take;

  assign pv_tile_done = request_valid_q[EXP_DEPTH] & request_last_q[EXP_DEPTH];

  swa_clk_gate u_gate_take (
    .clk         (clk),
    .enable      (rst | pv_tile_done | (|pv_event_q) | take_active_q),
    .test_enable (test_enable),
    .gated_clk   (clk_take)
  );

  always_ff @(posedge clk_take) begin
    if (rst) begin
      pv_event_q    <= '0;
      take_active_q <= 1'b0;
      take_column_q <= 3'd0;
    end else begin
      pv_event_q <= {pv_event_q[1], pv_tile_done};

      if (pv_event_q[2]) begin
        take_active_q <= 1'b1;
        take_column_q <= 3'd0;
      end else if (take_active_q) begin
        take_column_q <= take_column_q + 3'd1;
        if (take_column_q == 3'(NCOLS - 1))
          take_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_take) begin
    if (pv_tile_done) begin
      take_tile_q <= request_tile_q[EXP_DEPTH];
      take_row_q  <= pv_run_row_q;
      take_bank_q <= pv_run_bank_q;
    end

    if (pv_event_q[2])
      take_channel_q <= 6'(take_tile_q * NCOLS);
    else if (take_active_q)
      take_channel_q <= take_channel_q + 6'd1;
  end

  assign handoff_take = qk_take | take_active_q;
  assign pv_valid     = take_active_q & (take_channel_q < 6'(CHANNELS));
  assign pv_first     = take_active_q & (take_channel_q == 6'd0);
  assign pv_last      = take_active_q & (take_channel_q == 6'(CHANNELS - 1));
  assign pv_row_tile  = take_row_q;
  assign pv_bank      = take_bank_q;

  // ---------------------------------------------------------------------------
  // Q row loader: the 8 queries of the next QK phase, one read per cycle
  // ---------------------------------------------------------------------------

  logic q_start;

  assign q_start = !q_loaded_q
                 & !q_busy_q
                 & !q_capture_q
                 & qk_job_ready
                 & (!qk_run_q | qk_phase_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_busy_q         <= 1'b0;
      q_count_q        <= 3'd0;
      q_loaded_q       <= 1'b0;
      q_capture_q      <= 1'b0;
      q_capture_row_q  <= 3'd0;
      q_capture_bank_q <= 1'b0;
    end else begin
      if (q_start)
        q_busy_q <= 1'b1;
      else if (q_count_q == 3'd7)
        q_busy_q <= 1'b0;

      if (q_busy_q)
        q_count_q <= q_count_q + 3'd1;

      q_capture_q      <= q_busy_q;
      q_capture_row_q  <= q_count_q;
      q_capture_bank_q <= qk_next_bank_q;

      if (start_qk)
        q_loaded_q <= 1'b0;
      else if (q_capture_q & (q_capture_row_q == 3'd7))
        q_loaded_q <= 1'b1;
    end
  end

  assign q_read_enable  = q_busy_q ? bank_select(qk_next_bank_q) : 2'b00;
  assign q_read_address = {qk_next_row_q, q_count_q};
  assign q_capture      = q_capture_q;
  assign q_capture_row  = q_capture_row_q;
  assign q_capture_bank = q_capture_bank_q;

  // ---------------------------------------------------------------------------
  // K tile loader: the next key tile into the spare set
  // ---------------------------------------------------------------------------

  // The cursor walks every key tile of every QK phase in schedule order
  logic [6:0] fetch_region_start;
  logic [6:0] fetch_region_end;
  logic [6:0] fetch_address_next;
  logic       fetch_last_slot;
  logic       fetch_start;
  logic       clk_fetch;

  assign fetch_region_start = region_start(split[fetch_bank_q], fetch_row_q[2:1]);
  assign fetch_region_end   = fetch_region_start + region_size(split[fetch_bank_q]);
  assign fetch_address_next = fetch_address_q + 7'd1;
  assign fetch_last_slot    = (fetch_slot_q == 3'(NCOLS - 1));

  assign fetch_start = !fetch_busy_q
                     & !fetch_done_q
                     & !spare_full_q
                     & job_valid[fetch_bank_q];

  swa_clk_gate u_gate_fetch (
    .clk         (clk),
    .enable      (rst | fetch_start | fetch_busy_q),
    .test_enable (test_enable),
    .gated_clk   (clk_fetch)
  );

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      fetch_busy_q <= 1'b0;
      fetch_slot_q <= 3'd0;
      fetch_bank_q <= 1'b0;
      fetch_row_q  <= 3'd0;
      fetch_new_q  <= 1'b1;
      fetch_read_q <= 1'b0;
    end else if (fetch_start) begin
      fetch_busy_q <= 1'b1;
      fetch_slot_q <= 3'd0;
      fetch_read_q <= 1'b1;
    end else if (fetch_busy_q) begin
      fetch_slot_q <= fetch_slot_q + 3'd1;
      if (fetch_last_slot) begin
        fetch_busy_q <= 1'b0;
        fetch_read_q <= 1'b0;
        fetch_new_q  <= (fetch_address_next >= fetch_end_q);
        if (fetch_address_next >= fetch_end_q) begin
          fetch_row_q <= fetch_row_q + 3'd1;
          if (fetch_row_q == 3'd7)
            fetch_bank_q <= !fetch_bank_q;
        end
      end else begin
        fetch_read_q <= (fetch_address_next < fetch_end_q);
      end
    end
  end

  // After a tile the address already points at the next tile of the region
  always_ff @(posedge clk_fetch) begin
    if (fetch_start) begin
      if (fetch_new_q) begin
        fetch_address_q <= fetch_region_start;
        fetch_end_q     <= fetch_region_end;
      end
    end else if (fetch_busy_q) begin
      fetch_address_q <= fetch_address_next;
    end
  end

  assign k_read_enable  = fetch_read_q ? bank_select(fetch_bank_q) : 2'b00;
  assign k_read_address = fetch_address_q[5:0];

  // The active set takes the spare set at a tile end, or at once when it is
  // idle. The swap strobe is registered from next-state terms, because it
  // selects every bit of the active set.
  logic spare_full_next;
  logic active_loaded_next;
  logic qk_tile_end_next;

  assign spare_full_next    = fetch_done_q | (spare_full_q & !k_swap_q);
  assign active_loaded_next = k_swap_q | (active_loaded_q & !qk_tile_end);
  assign qk_tile_end_next   = qk_run_q & (qk_channel_q == 5'd30);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done_q     <= 1'b0;
      k_capture_q      <= 1'b0;
      k_capture_slot_q <= 3'd0;
      k_capture_bank_q <= 1'b0;
      spare_full_q     <= 1'b0;
      active_loaded_q  <= 1'b0;
      k_swap_q         <= 1'b0;
    end else begin
      fetch_done_q     <= fetch_busy_q & fetch_last_slot;
      k_capture_q      <= fetch_read_q;
      k_capture_slot_q <= fetch_slot_q;
      k_capture_bank_q <= fetch_bank_q;
      spare_full_q     <= spare_full_next;
      active_loaded_q  <= active_loaded_next;
      k_swap_q         <= spare_full_next & (!active_loaded_next | qk_tile_end_next);
    end
  end

  assign k_swap         = k_swap_q;
  assign k_capture      = k_capture_q;
  assign k_capture_slot = k_capture_slot_q;
  assign k_capture_bank = k_capture_bank_q;

  // ---------------------------------------------------------------------------
  // Job release
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      release_qk_q <= 2'b00;
      release_v_q  <= 2'b00;
    end else begin
      release_qk_q <= (qk_phase_end & (qk_run_row_q == 3'd7)) ? bank_select(qk_run_bank_q) : 2'b00;
      release_v_q  <= (pv_last & (take_row_q == 3'd7)) ? bank_select(take_bank_q) : 2'b00;
    end
  end

  assign release_qk = release_qk_q;
  assign release_v  = release_v_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic handoff_load;

  assign handoff_load = qk_event_q[2] | pv_event_q[2];

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (pv_start_q)
        assert (checks_off || (rcp_ready))
          else $error("PV phase started before the reciprocals of its row tile were ready");
      if (handoff_load)
        assert (checks_off || ((qk_untaken == 4'd0) || ((qk_untaken == 4'd1) && qk_take)))
          else $error("hand-off load found QK values not yet taken");
      if (handoff_load)
        assert (checks_off || (!take_active_q || (take_column_q == 3'(NCOLS - 1))))
          else $error("hand-off load found PV takes pending");
      assert (checks_off || (!(qk_take && take_active_q)))
        else $error("QK and PV takes in the same cycle");
      if (qk_tile_end && !qk_tile_last)
        assert (checks_off || (spare_full_q))
          else $error("next key tile not in the spare set at a tile end");
      assert (checks_off || ((q_read_enable & ~job_valid) == 2'b00))
        else $error("Q read from a bank without a job");
      assert (checks_off || ((k_read_enable & ~job_valid) == 2'b00))
        else $error("K read from a bank without a job");
      assert (checks_off || ((v_read_enable & ~job_valid) == 2'b00))
        else $error("V read from a bank without a job");
    end
  end

endmodule
