// ----------------------------------------------------------------------------
// scan_state.sv : scan data in the registers at shift exit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`define LANE(row) \
    minivet_swa_tb.dut.u_exp.g_lane[row].u_lane.score_q   = 16'($urandom); \
    minivet_swa_tb.dut.u_exp.g_lane[row].u_lane.maximum_q = 16'($urandom);

module scan_state;

  // Registers that decide the first edges after a shift: the reset and phase
  // registers, the exponent and softmax stage strobes, and the lanes' score
  // and maximum registers that the difference stage checks.
  always @(minivet_swa_tb.scan_exit_event) begin
    minivet_swa_tb.dut.u_clkrst.rst_q           = 1'($urandom);
    minivet_swa_tb.dut.u_clkrst.phase_q         = 1'($urandom);
    minivet_swa_tb.dut.u_clkrst.rst_ctrl_q      = 1'($urandom);
    minivet_swa_tb.dut.u_clkrst.engine_reset_q  = 1'($urandom);
    minivet_swa_tb.dut.u_clkrst.engine_served_q = 1'($urandom);
    minivet_swa_tb.dut.u_clkrst.engine_count_q  = 2'($urandom);
    minivet_swa_tb.dut.u_exp.stage_valid_q      = $bits(minivet_swa_tb.dut.u_exp.stage_valid_q)'($urandom);
    minivet_swa_tb.dut.u_softmax.stage_valid_q  = $bits(minivet_swa_tb.dut.u_softmax.stage_valid_q)'($urandom);
    minivet_swa_tb.dut.u_softmax.stage_first_q  = $bits(minivet_swa_tb.dut.u_softmax.stage_first_q)'($urandom);
    minivet_swa_tb.dut.u_softmax.max_done_q     = 1'($urandom);
    minivet_swa_tb.dut.u_softmax.sum_done_q     = 1'($urandom);
    `LANE(0)
    `LANE(1)
    `LANE(2)
    `LANE(3)
    `LANE(4)
    `LANE(5)
    `LANE(6)
    `LANE(7)
  end

endmodule

`undef LANE

bind minivet_swa_tb scan_state u_scan_state ();
