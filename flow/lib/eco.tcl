# ----------------------------------------------------------------------------
# eco.tcl : incremental repair of the routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/views.tcl
source $::env(BACKEND_SETUP)
source $::env(FLOW_DIR)/lib/routing.tcl
read_db $::env(STAGE_INPUT)
set_dont_use $place_dont_use
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]

# In shift the port budgets count from the mean arrival over every register,
# the control registers included, which put the token inputs up to 5 ps
# further into hold than in func in run 06. The core-clock inputs get that
# much more hold margin here.
set core_inputs [concat [get_ports {s_axis_tok_tvalid s_axis_tok_tdata* s_axis_tok_tlast s_axis_tok_tuser* rst_n}] \
                        [get_ports {m_axis_res_tready scan_in*}]]
set_input_delay {*}$::core_outside -min [expr {-$input_hold_margin_ps}] $core_inputs

# ============================================================================
# Parasitics from extraction
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(BUILD_DIR)/6_eco_in.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================
# Every cell's master and place, and every net's pins, are kept, so that only
# what the repair touched is legalised and routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The tree builder can leave a register on a branch net beside the leaf
# buffers that it drives, a leaf level early: 21 ps under every other sink at
# SS in run 14, which took the skew over 80 ps. Such a register is moved to
# the nearest leaf buffer on the same net.
set moved_sinks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set leaves {}
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    set leaf_net [[[lindex $nearest 1] getFirstOutput] getNet]
    $sink disconnect
    $sink connect $leaf_net
    puts "eco: [[$sink getInst] getName] moved from [$net getName] to [$leaf_net getName]"
    incr moved_sinks
  }
}
puts "eco: $moved_sinks registers moved from branch nets to leaf buffers"

repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes -verbose
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose

# ============================================================================
# Legalisation of the changed cells
# ============================================================================
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
# A new cell that finds no room among the locked ones (two hold buffers in
# run 07) is legalised again with every cell free, and the cells that move
# then have their nets routed again too.
set locked [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {$locked} {
  puts "eco: legalisation among locked cells failed, $message"
  detailed_placement
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================
# Placement and global routing are incremental: a net whose pins changed, or
# whose cells were resized or moved, gets a new global route, and every other
# net keeps its guides. The detailed router does not keep the untouched wires
# on this block: with only the touched nets' wires removed, its first
# iteration reached 1.1 million markers at 30% in run 07. Every signal net is
# therefore detailed-routed again within its guides.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $cell} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco.congestion.rpt
puts "eco: [llength $changed] cells new or resized, [llength $touched] nets with a new global route"

set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: $wires nets detailed-routed again"
filler_placement $filler_cells
check_placement -verbose
global_connect

set route_args [list -output_drc $report_dir/6_eco_drc.rpt -verbose 1]
route_with_antennas $route_args $report_dir/6_eco.antenna.rpt
write_db $::env(STAGE_OUTPUT)
