# ----------------------------------------------------------------------------
# setup_backend.tcl : minivet_swa settings from the clock tree on
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================
set clock_buffer       BUFx12_ASAP7_75t_SL
set clock_wire_layer   M5
set macro_clock_pin    clk
set macro_clock_stages {a b c}

# ============================================================================
# Timing repair after the tree
# ============================================================================
set hold_margin_ps     5
set macro_hold_ps      50
set control_gate       u_clkrst.u_ctrl_gate.u_icg
set control_tap_buffers clkbuf_1_*_clk_core

# ============================================================================
# Routing and fill
# ============================================================================
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
