// ----------------------------------------------------------------------------
// swa_clkrst.sv : control clock, resets and engine reset
// ----------------------------------------------------------------------------

module swa_clkrst (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic engine_reset_request,
  output logic clk_ctrl,
  output logic clk_ctrl_out,
  output logic rst_core,
  output logic rst_link,
  output logic rst_ctrl,
  output logic test_enable,
  output logic engine_reset_active,
  output logic ctrl_edge_next,
  output logic checks_off
);

  // Engine reset length in clk_core cycles, minus one
  localparam logic [1:0] ENGINE_RESET_LAST = 2'd3;

  logic       rst_q;
  logic       phase_q;
  logic       rst_ctrl_q;
  logic       engine_reset_q;
  logic       engine_served_q;
  logic [1:0] engine_count_q;
  logic       engine_start;

  assign test_enable = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // Reset pipeline and phase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    rst_q <= ~rst_n;
  end

  // The phase is set from the edge at which rst_n is first sampled low and held
  // at 1 in reset, so clk_ctrl follows clk_core from that edge on whatever the
  // phase was, and the control domain sees every reset of the core.
  always_ff @(posedge clk_core) begin
    if (!rst_n || rst_q) begin
      phase_q <= 1'b1;
    end
    else begin
      phase_q <= ~phase_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  swa_clk_gate u_ctrl_gate (
    .clk         (clk_core),
    .enable      (phase_q),
    .test_enable (test_enable),
    .gated_clk   (clk_ctrl)
  );

  assign clk_ctrl_out   = clk_ctrl;
  assign ctrl_edge_next = phase_q | test_enable;

  always_ff @(posedge clk_ctrl) begin
    rst_ctrl_q <= rst_q;
  end

  // ---------------------------------------------------------------------------
  // Engine reset
  // ---------------------------------------------------------------------------

  // The request stays high until the control domain sees the reset end, so
  // the served flag makes it act once. A request is not taken while the
  // control domain is in reset, since it is cleared there.
  assign engine_start = engine_reset_request & ~engine_served_q & ~engine_reset_q & ~rst_ctrl_q;

  always_ff @(posedge clk_core) begin
    if (rst_q) begin
      engine_reset_q  <= 1'b0;
      engine_served_q <= 1'b0;
      engine_count_q  <= 2'd0;
    end
    else begin
      if (engine_start) begin
        engine_reset_q <= 1'b1;
        engine_count_q <= ENGINE_RESET_LAST;
      end
      else if (engine_reset_q) begin
        engine_reset_q <= (engine_count_q != 2'd0);
        engine_count_q <= engine_count_q - 2'd1;
      end

      if (engine_start) begin
        engine_served_q <= 1'b1;
      end
      else if (!engine_reset_request) begin
        engine_served_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign rst_link            = rst_q;
  assign rst_ctrl            = rst_ctrl_q;
  assign rst_core            = rst_q | engine_reset_q;
  assign engine_reset_active = engine_reset_q | engine_start;

  // The design's assertions are off in test mode and while either domain is in
  // reset, since scan shift leaves every register, the reset registers too,
  // with data of no meaning.
  assign checks_off          = test_enable | ~rst_n | rst_q | rst_ctrl_q;

endmodule
