# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------
# One round: parasitics from extraction, repair of what the routed database
# still misses, legalisation of new and resized cells only, and routing of the
# design again. Fillers come out first and go back before routing.

source $::env(FLOW_DIR)/lib/views.tcl
source $::env(BACKEND_SETUP)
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
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
  }
}
set_clock_uncertainty -hold [expr {8 + $macro_hold_ps}] $macro_clock_pins

# Cells before the edit, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# ============================================================================
# Ties and scan ports
# ============================================================================
# The tie net that scan stitching renamed (scan_tie_0) reached about 240 pins
# across the array from one tie cell, with a 3.5 ns slew at sign-off. Every
# tie load gets a tie cell of its own.
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]

# The scan ports joined the chains after buffer_ports ran, so some meet a flop
# directly. Each such port gets a buffer beside its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]] && ![string match {scan_out*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set pin  [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner  [odb::dbNet_create $block port_net_$name]
  $buffer setLocation [$pin xCenter] [$core yMin]
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr buffered
}
puts "eco: $buffered scan ports buffered"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(BUILD_DIR)/6_eco_in.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1


set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes -verbose
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
# Routing everything again moves wire loads by a few ps, so hold gets 5 ps
# more margin here than after the tree.
repair_timing -hold -hold_margin [expr {$hold_margin_ps + 5}] -verbose

# Only new and resized cells move in legalisation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $filler_cells
check_placement -verbose

# The incremental router left 523 nets with pins outside their guides in run
# 06 (DRT checkConnectivity). Every signal net is routed again instead, on the
# repaired placement; the global route takes minutes and the detailed route
# about as long as the routing stage.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: [llength $changed] cells new or resized, $nets nets routed again"
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/6_eco.congestion.rpt
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
global_connect
write_db $::env(STAGE_OUTPUT)
