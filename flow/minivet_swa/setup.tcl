# ----------------------------------------------------------------------------
# setup.tcl : minivet_swa settings by flow stage
# ----------------------------------------------------------------------------

set design_name        minivet_swa

# ============================================================================
# Synthesis
# ============================================================================
set clock_period_ps    941.176
set synth_vts          {LVT}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high           {TIEHIx1_ASAP7_75t_L H}
set tie_low            {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Floorplan
# ============================================================================
set place_vts          {LVT RVT SLVT}
set place_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*}
set target_utilization 0.54
set core_row_pairs     339
set macro_area_um2     12497
set die_aspect         1.5
set core_margin_um     2.16
set pin_channel_um     12.0
set macro_halo_um      1.08

# ============================================================================
# Slices
# ============================================================================
set slice_density      0.60
set pe_registers       {handoff_q 0.04 accum_q 0.24 product_q 0.44 row_operand_q 0.68 col_operand_q 0.84}
set lane_sources       {u_softmax rtl/swa_softmax_lane.sv u_exp rtl/swa_exp_lane.sv}

# ============================================================================
# Placement
# ============================================================================
set place_density      0.62
set timing_overflow    {30}
set scan_chains        16
set setup_margin_ps    0
set repair_tns_percent 10
set repair_passes      100
set route_adjustment   {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set signal_layers      {M1 M7}
set clock_layers       {M4 M7}
set supply_layers      {M8 M9}
