# ----------------------------------------------------------------------------
# floorplan.tcl : minivet_swa outline, macros, pins, grid and taps
# ----------------------------------------------------------------------------

set dbu       [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_x    [expr {double([$site getWidth]) / $dbu}]
set row_y     [expr {double([$site getHeight]) / $dbu}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# ============================================================================
# Outline
# ============================================================================
# The outline is fixed at 339 row pairs of core height, the size that the
# target utilization gave at RTL freeze. Die and core are both exactly 3:2,
# because the side margins are 1.5 times the top and bottom ones, and every
# edge falls on the site grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {abs($macro_area - $macro_area_um2) > 1.0} {
  error "floorplan: macro area $macro_area um2, the plan has $macro_area_um2"
}

set margin_y    $core_margin_um
set margin_x    [expr {$die_aspect * $margin_y}]
set row_pair    [expr {2.0 * $row_y}]
set core_height [expr {$core_row_pairs * $row_pair}]
set core_width  [expr {$die_aspect * $core_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

odb::dbDoubleProperty_create $block scan_cell_area_um2 $cell_area
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================
# Token banks stand against the west and east edges with their pins facing
# the core, Q at the north end nearest the array. The score and bias macros sit
# south in the middle band, score macros back to back.
proc macro_inst {pattern master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  global site_x row_y
  set x [snap $x $site_x]
  set y [snap $y $row_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set token_width  33.25
set token_height 46.8
set token_gap    [expr {20 * $row_y}]
set stack_y0     [expr {$core_y1 - 3 * $token_height - 2 * $token_gap - 8 * $row_y}]

foreach {bank x orient} [list 0 $core_x0 MY 1 [expr {$core_x1 - $token_width}] R0] {
  foreach kind {v k q} level {0 1 2} {
    set inst [macro_inst "u_tok_$kind$bank.*" fakeram7_64x256]
    put_macro $inst $x [expr {$stack_y0 + $level * ($token_height + $token_gap)}] $orient
  }
}

set score_width  16.72
set bias_width   8.36
set score_x      [expr {$core_x0 + $token_width + 2 * $pin_channel_um}]
put_macro [macro_inst u_score0.* fakeram_256x128] $score_x $core_y0 R0
put_macro [macro_inst u_score1.* fakeram_256x128] [expr {$score_x + $score_width}] $core_y0 MY
put_macro [macro_inst u_bias.* fakeram7_256x32] \
  [expr {$score_x + 2 * $score_width + $pin_channel_um}] $core_y0 MY

# Keep-outs and pin channels
# A hard blockage covers each macro and its halo. A soft one keeps global
# placement out of the channel in front of each pin edge, and leaves that
# channel to hold and repair buffers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $macro_halo_um}] [expr {$y0 - $macro_halo_um}] \
                                [expr {$x1 + $macro_halo_um}] [expr {$y1 + $macro_halo_um}]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_channel_um}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $pin_channel_um}] $y0 $x0 $y1] -soft
  }
}

# ============================================================================
# Pins
# ============================================================================
# Ports are placed in port-list order along their edge, bits in index order.
set edges {
  left   {s_axis_tok_tvalid s_axis_tok_tready s_axis_tok_tdata s_axis_tok_tlast s_axis_tok_tuser}
  right  {m_axis_res_tvalid m_axis_res_tready m_axis_res_tdata m_axis_res_tlast m_axis_res_tuser}
  top    {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata
          s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready
          s_axil_araddr s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp irq clk_ctrl_out}
  bottom {rst_n test_mode scan_en scan_in scan_out}
}

proc port_bits {port} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "floorplan: no port $port"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set placed {}
dict for {edge ports} $edges {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  set_io_pin_constraint -region $edge:* -pin_names $names -group -order
  lappend placed {*}$names
}

# The core clock enters at the middle of the south edge.
set clock_x [expr {[snap [expr {$die_width / 2.0 - 0.012}] 0.048] + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
lappend placed clk_core

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# ============================================================================
# Power grid
# ============================================================================
# Rails on M1 and M2, M5 straps down to the rails, and M8/M9 straps on top
# with the supply pins on M9. M6 and M7 straps, both 0.544 um wide, form a
# mesh at half the M8 pitch: every other M6 strap runs under an M8 strap, and
# each M7 strap crosses every M6 strap. A via stack straight from M5 to M8 left
# a 1.6 um M6 pad under each M8 strap, over the deck's 0.64 um limit (M6.W.2).
# With M6 and M7 every 21.6 um (run 07) the M5 straps were fed every 21.6 um
# and the static drop reached 3.39%; feeding them every 10.8 um shortens the
# thin M5 runs, the largest share of the drop.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 7.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps over the M4 supply bars, up to the core's M6
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.34 0.08}
pdngen
