// ----------------------------------------------------------------------------
// minivet_swa.sv : shifted-window attention engine, top level
// ----------------------------------------------------------------------------

module minivet_swa
  import swa_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  output logic                   clk_ctrl_out,

  input  logic                   s_axis_tok_tvalid,
  output logic                   s_axis_tok_tready,
  input  logic [TOKEN_BITS-1:0]  s_axis_tok_tdata,
  input  logic                   s_axis_tok_tlast,
  input  logic [USER_BITS-1:0]   s_axis_tok_tuser,

  output logic                   m_axis_res_tvalid,
  input  logic                   m_axis_res_tready,
  output logic [TOKEN_BITS-1:0]  m_axis_res_tdata,
  output logic                   m_axis_res_tlast,
  output logic [USER_BITS-1:0]   m_axis_res_tuser,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // Scan chains are stitched after placement, which rewires these ports.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_ctrl;
  logic rst_core;
  logic rst_link;
  logic rst_ctrl;
  logic test_enable;
  logic engine_reset_request;
  logic engine_reset_active;
  logic ctrl_edge_next;
  logic checks_off;

  swa_clkrst u_clkrst (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .engine_reset_request (engine_reset_request),
    .clk_ctrl             (clk_ctrl),
    .clk_ctrl_out         (clk_ctrl_out),
    .rst_core             (rst_core),
    .rst_link             (rst_link),
    .rst_ctrl             (rst_ctrl),
    .test_enable          (test_enable),
    .engine_reset_active  (engine_reset_active),
    .ctrl_edge_next       (ctrl_edge_next),
    .checks_off           (checks_off)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  params_t     active_params;
  logic        window_busy;
  logic        out_busy;
  logic        dropping;
  logic        frame_error;
  logic        job_done;
  logic        aborted;
  logic        bias_bus_select;
  logic        bias_bus_enable;
  logic        bias_bus_write;
  logic [7:0]  bias_bus_address;
  logic [31:0] bias_bus_write_data;
  logic [31:0] bias_read_data;

  swa_regs u_regs (
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl             (rst_ctrl),
    .clk_core             (clk_core),
    .rst_link             (rst_link),
    .ctrl_edge_next       (ctrl_edge_next),
    .test_enable          (test_enable),
    .checks_off           (checks_off),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .irq                  (irq),
    .active_params        (active_params),
    .engine_reset_request (engine_reset_request),
    .engine_reset_active  (engine_reset_active),
    .window_busy          (window_busy),
    .out_busy             (out_busy),
    .dropping             (dropping),
    .frame_error          (frame_error),
    .job_done             (job_done),
    .aborted              (aborted),
    .bias_bus_select      (bias_bus_select),
    .bias_bus_enable      (bias_bus_enable),
    .bias_bus_write       (bias_bus_write),
    .bias_bus_address     (bias_bus_address),
    .bias_bus_write_data  (bias_bus_write_data),
    .bias_read_data       (bias_read_data)
  );

  // ---------------------------------------------------------------------------
  // Window unit
  // ---------------------------------------------------------------------------

  logic [1:0]            job_valid;
  job_t [1:0]            job_desc;
  logic [1:0]            release_qk;
  logic [1:0]            release_v;
  logic [1:0]            q_write_enable;
  logic [1:0]            k_write_enable;
  logic [1:0]            v_write_enable;
  logic [5:0]            token_write_address;
  logic [TOKEN_BITS-1:0] token_write_data;

  swa_window u_window (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_enable       (test_enable),
    .checks_off        (checks_off),
    .active_params     (active_params),
    .s_axis_tok_tvalid (s_axis_tok_tvalid),
    .s_axis_tok_tready (s_axis_tok_tready),
    .s_axis_tok_tdata  (s_axis_tok_tdata),
    .s_axis_tok_tlast  (s_axis_tok_tlast),
    .s_axis_tok_tuser  (s_axis_tok_tuser),
    .job_valid         (job_valid),
    .job_desc          (job_desc),
    .release_qk        (release_qk),
    .release_v         (release_v),
    .q_write_enable    (q_write_enable),
    .k_write_enable    (k_write_enable),
    .v_write_enable    (v_write_enable),
    .write_address     (token_write_address),
    .write_data        (token_write_data),
    .frame_error       (frame_error),
    .dropping          (dropping),
    .window_busy       (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Token macros
  // ---------------------------------------------------------------------------

  logic [1:0]                 q_read_enable;
  logic [1:0]                 k_read_enable;
  logic [1:0]                 v_read_enable;
  logic [5:0]                 q_read_address;
  logic [5:0]                 k_read_address;
  logic [5:0]                 v_read_address;
  logic [1:0][TOKEN_BITS-1:0] q_read_data;
  logic [1:0][TOKEN_BITS-1:0] k_read_data;
  logic [1:0][TOKEN_BITS-1:0] v_read_data;

  swa_sram_token u_tok_q0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (q_write_enable[0]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (q_read_enable[0]),
    .read_address  (q_read_address),
    .read_data     (q_read_data[0])
  );

  swa_sram_token u_tok_k0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (k_write_enable[0]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (k_read_enable[0]),
    .read_address  (k_read_address),
    .read_data     (k_read_data[0])
  );

  swa_sram_token u_tok_v0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (v_write_enable[0]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (v_read_enable[0]),
    .read_address  (v_read_address),
    .read_data     (v_read_data[0])
  );

  swa_sram_token u_tok_q1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (q_write_enable[1]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (q_read_enable[1]),
    .read_address  (q_read_address),
    .read_data     (q_read_data[1])
  );

  swa_sram_token u_tok_k1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (k_write_enable[1]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (k_read_enable[1]),
    .read_address  (k_read_address),
    .read_data     (k_read_data[1])
  );

  swa_sram_token u_tok_v1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (v_write_enable[1]),
    .write_address (token_write_address),
    .write_data    (token_write_data),
    .read_enable   (v_read_enable[1]),
    .read_address  (v_read_address),
    .read_data     (v_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       q_capture;
  logic       q_capture_bank;
  logic [2:0] q_capture_row;
  logic       q_rotate;
  logic       k_capture;
  logic       k_capture_bank;
  logic [2:0] k_capture_slot;
  logic       k_swap;
  logic       k_rotate;
  logic       v_capture;
  logic       v_capture_bank;
  logic [2:0] v_channel_tile;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic       operand_pv;
  logic       handoff_take;
  logic       qk_handoff;
  logic [3:0] qk_keys;
  logic [5:0] qk_key_base;
  logic       qk_first;
  logic       qk_last;
  logic [2:0] qk_row_tile;
  logic       qk_bank;
  logic       qk_take;
  logic [3:0] qk_untaken;
  logic       rcp_ready;
  logic       pv_start;
  logic       score_read;
  logic [5:0] score_read_key;
  logic [2:0] score_read_row_tile;
  logic       pv_valid;
  logic       pv_first;
  logic       pv_last;
  logic [2:0] pv_row_tile;
  logic       pv_bank;
  logic       out_ready;

  swa_seq u_seq (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (test_enable),
    .checks_off          (checks_off),
    .job_valid           (job_valid),
    .job_desc            (job_desc),
    .release_qk          (release_qk),
    .release_v           (release_v),
    .q_read_enable       (q_read_enable),
    .q_read_address      (q_read_address),
    .k_read_enable       (k_read_enable),
    .k_read_address      (k_read_address),
    .v_read_enable       (v_read_enable),
    .v_read_address      (v_read_address),
    .q_capture           (q_capture),
    .q_capture_bank      (q_capture_bank),
    .q_capture_row       (q_capture_row),
    .q_rotate            (q_rotate),
    .k_capture           (k_capture),
    .k_capture_bank      (k_capture_bank),
    .k_capture_slot      (k_capture_slot),
    .k_swap              (k_swap),
    .k_rotate            (k_rotate),
    .v_capture           (v_capture),
    .v_capture_bank      (v_capture_bank),
    .v_channel_tile      (v_channel_tile),
    .operand_valid       (operand_valid),
    .operand_first       (operand_first),
    .operand_last        (operand_last),
    .operand_pv          (operand_pv),
    .handoff_take        (handoff_take),
    .qk_handoff          (qk_handoff),
    .qk_keys             (qk_keys),
    .qk_key_base         (qk_key_base),
    .qk_first            (qk_first),
    .qk_last             (qk_last),
    .qk_row_tile         (qk_row_tile),
    .qk_bank             (qk_bank),
    .qk_take             (qk_take),
    .qk_untaken          (qk_untaken),
    .rcp_ready           (rcp_ready),
    .pv_start            (pv_start),
    .score_read          (score_read),
    .score_read_key      (score_read_key),
    .score_read_row_tile (score_read_row_tile),
    .pv_valid            (pv_valid),
    .pv_first            (pv_first),
    .pv_last             (pv_last),
    .pv_row_tile         (pv_row_tile),
    .pv_bank             (pv_bank),
    .out_ready           (out_ready)
  );

  // ---------------------------------------------------------------------------
  // Operand stage and array
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0][7:0]          q_byte;
  logic [NCOLS-1:0][7:0]         k_byte;
  logic [NCOLS-1:0][7:0]         v_byte;
  logic [ROWS-1:0][7:0]          prob;
  logic [ROWS-1:0][ACC_BITS-1:0] handoff_value;

  swa_stage u_stage (
    .clk            (clk_core),
    .test_enable    (test_enable),
    .q_read_data    (q_read_data),
    .k_read_data    (k_read_data),
    .v_read_data    (v_read_data),
    .q_capture      (q_capture),
    .q_capture_bank (q_capture_bank),
    .q_capture_row  (q_capture_row),
    .q_rotate       (q_rotate),
    .k_capture      (k_capture),
    .k_capture_bank (k_capture_bank),
    .k_capture_slot (k_capture_slot),
    .k_swap         (k_swap),
    .k_rotate       (k_rotate),
    .v_capture      (v_capture),
    .v_capture_bank (v_capture_bank),
    .v_channel_tile (v_channel_tile),
    .q_byte         (q_byte),
    .k_byte         (k_byte),
    .v_byte         (v_byte)
  );

  swa_array u_array (
    .clk           (clk_core),
    .rst           (rst_core),
    .test_enable   (test_enable),
    .q_byte        (q_byte),
    .prob          (prob),
    .k_byte        (k_byte),
    .v_byte        (v_byte),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .operand_pv    (operand_pv),
    .handoff_take  (handoff_take),
    .handoff_value (handoff_value)
  );

  // ---------------------------------------------------------------------------
  // Softmax and probability lanes
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0][SCORE_BITS-1:0]    rcp_max;
  logic [ROWS-1:0][RCP_BITS-1:0]      rcp_value;
  logic [1:0]                         score_write_enable;
  logic [7:0]                         score_write_address;
  logic [ROWS*SCORE_BITS-1:0]         score_write_data;
  logic [1:0]                         score_read_enable;
  logic [7:0]                         score_read_address;
  logic [1:0][ROWS*SCORE_BITS-1:0]    score_read_data;
  logic                               bias_read_enable;
  logic [7:0]                         bias_read_address;

  swa_softmax u_softmax (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (test_enable),
    .checks_off          (checks_off),
    .job_desc            (job_desc),
    .handoff_value       (handoff_value),
    .qk_handoff          (qk_handoff),
    .qk_keys             (qk_keys),
    .qk_key_base         (qk_key_base),
    .qk_first            (qk_first),
    .qk_last             (qk_last),
    .qk_row_tile         (qk_row_tile),
    .qk_bank             (qk_bank),
    .qk_take             (qk_take),
    .qk_untaken          (qk_untaken),
    .rcp_ready           (rcp_ready),
    .pv_start            (pv_start),
    .rcp_max             (rcp_max),
    .rcp_value           (rcp_value),
    .score_write_enable  (score_write_enable),
    .score_write_address (score_write_address),
    .score_write_data    (score_write_data),
    .bias_read_enable    (bias_read_enable),
    .bias_read_address   (bias_read_address),
    .bias_read_data      (bias_read_data)
  );

  swa_exp u_exp (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (test_enable),
    .checks_off          (checks_off),
    .pv_start            (pv_start),
    .rcp_max             (rcp_max),
    .rcp_value           (rcp_value),
    .score_read          (score_read),
    .score_read_key      (score_read_key),
    .score_read_row_tile (score_read_row_tile),
    .score_read_enable   (score_read_enable),
    .score_read_address  (score_read_address),
    .score_read_data     (score_read_data),
    .prob                (prob)
  );

  // ---------------------------------------------------------------------------
  // Score and bias macros
  // ---------------------------------------------------------------------------

  swa_sram_score u_score0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (score_write_enable[0]),
    .write_address (score_write_address),
    .write_data    (score_write_data),
    .read_enable   (score_read_enable[0]),
    .read_address  (score_read_address),
    .read_data     (score_read_data[0])
  );

  swa_sram_score u_score1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .checks_off    (checks_off),
    .write_enable  (score_write_enable[1]),
    .write_address (score_write_address),
    .write_data    (score_write_data),
    .read_enable   (score_read_enable[1]),
    .read_address  (score_read_address),
    .read_data     (score_read_data[1])
  );

  swa_sram_bias u_bias (
    .clk            (clk_core),
    .read_enable    (bias_read_enable),
    .read_address   (bias_read_address),
    .read_data      (bias_read_data),
    .bus_select     (bias_bus_select),
    .bus_enable     (bias_bus_enable),
    .bus_write      (bias_bus_write),
    .bus_address    (bias_bus_address),
    .bus_write_data (bias_bus_write_data)
  );

  // ---------------------------------------------------------------------------
  // Output unit
  // ---------------------------------------------------------------------------

  swa_out u_out (
    .clk               (clk_core),
    .rst               (rst_core),
    .rst_link          (rst_link),
    .test_enable       (test_enable),
    .checks_off        (checks_off),
    .pv_valid          (pv_valid),
    .pv_sum            (handoff_value),
    .pv_first          (pv_first),
    .pv_last           (pv_last),
    .pv_row_tile       (pv_row_tile),
    .pv_bank           (pv_bank),
    .job_desc          (job_desc),
    .out_ready         (out_ready),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .job_done          (job_done),
    .aborted           (aborted),
    .out_busy          (out_busy)
  );

endmodule
