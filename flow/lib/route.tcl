# ----------------------------------------------------------------------------
# route.tcl : filler cells, detailed routing and antenna check
# ----------------------------------------------------------------------------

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

if {![grt::have_routes]} {
  error "route: $::env(STAGE_INPUT) holds no global route"
}
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ============================================================================
# Filler cells
# ============================================================================
# Decoupling cells first, then plain fillers in the gaps that remain. They go
# in before routing, since the decoupling cells' M1 obstructions would break
# spacing to wires routed earlier.
filler_placement $filler_cells
check_placement -verbose
global_connect

# ============================================================================
# Detailed routing
# ============================================================================
# Signals on M2 to M7 as in global routing; M1 carries only the cell pins.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock [join $clock_layers -]
set route_args [list -output_drc $report_dir/6_route_drc.rpt -output_maze $::env(BUILD_DIR)/6_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology file carries no antenna rules, so the check is kept for
# its report and any repair round reruns the router.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/6_route.antenna.rpt

global_connect
write_db $::env(STAGE_OUTPUT)
