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
# Rows take their implant from the cells beside them, so every threshold
# voltage in use needs its own fillers.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
