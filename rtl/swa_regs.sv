// ----------------------------------------------------------------------------
// swa_regs.sv : AXI4-Lite registers, interrupt and bias window
// ----------------------------------------------------------------------------

module swa_regs
  import swa_pkg::*;
(
  input  logic                clk_ctrl,
  input  logic                rst_ctrl,
  input  logic                clk_core,
  input  logic                rst_link,
  input  logic                ctrl_edge_next,
  input  logic                test_enable,
  input  logic                checks_off,

  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                irq,

  output params_t             active_params,
  output logic                engine_reset_request,
  input  logic                engine_reset_active,

  input  logic                window_busy,
  input  logic                out_busy,
  input  logic                dropping,
  input  logic                frame_error,
  input  logic                job_done,
  input  logic                aborted,

  output logic                bias_bus_select,
  output logic                bias_bus_enable,
  output logic                bias_bus_write,
  output logic [7:0]          bias_bus_address,
  output logic [31:0]         bias_bus_write_data,
  input  logic [31:0]         bias_read_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h004;
  localparam logic [9:0]  WORD_MODE        = 10'h008;
  localparam logic [9:0]  WORD_SCORE_SCALE = 10'h009;
  localparam logic [9:0]  WORD_OUT_SCALE   = 10'h00A;

  localparam logic [31:0] ID_VALUE         = {16'h5357, 8'h01, 8'(NCOLS)};
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // Shifted off, one window, both scales 1 with no shift
  localparam params_t     PARAMS_RESET     = {1'b0, 5'd0, 5'd0, 16'd1, 5'd0, 16'd1, 5'd0};

  // ---------------------------------------------------------------------------
  // Core-domain event holds
  // ---------------------------------------------------------------------------

  // Bits: 0 frame error, 1 job done, 2 aborted. An event is held until the
  // next clk_ctrl edge has taken it, so a pulse on either phase counts once.
  logic [2:0] event_pulse;
  logic [2:0] event_hold_q;

  assign event_pulse = {aborted, job_done, frame_error};

  always_ff @(posedge clk_core) begin
    if (rst_link) begin
      event_hold_q <= 3'b000;
    end
    else begin
      event_hold_q <= (event_hold_q & ~{3{ctrl_edge_next}}) | event_pulse;
    end
  end

  // Jobs and aborts are far apart, so two of them never meet in one hold.
  always_ff @(posedge clk_core) begin
    if (!rst_link) begin
      assert (checks_off || (!(job_done && event_hold_q[1] && !ctrl_edge_next)))
        else $error("job done event merged with an untaken one");
      assert (checks_off || (!(aborted && event_hold_q[2] && !ctrl_edge_next)))
        else $error("abort event merged with an untaken one");
    end
  end

  // ---------------------------------------------------------------------------
  // Bus state
  // ---------------------------------------------------------------------------

  logic        write_ready_q;
  logic        write_resp_q;
  logic        read_ready_q;
  logic        bias_read_q;
  logic        read_resp_q;
  logic        idle;
  logic        busy;

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_bias;
  logic        read_bias;
  logic        write_bias_ok;
  logic        read_bias_ok;
  logic        bias_start;

  assign idle       = ~(write_ready_q | write_resp_q | read_ready_q | bias_read_q | read_resp_q);
  assign busy       = window_busy | out_busy;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];
  assign write_bias = (s_axil_awaddr[11:10] == 2'b01);
  assign read_bias  = (s_axil_araddr[11:10] == 2'b01);

  assign write_bias_ok = write_bias & ~busy & (s_axil_wstrb == 4'hF);
  assign read_bias_ok  = read_bias & ~busy;
  assign bias_start    = (write_ready_q & write_bias_ok) | (read_ready_q & read_bias_ok);

  // Ready is raised one clk_ctrl cycle after the request is seen, and the
  // handshake completes at the edge after that.
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      write_ready_q <= 1'b0;
      write_resp_q  <= 1'b0;
      read_ready_q  <= 1'b0;
      bias_read_q   <= 1'b0;
      read_resp_q   <= 1'b0;
    end
    else begin
      write_ready_q <= idle & s_axil_awvalid & s_axil_wvalid;
      read_ready_q  <= idle & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
      bias_read_q   <= read_ready_q & read_bias_ok;
      write_resp_q  <= write_ready_q | (write_resp_q & ~s_axil_bready);
      read_resp_q   <= (read_ready_q & ~read_bias_ok) | bias_read_q | (read_resp_q & ~s_axil_rready);
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic        write_ctrl;
  logic        write_irq_enable;
  logic        write_irq_status;
  logic        write_mode;
  logic        write_score_scale;
  logic        write_out_scale;
  logic        commit;
  logic        reset_start;
  logic [2:0]  irq_clear;

  assign write_ctrl        = write_ready_q & (write_word == WORD_CTRL)        & s_axil_wstrb[0];
  assign write_irq_enable  = write_ready_q & (write_word == WORD_IRQ_ENABLE)  & s_axil_wstrb[0];
  assign write_irq_status  = write_ready_q & (write_word == WORD_IRQ_STATUS)  & s_axil_wstrb[0];
  assign write_mode        = write_ready_q & (write_word == WORD_MODE);
  assign write_score_scale = write_ready_q & (write_word == WORD_SCORE_SCALE);
  assign write_out_scale   = write_ready_q & (write_word == WORD_OUT_SCALE);

  assign commit      = write_ctrl & s_axil_wdata[1];
  assign reset_start = write_ctrl & s_axil_wdata[0];
  assign irq_clear   = write_irq_status ? s_axil_wdata[2:0] : 3'b000;

  // ---------------------------------------------------------------------------
  // Parameter sets
  // ---------------------------------------------------------------------------

  params_t     pending_q;
  params_t     active_q;
  logic [31:0] mode_word;
  logic [31:0] score_word;
  logic [31:0] out_word;
  logic        pending_clk;
  logic        active_clk;

  assign mode_word  = {11'd0, pending_q.map_w_m1, 3'd0, pending_q.map_h_m1, 7'd0, pending_q.shifted};
  assign score_word = {11'd0, pending_q.score_shift, pending_q.score_mult};
  assign out_word   = {11'd0, pending_q.out_shift, pending_q.out_mult};

  swa_clk_gate u_pending_gate (
    .clk         (clk_ctrl),
    .enable      (write_mode | write_score_scale | write_out_scale | rst_ctrl),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst_ctrl) begin
      pending_q <= PARAMS_RESET;
    end
    else begin
      if (write_mode && s_axil_wstrb[0]) begin
        pending_q.shifted <= s_axil_wdata[0];
      end
      if (write_mode && s_axil_wstrb[1]) begin
        pending_q.map_h_m1 <= s_axil_wdata[12:8];
      end
      if (write_mode && s_axil_wstrb[2]) begin
        pending_q.map_w_m1 <= s_axil_wdata[20:16];
      end
      if (write_score_scale && s_axil_wstrb[0]) begin
        pending_q.score_mult[7:0] <= s_axil_wdata[7:0];
      end
      if (write_score_scale && s_axil_wstrb[1]) begin
        pending_q.score_mult[15:8] <= s_axil_wdata[15:8];
      end
      if (write_score_scale && s_axil_wstrb[2]) begin
        pending_q.score_shift <= s_axil_wdata[20:16];
      end
      if (write_out_scale && s_axil_wstrb[0]) begin
        pending_q.out_mult[7:0] <= s_axil_wdata[7:0];
      end
      if (write_out_scale && s_axil_wstrb[1]) begin
        pending_q.out_mult[15:8] <= s_axil_wdata[15:8];
      end
      if (write_out_scale && s_axil_wstrb[2]) begin
        pending_q.out_shift <= s_axil_wdata[20:16];
      end
    end
  end

  swa_clk_gate u_active_gate (
    .clk         (clk_ctrl),
    .enable      (commit | rst_ctrl),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst_ctrl) begin
      active_q <= PARAMS_RESET;
    end
    else begin
      active_q <= pending_q;
    end
  end

  assign active_params = active_q;

  // ---------------------------------------------------------------------------
  // Control, interrupt and engine reset
  // ---------------------------------------------------------------------------

  logic       engine_reset_q;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_status_q;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_status_next;
  logic       irq_q;

  // An event taken at the same edge as a clearing write leaves its bit set.
  assign irq_enable_next = write_irq_enable ? s_axil_wdata[2:0] : irq_enable_q;
  assign irq_status_next = (irq_status_q & ~irq_clear) | event_hold_q;

  // The request stays set until the core domain reports the reset over.
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      engine_reset_q <= 1'b0;
      irq_enable_q   <= 3'b000;
      irq_status_q   <= 3'b000;
      irq_q          <= 1'b0;
    end
    else begin
      engine_reset_q <= reset_start | (engine_reset_q & engine_reset_active);
      irq_enable_q   <= irq_enable_next;
      irq_status_q   <= irq_status_next;
      irq_q          <= |(irq_status_next & irq_enable_next);
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl) begin
      assert (checks_off || ((irq_status_next & event_hold_q) == event_hold_q))
        else $error("core event not taken into IRQ_STATUS");
    end
  end

  assign engine_reset_request = engine_reset_q;
  assign irq                  = irq_q & ~rst_ctrl;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] register_data;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        response_clk;

  always_comb begin
    case (read_word)
      WORD_ID:          register_data = ID_VALUE;
      WORD_CTRL:        register_data = {31'd0, engine_reset_q};
      WORD_STATUS:      register_data = {30'd0, dropping, busy};
      WORD_IRQ_ENABLE:  register_data = {29'd0, irq_enable_q};
      WORD_IRQ_STATUS:  register_data = {29'd0, irq_status_q};
      WORD_MODE:        register_data = mode_word;
      WORD_SCORE_SCALE: register_data = score_word;
      WORD_OUT_SCALE:   register_data = out_word;
      default:          register_data = 32'd0;
    endcase
  end

  // One access at a time, so reads and writes share the response registers.
  swa_clk_gate u_response_gate (
    .clk         (clk_ctrl),
    .enable      (write_ready_q | read_ready_q | bias_read_q | rst_ctrl),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst_ctrl) begin
      rdata_q <= 32'd0;
      error_q <= 1'b0;
    end
    else if (bias_read_q) begin
      rdata_q <= bias_read_data;
      error_q <= 1'b0;
    end
    else if (write_ready_q) begin
      rdata_q <= 32'd0;
      error_q <= write_bias & ~write_bias_ok;
    end
    else begin
      rdata_q <= read_bias ? 32'd0 : register_data;
      error_q <= read_bias & ~read_bias_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // Bias table bus port
  // ---------------------------------------------------------------------------

  // The macro runs on clk_core, so an access enabled for one clk_ctrl cycle
  // is made twice. Both are alike, and the read data is taken at the next
  // clk_ctrl edge from the first one.
  logic        bias_enable_q;
  logic        bias_write_q;
  logic [7:0]  bias_address_q;
  logic [31:0] bias_write_data_q;
  logic        bias_clk;

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      bias_enable_q <= 1'b0;
    end
    else begin
      bias_enable_q <= bias_start;
    end
  end

  swa_clk_gate u_bias_gate (
    .clk         (clk_ctrl),
    .enable      (bias_start),
    .test_enable (test_enable),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_write_q      <= write_ready_q;
    bias_address_q    <= write_ready_q ? s_axil_awaddr[9:2] : s_axil_araddr[9:2];
    bias_write_data_q <= s_axil_wdata;
  end

  assign bias_bus_select     = bias_enable_q;
  assign bias_bus_enable     = bias_enable_q;
  assign bias_bus_write      = bias_write_q;
  assign bias_bus_address    = bias_address_q;
  assign bias_bus_write_data = bias_write_data_q;

  // ---------------------------------------------------------------------------
  // Bus outputs
  // ---------------------------------------------------------------------------

  // Outputs are forced low while the control domain is in reset, so that no
  // transfer is taken then. The reset register is set one clk_ctrl edge before
  // the registers clear, and the fabric samples at that edge.
  assign s_axil_awready = write_ready_q & ~rst_ctrl;
  assign s_axil_wready  = write_ready_q & ~rst_ctrl;
  assign s_axil_bvalid  = write_resp_q  & ~rst_ctrl;
  assign s_axil_bresp   = (error_q & ~rst_ctrl) ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_arready = read_ready_q  & ~rst_ctrl;
  assign s_axil_rvalid  = read_resp_q   & ~rst_ctrl;
  assign s_axil_rdata   = rdata_q & {32{~rst_ctrl}};
  assign s_axil_rresp   = (error_q & ~rst_ctrl) ? RESP_SLVERR : RESP_OKAY;

endmodule
