# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------
# One round: parasitics from extraction, repair of what the routed database
# still misses, legalisation of new and resized cells only, and routing of the
# nets whose pins changed. Fillers come out first and go back before routing.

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(BUILD_DIR)/6_eco_in.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_worst >= 0 && $hold_worst >= 0} {
  puts "eco: nothing to repair (setup $setup_worst ps, hold $hold_worst ps)"
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Cells before the edit, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes -verbose
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
repair_timing -hold -hold_margin $hold_margin_ps -verbose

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
puts "eco: [llength $changed] cells new or resized"
filler_placement $filler_cells
check_placement -verbose

# Nets on the changed cells lose their wires and are routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
global_connect
write_db $::env(STAGE_OUTPUT)
