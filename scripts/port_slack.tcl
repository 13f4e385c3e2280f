# ----------------------------------------------------------------------------
# port_slack.tcl : worst setup and hold slack at every port
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)

# One corner a session. The block's own constraints are read on the final
# database, as the block is signed off, and the hand-off constraints on the
# netlist in a plain timer.
set corner [string toupper $::env(CHECK_CORNER)]
foreach lib [concat [cell_libs $corner $place_vts] $macro_libs] {
  read_liberty $lib
}
puts "port_slack: design"
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $design_name
}
read_spef $::env(CHECK_SPEF)
puts "port_slack: constraints"
read_sdc $::env(CHECK_SDC)
puts "port_slack: timing"

# ============================================================================
# Slack
# ============================================================================
# OpenSTA gives a port with a plain input delay and no path, one held by case
# analysis or one that loads nothing, its negated arrival as the slack
# property. Such ports are searched for their worst path instead, which is
# too slow for every port.
proc worst_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  if {![llength $ends]} {
    return INF
  }
  return [get_property [lindex $ends 0] slack]
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set pin  [sta::find_pin $name]
  set net  [[$pin term] net]
  if {[sta::pin_sim_logic_value $pin] in {0 1} || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net]]} {
    puts "SLACK $name [worst_slack $port max] [worst_slack $port min] searched"
  } else {
    puts "SLACK $name [get_property $port slack_max] [get_property $port slack_min]"
  }
}
puts "port_slack: done"
