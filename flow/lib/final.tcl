# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, DEF and extracted parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/views.tcl
source $::env(BACKEND_SETUP)
read_db $::env(STAGE_INPUT)
set_dont_use $place_dont_use
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, so drop analysis would stop.
# The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

set base [file rootname $::env(STAGE_OUTPUT)]
# The database and DEF are written before extraction.
global_connect
write_db $::env(STAGE_OUTPUT)
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v

# ============================================================================
# Extraction and reports
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner {ss ff} {
  read_spef -corner $corner $base.spef
}

set stage_name 6_final
source $::env(FLOW_DIR)/lib/reports.tcl
report_clock_latency -include_internal_latency -digits 1 > $report_dir/6_final.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
