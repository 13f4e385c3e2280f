# ----------------------------------------------------------------------------
# finish.tcl : the routed nets' wires into the ECO's database, and its timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/views.tcl
source $::env(BACKEND_SETUP)
source eco/wires.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set report_dir $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# ============================================================================
# Wires of the routed nets
# ============================================================================
set routed [read_wires $::env(WIRES_FILE)]
set file [open $report_dir/7_eco.touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
foreach name $touched {
  if {[lsearch -exact $routed $name] < 0} {
    error "finish: touched net $name has no routed wire"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "finish: net [$net getName] has pins and no wire"
  }
}

# The kit's technology file carries no antenna rules; the check is kept for
# its report, and a violation stops the stage, since a repair would add
# cells after the routing.
set antenna_nets [check_antennas -report_file $report_dir/7_eco.antenna.rpt]
if {$antenna_nets > 0} {
  error "finish: $antenna_nets nets break antenna rules after the ECO's routing"
}
global_connect
write_db $::env(STAGE_OUTPUT)

# ============================================================================
# End timing
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $report_dir/7_eco.spef
}
report_checks -from [get_ports m_axis_res_tready] -path_delay max -corner ss -format end -group_path_count 20
report_checks -through [get_nets u_out.eco_head_next_*] -path_delay max -corner ss -group_path_count 3
report_checks -through [get_nets u_out.eco_head_next_*] -path_delay min -corner ff -group_path_count 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
